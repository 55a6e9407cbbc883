# ============================================================================
# bfrm_top_budgets.sdc : clock references of the top port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Partition registers
# ----------------------------------------------------------------------------

# Timed through the partitions' views, the top sees none of their
# registers, only their clock pins. The mean arrival then leaves out the
# partitions' core registers and every lane register.
set partition_registers_hidden \
  [expr {[llength [get_cells -quiet u_lane_pair_0/*]] == 0}]

# Core port budgets lose this much on the sides that a late mean flatters:
# output setup and input hold. It covers partitions clocked up to 14 ps
# ahead of the top's registers.
set core_view_allowance [expr {$partition_registers_hidden ? 15.0 : 0.0}]

# The partitions' clock buffers put their registers a few picoseconds after
# the top's own (4.6 ps at SS), so the mean without them comes early, which
# flatters input setup and output hold. Those sides lose this much.
set core_view_allowance_early [expr {$partition_registers_hidden ? 5.0 : 0.0}]

# Lane registers behind a view count at the partition's pin, as the
# sign-off command counts them in mode func. Mode shift sets the earliest
# and latest mean arrival that the partition's lane trees give.
set lane_view_arrival_min 0.0
set lane_view_arrival_max 0.0

# ----------------------------------------------------------------------------
# Clock reference of a budget
# ----------------------------------------------------------------------------

# Returns the options and the offset (ps) of a budget's clock edge. Timing
# sessions take the mean arrival as a number on the ideal edge, so that no
# port path shares clock buffers with a reference register and none earns
# reconvergence credit. The layout's repair sessions, which hold several
# corners, set budget_reference_pin and take the register nearest the mean.
# The side (early or late) picks the hidden lane arrival that makes the
# check harder.
proc budget_edge {clock side} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list [list -clock $clock] 0.0]
  }
  set reference_pin [expr {[info exists ::budget_reference_pin] && $::budget_reference_pin}]
  if {[string match lane_clk_* $clock] && $::partition_registers_hidden} {
    if {$side eq "late"} {
      return [list [list -clock $clock] $::lane_view_arrival_max]
    }

    # Without the core tree (a netlist timed before layout) no clock has
    # its insertion yet, so the lane registers count at the pin
    set early $::lane_view_arrival_min
    if {!$reference_pin && [mean_clock_arrival core_clk] < $early} {
      set early 0.0
    }
    return [list [list -clock $clock] $early]
  }
  if {$reference_pin} {
    return [list [at_mean_arrival $clock] 0.0]
  }
  return [list [list -clock $clock] [mean_clock_arrival $clock]]
}

# ----------------------------------------------------------------------------
# Budgets by direction
# ----------------------------------------------------------------------------

# Input valid from min_ps to max_ps after the clock's mean arrival
proc budget_input {clock max_ps min_ps ports} {
  lassign [budget_edge $clock late] late_options late_mean
  lassign [budget_edge $clock early] early_options early_mean
  set allowance [expr {$clock eq "core_clk" ? $::core_view_allowance : 0.0}]
  set allowance_early [expr {$clock eq "core_clk" ? $::core_view_allowance_early : 0.0}]
  set_input_delay {*}$late_options -max [expr {$late_mean + $max_ps + $allowance_early}] $ports
  set_input_delay {*}$early_options -min [expr {$early_mean + $min_ps - $allowance}] $ports
}

# Output needed from min_ps to max_ps before the clock's next mean arrival
proc budget_output {clock max_ps min_ps ports} {
  lassign [budget_edge $clock early] early_options early_mean
  lassign [budget_edge $clock late] late_options late_mean
  set allowance [expr {$clock eq "core_clk" ? $::core_view_allowance : 0.0}]
  set allowance_early [expr {$clock eq "core_clk" ? $::core_view_allowance_early : 0.0}]
  set_output_delay {*}$early_options -max [expr {$max_ps - $early_mean + $allowance}] $ports
  set_output_delay {*}$late_options -min [expr {$min_ps - $late_mean - $allowance_early}] $ports
}
