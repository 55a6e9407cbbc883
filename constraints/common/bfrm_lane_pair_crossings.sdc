# ============================================================================
# bfrm_lane_pair_crossings.sdc : clock crossings inside the partition
# ============================================================================

# Every crossing between a lane clock and the core clock is bounded from its
# launching register to its capturing register, with the clock latency left
# out, and has no hold relation. 600 ps is the delay limit of a Gray pointer
# bit, and the other crossings share that bound.
set crossing_bound 600.0

foreach lane {0 1} {
  set lane_side u_lane_side_$lane
  set lane_core u_lane_core_$lane

  # ----------------------------------------------------------------------------
  # Lane to core
  # ----------------------------------------------------------------------------

  set write_pointer      [get_cells $lane_side.u_eb_write.write_gray*]
  set write_pointer_sync [get_cells $lane_core.u_eb_read.u_sync_wr_ptr.meta*]

  # Gray write pointer into its synchronizer
  set_max_delay $crossing_bound -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
  set_false_path -hold -from $write_pointer -to $write_pointer_sync

  set lane_status      [get_cells "$lane_side.u_framer.in_frame* $lane_side.u_framer.loss_of_signal* $lane_side.lane_toggle*"]
  set lane_status_sync [get_cells "$lane_core.u_sync_in_frame.meta* $lane_core.u_sync_los.meta* $lane_core.u_clock_loss.u_sync_toggle.meta*"]

  # In-frame, LOS and the clock toggle into their synchronizers
  set_max_delay $crossing_bound -ignore_clock_latency -from $lane_status -to $lane_status_sync
  set_false_path -hold -from $lane_status -to $lane_status_sync

  set cfg_acknowledge      [get_cells $lane_side.u_cfg_receive.acknowledge*]
  set cfg_acknowledge_sync [get_cells $lane_core.u_cfg_send.u_sync_cfg_ack.meta*]

  # Configuration acknowledge into its synchronizer
  set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_acknowledge -to $cfg_acknowledge_sync
  set_false_path -hold -from $cfg_acknowledge -to $cfg_acknowledge_sync

  set entries       [get_cells $lane_side.u_eb_write.entries*]
  set read_register [get_cells "$lane_core.u_eb_read.lw_data* $lane_core.u_eb_read.lw_sof* $lane_core.u_eb_read.word_in_frame*"]

  # Elastic buffer entries, read only behind the synchronized write pointer
  set_max_delay $crossing_bound -ignore_clock_latency -from $entries -to $read_register
  set_false_path -hold -from $entries -to $read_register

  # ----------------------------------------------------------------------------
  # Core to lane
  # ----------------------------------------------------------------------------

  set read_pointer      [get_cells $lane_core.u_eb_read.read_gray*]
  set read_pointer_sync [get_cells $lane_side.u_eb_write.u_sync_rd_ptr.meta*]

  # Gray read pointer into its synchronizer
  set_max_delay $crossing_bound -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
  set_false_path -hold -from $read_pointer -to $read_pointer_sync

  set cfg_request      [get_cells $lane_core.u_cfg_send.request*]
  set cfg_request_sync [get_cells $lane_side.u_cfg_receive.u_sync_cfg_req.meta*]

  # Configuration request into its synchronizer
  set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_request -to $cfg_request_sync
  set_false_path -hold -from $cfg_request -to $cfg_request_sync

  set cfg_hold    [get_cells "$lane_core.u_cfg_send.row_len* $lane_core.u_cfg_send.los_words*"]
  set cfg_capture [get_cells "$lane_side.u_cfg_receive.row_len_q* $lane_side.u_cfg_receive.los_words_q*"]

  # Lane configuration, held while the synchronized request is high
  set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_hold -to $cfg_capture
  set_false_path -hold -from $cfg_hold -to $cfg_capture

  set restart      [get_cells $lane_core.restart_n*]
  set restart_sync [get_cells $lane_side.u_sync_restart.stage*]

  # Restart after clock loss, into the lane's reset synchronizer
  set_max_delay $crossing_bound -ignore_clock_latency -from $restart -to $restart_sync
  set_false_path -hold -from $restart -to $restart_sync
}
