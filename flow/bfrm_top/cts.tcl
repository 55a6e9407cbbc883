# ============================================================================
# cts.tcl : clock trees of bfrm_top, then repair behind them
# ============================================================================

source flow/scripts/load_corners.tcl
source flow/bfrm_top/common.tcl
source flow/bfrm_top/clock_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer $cts_wire_layer
set_wire_rc -signal -layers $signal_wire_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the core clock
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on one macro tree with the
# partitions and clock them well ahead of their own registers. Their clock
# pins leave the net here and join the register tree below.
set core_clock_net [$block findNet core_clk]
foreach inst [instances_of $sram_master] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $core_clock_net} {
      error "[$inst getName]/$pin is not on core_clk"
    }
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------

# Buffers of the core tree that drive registers directly
proc register_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      continue
    }
    dict set leaves [get_full_name $cell] 1
  }
  return $leaves
}

# Each SRAM gets a buffer of its own just west of its keep-out, first driven
# from the net that feeds the nearest leaf buffer
set leaves [register_leaves]
foreach inst [instances_of $sram_master] {
  set wclk [$inst findITerm wclk]
  lassign [$wclk getAvgXY] -> pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [dict keys $leaves] {
    set leaf_inst [$block findInst $leaf]
    lassign [$leaf_inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set name [$inst getName]
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $parent
  }
  set buffer_x [expr {$pin_x / double($dbu) - 1.5 * $keepout_x}]
  set buffer_y [expr {$pin_y / double($dbu)}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/wclk $name/rclk] \
    -location [list $buffer_x $buffer_y] -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "%s clocked from %s, leaf %s at %.1f um" $name [$parent getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# SRAM branches moved up the tree
# ----------------------------------------------------------------------------

# Output pin of the cell that drives a net, or "" for a port
proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# The SRAMs are clocked sram_clock_offset ahead of the top's mean arrival, a
# scheduled offset that the core clock's skew limit counts. It covers most
# of the SRAM's 63 ps of hold at FF and adds to the column read. Each branch
# taps the path from the root to its leaf at the latest net whose arrival,
# with the branch's delay as measured at its first tap, meets that arrival,
# but at no net that would clock the SRAM more than sram_clock_window
# before the latest register. A level near the root is some 40 ps earlier
# than the next, and the longer branch from a higher tap lands the SRAM up
# to about 15 ps after the aim.
estimate_parasitics -placement
set groups [core_clock_groups $partition_views/bfrm_lane_pair_ss.lib 1.05]
set top_mean [mean [concat [dict get $groups registers] [dict get $groups slices]]]
set latest [tcl::mathfunc::max {*}[dict get $groups registers] {*}[dict get $groups slices]]
set sram_target [expr {$top_mean - $sram_clock_offset}]
set sram_floor [expr {$latest - $sram_clock_window}]
puts [format "SRAM branch target %.1f ps, %.1f ps ahead of the top's mean, no earlier than %.1f ps" \
  $sram_target $sram_clock_offset $sram_floor]

foreach inst [instances_of $sram_master] {
  set name [$inst getName]
  set branch_net [[$inst findITerm wclk] getNet]
  set buffer [[$branch_net getFirstOutput] getInst]
  set buffer_input [$buffer findITerm A]
  set net [$buffer_input getNet]
  set leaf_parent [$net getName]
  set driver [net_driver_pin $net]
  set before [get_property [get_pins $name/wclk] arrival_max_rise]
  set branch_delay [expr {$before - [get_property [get_pins $driver] arrival_max_rise]}]
  dict set sram_taps $name [list $net]

  while {[get_property [get_pins $driver] arrival_max_rise] + $branch_delay > $sram_target} {
    set driver_inst [$block findInst [file dirname $driver]]
    set upper [[$driver_inst findITerm A] getNet]
    set upper_driver [net_driver_pin $upper]
    if {$upper_driver eq "" || \
        [get_property [get_pins $upper_driver] arrival_max_rise] + $branch_delay < $sram_floor} {
      break
    }
    set net $upper
    set driver $upper_driver
    dict lappend sram_taps $name $net
  }

  $buffer_input disconnect
  $buffer_input connect $net
  estimate_parasitics -placement
  puts [format "%s branch from %s to %s, clock arrival %.1f to %.1f ps" $name \
    $leaf_parent [$net getName] $before [get_property [get_pins $name/wclk] arrival_max_rise]]
}

# ----------------------------------------------------------------------------
# Partition clock pins delayed
# ----------------------------------------------------------------------------

# The tree clocks the partitions' registers well ahead of the top's, so
# nearly every lane word into a writer register needed hold cells. Clock
# buffers on each partition's core_clk pin bring its registers to
# partition_clock_lead ahead of the mean arrival at the top's own registers.
proc partition_arrival {name table} {
  set pin [get_pins $name/core_clk]
  expr {[get_property $pin arrival_max_rise] + \
    1.05 * [interpolate $table [get_property $pin slew_max]]}
}

set partition_table [partition_clock_table $partition_views/bfrm_lane_pair_ss.lib]
set groups [core_clock_groups $partition_views/bfrm_lane_pair_ss.lib 1.05]
set top_mean [mean [concat [dict get $groups registers] [dict get $groups slices]]]
set partition_target [expr {$top_mean - $partition_clock_lead}]
puts [format "partition clock target %.1f ps, %.1f ps ahead of the top's mean %.1f ps" \
  $partition_target $partition_clock_lead $top_mean]

foreach inst [instances_of $partition_master] {
  set name [$inst getName]
  lassign [[$inst findITerm core_clk] getAvgXY] -> pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $keepout_y}]]
  set before [partition_arrival $name $partition_table]
  set arrival $before
  set step $partition_clock_step
  set count 0
  while {$count < $partition_clock_buffers_max && $arrival + $step / 2.0 < $partition_target} {
    insert_buffer -buffer_cell $partition_clock_buffer -load_pins [list $name/core_clk] \
      -location $location -buffer_name partition_clock_buffer -net_name partition_clock
    estimate_parasitics -placement
    set later [partition_arrival $name $partition_table]
    set step [expr {$later - $arrival}]
    set arrival $later
    incr count
  }
  puts [format "%s registers from %.1f to %.1f ps, %d buffers" $name $before $arrival $count]
}

