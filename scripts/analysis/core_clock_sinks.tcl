# ============================================================================
# core_clock_sinks.tcl : core clock arrival at every top sink
# ============================================================================

# Loads and times the routed top exactly as report_routed.tcl does, then
# writes one line a sink instead of the group summary.

set skip_constraints 1
source flow/scripts/load.tcl
source flow/bfrm_top/clock_report.tcl

read_spef [file rootname $stage_in].spef
set ::clock_tree_built 1
set ::budget_reference_pin 0
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set late_derate 1.05
set table [partition_clock_table $partition_views/bfrm_lane_pair_ss.lib]

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return [list [get_full_name $net] - -]
  }
  list [get_full_name $net] [get_full_name $driver] [get_property $driver arrival_max_rise]
}

set output [open $::env(STAGE_OUT) w]
puts $output [join {group sink arrival pin_arrival pin_slew view_latency net driver driver_arrival port} \t]

# Partitions
foreach pin [get_pins u_lane_pair_*/core_clk] {
  set slew [get_property $pin slew_max]
  set pin_arrival [get_property $pin arrival_max_rise]
  set latency [interpolate $table $slew]
  lassign [driver_of $pin] net driver driver_arrival
  puts $output [join [list partitions [get_full_name $pin] \
    [format %.2f [expr {$pin_arrival + $late_derate * $latency}]] \
    [format %.2f $pin_arrival] [format %.2f $slew] [format %.2f $latency] \
    $net $driver $driver_arrival 0] \t]
}

# SRAM clock pins
foreach pin [get_pins {u_dsk_ram_*.u_dsk_ram/*clk}] {
  set arrival [get_property $pin arrival_max_rise]
  lassign [driver_of $pin] net driver driver_arrival
  puts $output [join [list srams [get_full_name $pin] [format %.2f $arrival] \
    [format %.2f $arrival] [format %.2f [get_property $pin slew_max]] 0 \
    $net $driver $driver_arrival 0] \t]
}

# Top registers, port registers marked
set port_registers [dict create]
foreach cell [get_fanin -to [get_ports {pp_* dfct_*}] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[get_property $cell is_macro] || [get_property $cell ref_name] eq $::sram_master} {
    continue
  }
  set group [expr {[regexp {^u_col_slice_} $name] ? "slices" : "registers"}]
  set arrival [get_property $pin arrival_max_rise]
  lassign [driver_of $pin] net driver driver_arrival
  puts $output [join [list $group [get_full_name $pin] [format %.2f $arrival] \
    [format %.2f $arrival] [format %.2f [get_property $pin slew_max]] 0 \
    $net $driver $driver_arrival [dict exists $port_registers $name]] \t]
}

# Group summary as the routed report gives it
puts $output ""
report_core_clock $output $partition_views/bfrm_lane_pair_ss.lib $late_derate
close $output
