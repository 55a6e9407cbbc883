# ============================================================================
# global_route.tcl : global routes of the top, repair on their wires
# ============================================================================

set ::clock_tree_built 1
source flow/scripts/load_corners.tcl
source flow/bfrm_top/common.tcl
source flow/bfrm_top/clock_report.tcl
source flow/bfrm_top/clock_branches.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

# A route that ends with overflow stops the step
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# SRAM clock branches on the routed wires
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $cts_wire_layer
set_wire_rc -signal -layers $signal_wire_layers
global_route -start_incremental
correct_sram_branches $sram_clock_rounds
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_core_clock stdout $partition_views/bfrm_lane_pair_ss.lib 1.05

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# No repair of slew and load here: the placement's repair leaves no net
# over a limit on the routed wires, and a second pass only sharpened the
# edges of nets into and over the blocks, which no limit asks for
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin

# Placement's repair sized about half the scan flops to x2, which draws 1.6
# times the x1's power. Each goes back to x1 where the paths into and out of
# it keep flop_recover_margin of setup slack.
set recovered 0
set flops [get_cells -quiet -filter "ref_name =~ SDFHx2_*"]
foreach flop $flops {
  set name [get_full_name $flop]
  set master [get_property $flop ref_name]
  regsub {^SDFHx2_} $master SDFHx1_ smaller
  replace_cell $flop $smaller
  set slack [tcl::mathfunc::min [get_property [get_pins $name/QN] slack_max] \
    [get_property [get_pins $name/D] slack_max]]
  if {$slack < $flop_recover_margin} {
    replace_cell $flop $master
  } else {
    incr recovered
  }
}
puts "scan flops back to x1: $recovered of [llength $flops]"

# Where the level sets recover_margin, each buffer that the placement's
# repair added for slew and load goes one size down, in each of
# recover_passes passes, where every path through it keeps that much setup
# slack and no slew or load limit breaks
if {[info exists recover_margin]} {
  set sizes {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx3 BUFx2}
  set slew_violations [sta::max_slew_violation_count]
  set capacitance_violations [sta::max_capacitance_violation_count]
  set buffers [get_cells -quiet {load_slew* max_length* max_cap* fanout*}]
  for {set pass 1} {$pass <= $recover_passes} {incr pass} {
    set smaller 0
    foreach buffer $buffers {
      set master [get_property $buffer ref_name]
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        continue
      }
      set index [lsearch -exact $sizes $size]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      set name [get_full_name $buffer]
      replace_cell $buffer [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt
      set slack [tcl::mathfunc::min [get_property [get_pins $name/Y] slack_max] \
        [get_property [get_pins $name/A] slack_max]]
      if {$slack < $recover_margin || [sta::max_slew_violation_count] > $slew_violations || \
          [sta::max_capacitance_violation_count] > $capacitance_violations} {
        replace_cell $buffer $master
      } else {
        incr smaller
      }
    }
    puts "slew and load buffers one size down, pass $pass: $smaller of [llength $buffers]"
  }
  report_design_area
}

# Hold repair may use the kit's hold cells, which give several times a
# buffer's delay for their area; every other repair keeps them barred
report_sram_hold stdout $hold_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_scenes
puts "limits broken on the global routes: slew [sta::max_slew_violation_count],\
  capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
