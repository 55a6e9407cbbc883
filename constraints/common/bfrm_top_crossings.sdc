# ============================================================================
# bfrm_top_crossings.sdc : hclk and core clock crossings
# ============================================================================

# Every crossing between hclk and the core clock is bounded from its
# launching register to its capturing register, with the clock latency left
# out, and has no hold relation. Each ends in a two-flop synchronizer or is
# held while one settles, so one core period (800 ps) keeps the data a full
# core cycle ahead of its qualifier in either direction.
set crossing_bound 800.0
set host u_host_if

# ----------------------------------------------------------------------------
# Configuration, hclk to core
# ----------------------------------------------------------------------------

set cfg_request      [get_cells $host.u_cfg_hclk.request*]
set cfg_request_sync [get_cells $host.u_cfg_core.u_sync_cfg_req.meta*]

# Configuration request into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_request -to $cfg_request_sync
set_false_path -hold -from $cfg_request -to $cfg_request_sync

set cfg_hold    [get_cells $host.u_cfg_hclk.hold_*]
set cfg_capture [get_cells "$host.u_cfg_core.cfg_row_len* $host.u_cfg_core.cfg_los_words* $host.u_cfg_core.cfg_lof_time* $host.u_cfg_core.cfg_descr_bypass* $host.u_cfg_core.cfg_b1_block* $host.u_cfg_core.clear_sequence* $host.u_cfg_core.cmd_b1_clear*"]

# Holding register, stable while the synchronized request is high
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_hold -to $cfg_capture
set_false_path -hold -from $cfg_hold -to $cfg_capture

set cfg_acknowledge      [get_cells $host.u_cfg_core.acknowledge*]
set cfg_acknowledge_sync [get_cells $host.u_cfg_hclk.u_sync_cfg_ack.meta*]

# Configuration acknowledge into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_acknowledge -to $cfg_acknowledge_sync
set_false_path -hold -from $cfg_acknowledge -to $cfg_acknowledge_sync

# ----------------------------------------------------------------------------
# Status, core to hclk
# ----------------------------------------------------------------------------

set sts_request      [get_cells $host.u_sts_hclk.request*]
set sts_request_sync [get_cells $host.u_sts_core.u_sync_sts_req.meta*]

# Status request into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $sts_request -to $sts_request_sync
set_false_path -hold -from $sts_request -to $sts_request_sync

set sts_acknowledge      [get_cells $host.u_sts_core.acknowledge*]
set sts_acknowledge_sync [get_cells $host.u_sts_hclk.u_sync_sts_ack.meta*]

# Status acknowledge into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $sts_acknowledge -to $sts_acknowledge_sync
set_false_path -hold -from $sts_acknowledge -to $sts_acknowledge_sync

set sts_snapshot [get_cells $host.u_sts_core.snap_*]
set sts_copy     [get_cells "$host.u_sts_hclk.copy_* $host.u_regfile.lof_seen*"]

# Snapshot, held from its capture until the next request. The latched LOF
# bit takes its snapshot bit on the same copy cycle as the status copy
# (specification, section 15.4.1).
set_max_delay $crossing_bound -ignore_clock_latency -from $sts_snapshot -to $sts_copy
set_false_path -hold -from $sts_snapshot -to $sts_copy

# A read of STICKY shows the latched LOF's next value, and with it the
# snapshot bit, which is gated by the copy cycle and stable while it lasts
set sts_read [get_cells "$host.u_ahb_slave.ahb_hrdata\[2\]*"]
set_max_delay $crossing_bound -ignore_clock_latency -from $sts_snapshot -to $sts_read
set_false_path -hold -from $sts_snapshot -to $sts_read
