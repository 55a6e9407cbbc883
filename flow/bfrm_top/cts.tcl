# ============================================================================
# cts.tcl : clock trees of bfrm_top, then repair behind them
# ============================================================================

source flow/scripts/load_corners.tcl
source flow/bfrm_top/common.tcl
source flow/bfrm_top/clock_report.tcl
source $::env(CLOCK_HOOKS)
source flow/bfrm_top/clock_branches.tcl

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

# Left to itself the tree builder skews registers on purpose for setup,
# which spread the top's registers over 37 ps at SS. The bound keeps the
# registers and the partitions' clock pins balanced.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[balanced_tree_options $cts_max_skew]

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
# from the net that feeds the nearest leaf buffer, so that every branch is
# in place before the mean is measured. A tap buffer beside the tap's
# driver takes the branch's long wire off the register tree, whose nets
# the branches had loaded by up to 19 ps.
set leaves [register_leaves]
if {[info exists sram_tap_launching]} {
  set sram_tap_limit [expr {[top_mean] - $sram_clock_offset - $sram_tap_launching}]
}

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
  # Where the level sets sram_tap_launching, the branch taps the clock path
  # of the registers that launch into its SRAM (clock_branches.tcl)
  if {[info exists sram_tap_launching]} {
    set parent [launching_tap_net [instance_index [$inst getName]] $sram_tap_limit]
    set best [[$parent getFirstOutput] getInst]
    lassign [$best getLocation] x y
    set best_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  set name [$inst getName]
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $parent
  }
  set buffer_x [expr {$pin_x / double($dbu) - 1.5 * $keepout_x}]
  set buffer_y [expr {$pin_y / double($dbu)}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/wclk $name/rclk] \
    -location [list $buffer_x $buffer_y] -buffer_name sram_clock_buffer -net_name sram_clock
  set branch_buffer [[[$inst findITerm wclk] getNet] getFirstOutput]
  lassign [$best getLocation] x y
  insert_buffer -buffer_cell $sram_tap_buffer \
    -load_pins [list [[$branch_buffer getInst] getName]/A] \
    -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_tap_buffer -net_name sram_tap
  puts [format "%s clocked from %s, leaf %s at %.1f um" $name [$parent getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  if {[info exists sram_repeater]} {
    add_sram_repeaters $name
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock buffers
# ----------------------------------------------------------------------------

# A buffer goes on a partition's core_clk pin only while the partition's
# registers stay within partition_clock_tolerance after the top's mean; one
# that takes them further is taken out again
set partition_target [expr {[top_mean] - $partition_clock_lead}]
puts [format "partition clock target %.1f ps, tolerance %.1f ps" $partition_target \
  $partition_clock_tolerance]

foreach inst [instances_of $partition_master] {
  set name [$inst getName]
  lassign [[$inst findITerm core_clk] getAvgXY] -> pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $keepout_y}]]
  set before [partition_arrival $name]
  set current $before
  set step $partition_clock_step
  set count 0
  while {$count < $partition_clock_buffers_max && \
      $current + $step <= $partition_target + $partition_clock_tolerance} {
    insert_buffer -buffer_cell $partition_clock_buffer -load_pins [list $name/core_clk] \
      -location $location -buffer_name partition_clock_buffer -net_name partition_clock
    estimate_parasitics -placement
    set later [partition_arrival $name]
    if {$later > $partition_target + $partition_clock_tolerance} {
      set driver [[[$inst findITerm core_clk] getNet] getFirstOutput]
      remove_clock_buffer [$driver getInst]
      estimate_parasitics -placement
      break
    }
    set step [expr {$later - $current}]
    set current $later
    incr count
  }
  puts [format "%s registers from %.1f to %.1f ps, %d buffers" $name $before \
    [partition_arrival $name] $count]
}

# ----------------------------------------------------------------------------
# SRAM branches set from the measured mean
# ----------------------------------------------------------------------------

# The SRAMs are clocked sram_clock_offset ahead of the top's mean arrival, a
# scheduled offset that the core clock's skew limit counts. It covers most
# of the SRAM's hold at FF and adds to the column read. The mean is
# measured with every branch in place. Each branch taps the path from the
# root to its leaf at the latest net that does not put the SRAM later than
# the aim, and delay buffers before the branch buffer bring it to within
# sram_clock_tolerance of the aim. The tap buffers still move the mean by a
# few picoseconds, so the rounds repeat until it stands. The global routing
# step sets the branches again on its wires.
set previous_mean 0.0
for {set round 1} {$round <= $sram_clock_rounds} {incr round} {
  set mean [top_mean]
  if {abs($mean - $previous_mean) < 1.0} {
    break
  }
  set sram_target [expr {$mean - $sram_clock_offset}]
  puts [format "round %d: top's mean %.1f ps, SRAM target %.1f ps" $round $mean $sram_target]
  foreach inst [instances_of $sram_master] {
    set name [$inst getName]
    lassign [set_sram_branch $name $sram_target [expr {$round == 1}]] tap count cell
    puts [format "  %s tap %s, %d delay buffers, branch buffer %s, clock arrival %.1f ps" \
      $name $tap $count $cell [sram_arrival $name]]
  }
  set previous_mean $mean
}
set mean [top_mean]
foreach inst [instances_of $sram_master] {
  set name [$inst getName]
  puts [format "%s %.1f ps ahead of the top's mean %.1f ps" $name \
    [expr {$mean - [sram_arrival $name]}] $mean]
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
