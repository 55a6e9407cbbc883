# ============================================================================
# eco_route.tcl : routes of the nets that the ECO changed
# ============================================================================

set ::clock_tree_built 1
source flow/scripts/load.tcl

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Nets of the change list
# ----------------------------------------------------------------------------

# Every net that gained or lost a pin, the new nets among them. A net of
# the start that only gained loads keeps its wires, and the router adds the
# branches to them: routed again whole, the long nets that a change taps
# would change metal across the die. A net that lost a pin is routed again
# whole, so that no stub is left.
set changed [dict create]
set rerouted [dict create]
set list [open $::env(ECO_CHANGES)]
foreach line [split [read $list] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] kind object detail
  switch $kind {
    add_net   { dict set changed $object 1; dict set rerouted $object 1 }
    connect   { dict set changed $detail 1 }
    free      { dict set changed $detail 1; dict set rerouted $detail 1 }
    reconnect {
      lassign [string map {" -> " " "} $detail] old new
      dict set changed $old 1
      dict set changed $new 1
      dict set rerouted $old 1
    }
  }
}
close $list

# ----------------------------------------------------------------------------
# Global and detailed routes of those nets alone
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set cleared 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: changed net $name is not in the database"
  }
  if {[dict exists $rerouted $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: [dict size $changed] changed nets, $cleared routed again whole,\
  [expr {[dict size $changed] - [dict size $rerouted]}] keep their wires and gain branches"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -verbose 1

set violations 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set report [open $report_dir/eco_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations routing violations, listed in $report_dir/eco_route_drc.rpt"
}

write_db $::env(STAGE_OUT)
