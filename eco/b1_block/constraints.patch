diff --git a/constraints/common/bfrm_top_crossings.sdc b/constraints/common/bfrm_top_crossings.sdc
index fb9d059..221336e 100644
--- a/constraints/common/bfrm_top_crossings.sdc
+++ b/constraints/common/bfrm_top_crossings.sdc
@@ -22,7 +22,7 @@ set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_request -to $cfg_
 set_false_path -hold -from $cfg_request -to $cfg_request_sync
 
 set cfg_hold    [get_cells $host.u_cfg_hclk.hold_*]
-set cfg_capture [get_cells "$host.u_cfg_core.cfg_row_len* $host.u_cfg_core.cfg_los_words* $host.u_cfg_core.cfg_lof_time* $host.u_cfg_core.cfg_descr_bypass* $host.u_cfg_core.clear_sequence* $host.u_cfg_core.cmd_b1_clear*"]
+set cfg_capture [get_cells "$host.u_cfg_core.cfg_row_len* $host.u_cfg_core.cfg_los_words* $host.u_cfg_core.cfg_lof_time* $host.u_cfg_core.cfg_descr_bypass* $host.u_cfg_core.cfg_b1_block* $host.u_cfg_core.clear_sequence* $host.u_cfg_core.cmd_b1_clear*"]
 
 # Holding register, stable while the synchronized request is high
 set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_hold -to $cfg_capture
