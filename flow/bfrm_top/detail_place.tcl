# ============================================================================
# detail_place.tcl : port buffers, repair and legal placement of the top
# ============================================================================

source flow/scripts/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers $signal_wire_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Long nets on the upper layers
# ----------------------------------------------------------------------------

# Nets that span more than a pair's width run on M4 to M7, whose resistance
# is a third to two thirds of M2 and M3's. Repair spaces repeaters by M4 and
# M5's values, which the router then keeps to on these nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    continue
  }
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  if {$span > $long_net_span} {
    lappend long_nets [$net getName]
  }
}
source $::env(LAYOUT_HOOKS)
route_on_layers [get_nets $long_nets] $long_net_layers
puts "long nets on $long_net_layers: [llength $long_nets]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
