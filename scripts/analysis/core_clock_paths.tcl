# ============================================================================
# core_clock_paths.tcl : core clock path from the port to chosen sinks
# ============================================================================

set skip_constraints 1
source flow/scripts/load.tcl

read_spef [file rootname $stage_in].spef
set ::clock_tree_built 1
set ::budget_reference_pin 0
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Each stage as driver cell, its master, output arrival and the net's fanout
proc clock_path {pin} {
  set stages {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set stages [linsert $stages 0 [format "%s(%s,%s,fo%d)@%.1f" [get_full_name $cell] \
      [regsub {_ASAP7_75t_\w} [get_property $cell ref_name] ""] [get_full_name $net] \
      $fanout [get_property $driver arrival_max_rise]]]
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $stages
}

set sinks [concat [get_pins u_lane_pair_*/core_clk] [get_pins {u_dsk_ram_*.u_dsk_ram/rclk}]]
foreach name [split $::env(EXTRA_SINKS) ,] {
  lappend sinks [get_pins $name]
}

set output [open $::env(STAGE_OUT) w]
foreach pin $sinks {
  set stages [clock_path $pin]
  puts $output [format "%s %.1f depth %d" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [llength $stages]]
  foreach stage $stages {
    puts $output "    $stage"
  }
}
close $output
