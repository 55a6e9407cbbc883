# ============================================================================
# clock_branches.tcl : SRAM and partition branches of the core clock
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set partition_table [partition_clock_table $partition_views/bfrm_lane_pair_ss.lib]

# ----------------------------------------------------------------------------
# Arrivals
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

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Partition registers at the pin's arrival plus the view's latency
proc partition_arrival {name} {
  set pin [get_pins $name/core_clk]
  expr {[get_property $pin arrival_max_rise] + \
    1.05 * [interpolate $::partition_table [get_property $pin slew_max]]}
}

# Mean arrival at the top's own registers
proc top_mean {} {
  set groups [core_clock_groups $::partition_views/bfrm_lane_pair_ss.lib 1.05]
  mean [concat [dict get $groups registers] [dict get $groups slices]]
}

# A buffer taken out again: its loads go back to its input net
proc remove_clock_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

# A branch runs from its tap net through a tap buffer beside the tap's
# driver, delay buffers and the branch buffer beside the SRAM

proc sram_branch_buffer {name} {
  [[[$::block findInst $name] findITerm wclk] getNet] getFirstOutput
}

proc sram_delay_buffers {name} {
  set buffers {}
  set input [[[sram_branch_buffer $name] getInst] findITerm A]
  while {1} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sram_delay_buffer* [[$driver getInst] getName]]} {
      return $buffers
    }
    lappend buffers [$driver getInst]
    set input [[$driver getInst] findITerm A]
  }
}

proc sram_arrival {name} {
  arrival $name/wclk
}

