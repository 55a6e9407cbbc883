# ============================================================================
# bfrm_top_resets.sdc : asynchronous resets in mode func
# ============================================================================

# Shift mode bypasses the reset synchronizers and times these ports as
# tester inputs, so the bounds below belong to this mode alone. The top's
# bounds are one core period, the faster of the two clocks that its
# synchronizers serve.
set reset_bound 800.0

set core_reset_sync [get_cells "u_core_rst_sync.stage* u_host_if.u_rst_sync_core_hclk.stage*"]

# Asynchronous core reset: bounded to its synchronizers in core_clk and
# hclk, with no hold relation
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

set host_reset_sync [get_cells u_host_if.u_rst_sync_hclk.stage*]

# Asynchronous fabric reset: bounded to its synchronizer, no hold relation
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports hresetn] -to $host_reset_sync
set_false_path -hold -from [get_ports hresetn] -to $host_reset_sync

# Each lane reset goes straight to its partition, which bounds it to its
# own synchronizers. Only the partition pin is named here, as its timing
# view may carry no arc from it yet.
for {set lane 0} {$lane < 16} {incr lane} {
  set lane_reset_pin [get_pins u_lane_pair_[expr {$lane / 2}]/lane_rst_n_[expr {$lane % 2}]]

  # Asynchronous lane reset into its partition, no hold relation
  set_max_delay $reset_bound -ignore_clock_latency -to $lane_reset_pin
  set_false_path -hold -to $lane_reset_pin
}

# ----------------------------------------------------------------------------
# Core reset into the partitions' lane clocks
# ----------------------------------------------------------------------------

# The synchronized core reset register also asserts each partition's
# lane-side reset synchronizers. Mode shift bypasses those synchronizers, so
# the bound belongs to this mode alone. The partition takes 450 ps of its 600 ps
# crossing bound outside, so the path from this register keeps 600 ps.
set core_reset_register  [get_cells core_rst_sync_n*]
set partition_core_reset [get_pins u_lane_pair_*/core_rst_n]
set lane_clocks          [get_clocks lane_clk_*]

# A partition's view ends this path at its pin, with a setup arc from
# which the lane tree's insertion (up to 124.7 ps at SS) has been taken,
# while the bound ignores clock latency. Behind the views the bound is
# therefore tightened by 130 ps, so that they are not kinder than the
# joined netlists.
set core_reset_bound [expr {$partition_registers_hidden ? 470.0 : 600.0}]

# Core reset into the partitions' lane clocks, bounded, no hold relation
set_max_delay $core_reset_bound -ignore_clock_latency -from $core_reset_register -through $partition_core_reset -to $lane_clocks
set_false_path -hold -from $core_reset_register -through $partition_core_reset -to $lane_clocks
