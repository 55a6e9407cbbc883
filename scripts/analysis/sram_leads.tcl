# ============================================================================
# sram_leads.tcl : SRAM clock leads and branch delays at SS and FF
# ============================================================================

# On the routed top (PARASITICS=spef) one corner, CORNER, with the
# extracted parasitics; else every repair corner of the level on the
# global routes or the placement
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "global_routing"}]
set ::clock_tree_built 1
if {$parasitics eq "spef"} {
  set skip_constraints 1
  source flow/scripts/load.tcl
  read_spef [file rootname $stage_in].spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set repair_corners [list $corner]
  source flow/bfrm_top/common.tcl
  source flow/bfrm_top/clock_report.tcl
} else {
  source flow/scripts/load_corners.tcl
  source flow/bfrm_top/common.tcl
  source flow/bfrm_top/clock_report.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  set_wire_rc -signal -layers $signal_wire_layers
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
    global_route -end_incremental
  }
  estimate_parasitics -$parasitics
}

set block [ord::get_db_block]
set report [open $::env(STAGE_OUT) w]

# Cells on the way from the root to a pin, each with its input and output
# arrival
proc clock_path {pin} {
  set path {}
  set sink [get_pins $pin]
  while {1} {
    set net [get_nets -of_objects $sink]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set path [linsert $path 0 [list [get_full_name $cell] [get_property $cell ref_name] \
      [get_property $input arrival_max_rise] [get_property $driver arrival_max_rise] \
      [get_property $sink arrival_max_rise]]]
    set sink $input
  }
  return $path
}

foreach corner $repair_corners {
  set groups [core_clock_groups $partition_views/bfrm_lane_pair_$corner.lib 1.05]
  set top_mean [mean [concat [dict get $groups registers] [dict get $groups slices]]]
  set all {}
  foreach group {partitions srams registers slices} {
    lappend all {*}[dict get $groups $group]
  }
  puts $report [format "%s: top's mean %.1f ps, skew %.1f ps, latest %.1f ps" $corner $top_mean \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [tcl::mathfunc::max {*}$all]]
  foreach inst [lsort [lmap inst [instances_of $sram_master] {$inst getName}]] {
    set wclk [get_property [get_pins $inst/wclk] arrival_max_rise]
    set cells 0.0
    set wires 0.0
    set stages {}
    foreach step [clock_path $inst/wclk] {
      lassign $step name master in out load
      set cells [expr {$cells + $out - $in}]
      set wires [expr {$wires + $load - $out}]
      lappend stages [format "%s(%.1f+%.1f)" [regsub {_ASAP7_75t_.} $master ""] [expr {$out - $in}] \
        [expr {$load - $out}]]
    }
    puts $report [format "  %s lead %.1f ps, arrival %.1f ps, cells %.1f ps, wires %.1f ps" \
      $inst [expr {$top_mean - $wclk}] $wclk $cells $wires]
    puts $report "    [join $stages { }]"
  }
  # One register leaf path for comparison
  set pins [all_registers -clock [get_clocks core_clk] -clock_pins]
  set sample [lindex $pins [expr {[llength $pins] / 2}]]
  set cells 0.0
  set wires 0.0
  set stages {}
  foreach step [clock_path [get_full_name $sample]] {
    lassign $step name master in out load
    set cells [expr {$cells + $out - $in}]
    set wires [expr {$wires + $load - $out}]
    lappend stages [format "%s(%.1f+%.1f)" [regsub {_ASAP7_75t_.} $master ""] [expr {$out - $in}] \
      [expr {$load - $out}]]
  }
  puts $report [format "  register %s: cells %.1f ps, wires %.1f ps" [get_full_name $sample] $cells $wires]
  puts $report "    [join $stages { }]"
}
close $report