# ----------------------------------------------------------------------------
# SRAM branches held inside the window
# ----------------------------------------------------------------------------

# A branch buffer on a net near the root slows that net's driver, so every
# register below it, and the partitions aimed at their mean, come later
# than the taps were chosen for. An SRAM that now lies more than
# sram_clock_window before the latest core sink steps back down its taps.
proc latest_core_arrival {} {
  set groups [core_clock_groups $::partition_views/bfrm_lane_pair_ss.lib 1.05]
  tcl::mathfunc::max {*}[dict get $groups partitions] {*}[dict get $groups registers] \
    {*}[dict get $groups slices]
}

foreach inst [instances_of $sram_master] {
  set name [$inst getName]
  set buffer_input [[[[$inst findITerm wclk] getNet] getFirstOutput] getInst]
  set buffer_input [$buffer_input findITerm A]
  set taps [dict get $sram_taps $name]
  set before [get_property [get_pins $name/wclk] arrival_max_rise]
  while {[llength $taps] > 1 && \
      [get_property [get_pins $name/wclk] arrival_max_rise] < [latest_core_arrival] - $sram_clock_window} {
    set taps [lrange $taps 0 end-1]
    $buffer_input disconnect
    $buffer_input connect [lindex $taps end]
    estimate_parasitics -placement
  }
  puts [format "%s clock arrival %.1f to %.1f ps, tap %s" $name $before \
    [get_property [get_pins $name/wclk] arrival_max_rise] [[$buffer_input getNet] getName]]
}

set groups [core_clock_groups $partition_views/bfrm_lane_pair_ss.lib 1.05]
set arrivals {}
foreach group {partitions srams registers slices} {
  lappend arrivals {*}[dict get $groups $group]
}
puts [format "core clock skew before repair %.1f ps over every core sink" \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# ----------------------------------------------------------------------------
# Repair against the trees
# ----------------------------------------------------------------------------

# Port budgets move to the mean arrival at the registers, so the
# constraints are read again behind the tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

report_scenes

# Hold waits for the global routes: the clock wires' estimates here put
# arrivals several picoseconds off the routed ones, and hold cells added
# now were followed by as many again after global routing
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_scenes

# Arrivals in the first scene, func at the slow corner
report_core_clock stdout $partition_views/bfrm_lane_pair_ss.lib 1.05

write_db $::env(STAGE_OUT)