# Net on the clock paths of pair index's writer and column slice registers
# whose driver lies nearest the SRAM's clock pins, of those that every one
# of them passes through and whose driver's arrival, with the branch's
# delay for its length, is within the limit; else the earliest of them
proc launching_tap_net {index limit} {
  set count [dict create]
  set registers 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![regexp "^(u_dsk_writer_|u_col_slice_)$index\\." [get_full_name $pin]]} {
      continue
    }
    incr registers
    set sink $pin
    while {1} {
      set net [get_nets -of_objects $sink]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      dict incr count [get_full_name $net]
      set cell [get_cells -of_objects $driver]
      set sink [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $sink] > 1} {
        set sink [get_pins -quiet [get_full_name $cell]/CLK]
      }
      if {[llength $sink] != 1} {
        break
      }
    }
  }
  set sram [$::block findInst u_dsk_ram_$index.u_dsk_ram]
  lassign [[$sram findITerm wclk] getAvgXY] -> pin_x pin_y
  set best ""
  set best_distance 1e30
  set earliest ""
  dict for {name pins} $count {
    if {$pins < $registers} {
      continue
    }
    set net [$::block findNet $name]
    set time [arrival [net_driver_pin $net]]
    if {$earliest eq "" || $time < [arrival [net_driver_pin $earliest]]} {
      set earliest $net
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    if {$time + $::sram_tap_delay_per_um * $distance <= $limit && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  puts [format "  pair %d taps %s at %.1f ps" $index [$best getName] [arrival [net_driver_pin $best]]]
  return $best
}

# Repeaters on the straight line from the tap buffer to the branch buffer,
# no further apart than sram_repeater_span, so that cells and not the wire
# set the branch's delay
proc add_sram_repeaters {name} {
  set branch_buffer [[sram_branch_buffer $name] getInst]
  set tap_buffer [sram_tap_buffer $name]
  lassign [$tap_buffer getLocation] x0 y0
  lassign [$branch_buffer getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
  set count [expr {int(ceil($length / $::sram_repeater_span)) - 1}]
  set load [$branch_buffer findITerm A]
  for {set index $count} {$index >= 1} {incr index -1} {
    set share [expr {$index / double($count + 1)}]
    set x [expr {($x0 + $share * ($x1 - $x0)) / double($::dbu)}]
    set y [expr {($y0 + $share * ($y1 - $y0)) / double($::dbu)}]
    insert_buffer -buffer_cell $::sram_repeater -load_pins [list [[$load getInst] getName]/A] \
      -location [list $x $y] -buffer_name sram_repeater -net_name sram_repeat
    set load [[[$load getNet] getFirstOutput] getInst]
    set load [$load findITerm A]
  }
  puts [format "  %s: %.1f um from the tap buffer, %d repeaters" $name $length $count]
}

# Delay buffers ahead of the branch buffer, each of the size that lands
# nearest the aim, then the branch buffer's own size for the last few
# picoseconds. Returns the distance from the aim.
proc tune_sram_branch {name target} {
  set tolerance $::sram_clock_tolerance
  set branch_input [[[sram_branch_buffer $name] getInst] findITerm A]
  lassign [[$branch_input getInst] getLocation] x y
  set x [expr {$x / double($::dbu)}]
  set y [expr {$y / double($::dbu)}]
  set count 0
  while {$count < $::sram_delay_buffers_max && [sram_arrival $name] < $target - $tolerance} {
    set without [sram_arrival $name]
    insert_buffer -buffer_cell [lindex $::sram_delay_cells 0] \
      -load_pins [list [[$branch_input getInst] getName]/A] \
      -location [list [expr {$x - 1.0 - $count}] $y] \
      -buffer_name sram_delay_buffer -net_name sram_delay
    set added [[[$branch_input getNet] getFirstOutput] getInst]
    set best_cell ""
    set best_error [expr {abs($target - $without)}]
    foreach cell $::sram_delay_cells {
      replace_cell [$added getName] $cell
      estimate_parasitics -placement
      set error [expr {abs($target - [sram_arrival $name])}]
      if {$error < $best_error} {
        set best_cell $cell
        set best_error $error
      }
    }
    if {$best_cell eq ""} {
      remove_clock_buffer $added
      estimate_parasitics -placement
      break
    }
    replace_cell [$added getName] $best_cell
    estimate_parasitics -placement
    set branch_input [$added findITerm A]
    incr count
  }

  set branch_buffer [[sram_branch_buffer $name] getInst]
  set best_cell [[$branch_buffer getMaster] getName]
  set best_error [expr {abs($target - [sram_arrival $name])}]
  foreach cell $::sram_trim_cells {
    replace_cell [$branch_buffer getName] $cell
    estimate_parasitics -placement
    set error [expr {abs($target - [sram_arrival $name])}]
    if {$error < $best_error} {
      set best_cell $cell
      set best_error $error
    }
  }
  replace_cell [$branch_buffer getName] $best_cell
  estimate_parasitics -placement

  # Where the level lists them, the tap buffer's size takes up what the
  # branch buffer's steps leave
  if {[info exists ::sram_tap_trim_cells] && $best_error > $tolerance} {
    set tap_buffer [sram_tap_buffer $name]
    set best_cell [[$tap_buffer getMaster] getName]
    foreach cell $::sram_tap_trim_cells {
      replace_cell [$tap_buffer getName] $cell
      estimate_parasitics -placement
      set error [expr {abs($target - [sram_arrival $name])}]
      if {$error < $best_error} {
        set best_cell $cell
        set best_error $error
      }
    }
    replace_cell [$tap_buffer getName] $best_cell
    estimate_parasitics -placement
  }
  return $best_error
}

proc clear_sram_branch {name} {
  foreach buffer [sram_delay_buffers $name] {
    remove_clock_buffer $buffer
  }
  replace_cell [[[sram_branch_buffer $name] getInst] getName] $::sram_clock_buffer
  if {[info exists ::sram_tap_trim_cells]} {
    replace_cell [[sram_tap_buffer $name] getName] $::sram_tap_buffer
  }
  estimate_parasitics -placement
}

proc sram_tap_buffer {name} {
  set input [[[sram_branch_buffer $name] getInst] findITerm A]
  while {1} {
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {[string match sram_tap_buffer* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
  }
}

# The tap buffer moves beside the driver of the tap net
proc connect_sram_branch {name net} {
  set tap_buffer [sram_tap_buffer $name]
  set tap_input [$tap_buffer findITerm A]
  $tap_input disconnect
  $tap_input connect $net
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $tap_buffer setLocation [expr {$x + [to_dbu 1.0]}] $y
  estimate_parasitics -placement
}

# In the first round the tap is the latest net on the way to the root
# whose arrival does not put the SRAM later than the aim, or the net below
# it where that lands nearer without delay buffers. Later rounds keep the
# tap, so that the mean can settle, unless the SRAM is now late.
proc set_sram_branch {name target choose_tap} {
  set tolerance $::sram_clock_tolerance
  clear_sram_branch $name
  set net [[[sram_tap_buffer $name] findITerm A] getNet]
  set driver [net_driver_pin $net]
  set branch_delay [expr {[sram_arrival $name] - [arrival $driver]}]
  set below ""
  if {($choose_tap || [sram_arrival $name] > $target + $tolerance) && ![info exists ::sram_tap_launching]} {
    while {[arrival $driver] + $branch_delay > $target + $tolerance} {
      set upper [[[$::block findInst [file dirname $driver]] findITerm A] getNet]
      set upper_driver [net_driver_pin $upper]
      if {$upper_driver eq ""} {
        break
      }
      set below $net
      set net $upper
      set driver $upper_driver
    }
  }

  set below_error 1e30
  if {$below ne ""} {
    connect_sram_branch $name $below
    set below_error [tune_sram_branch $name $target]
    clear_sram_branch $name
  }
  connect_sram_branch $name $net
  set error [tune_sram_branch $name $target]
  if {$below_error < $error} {
    clear_sram_branch $name
    connect_sram_branch $name $below
    tune_sram_branch $name $target
    set net $below
  }
  return [list [$net getName] [llength [sram_delay_buffers $name]] \
    [[[[sram_branch_buffer $name] getInst] getMaster] getName]]
}

# ----------------------------------------------------------------------------
# SRAM branches against the global routes
# ----------------------------------------------------------------------------

# The branches' long wires from the tap buffers run on M6, which the
# placement estimate prices as M5, so the SRAMs came up to 20 ps earlier
# on the routed top than at the tree. Each SRAM's arrival on the global
# routes is brought back to the aim by its delay buffers and branch buffer,
# sized on the placement estimate against an aim moved by that SRAM's own
# difference between the two estimates. The tap stays.
proc correct_sram_branches {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set mean [top_mean]
    set target [expr {$mean - $::sram_clock_offset}]
    set routed [dict create]
    foreach inst [instances_of $::sram_master] {
      dict set routed [$inst getName] [sram_arrival [$inst getName]]
    }
    estimate_parasitics -placement
    set changed 0
    puts [format "global routes, round %d: top's mean %.1f ps, SRAM target %.1f ps" $round $mean $target]
    foreach inst [instances_of $::sram_master] {
      set name [$inst getName]
      set error [expr {[dict get $routed $name] - $target}]
      if {abs($error) <= $::sram_clock_tolerance} {
        puts [format "  %s %+.1f ps from the aim, kept" $name $error]
        continue
      }
      set placed_target [expr {[sram_arrival $name] - $error}]
      clear_sram_branch $name
      tune_sram_branch $name $placed_target
      puts [format "  %s %+.1f ps from the aim, %d delay buffers, branch buffer %s" $name $error \
        [llength [sram_delay_buffers $name]] [[[[sram_branch_buffer $name] getInst] getMaster] getName]]
      incr changed
    }
    if {$changed == 0} {
      break
    }
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
  }
  estimate_parasitics -global_routing
}
