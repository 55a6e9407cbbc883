diff -ruN a/constraints/common/bfrm_top_crossings.sdc b/constraints/common/bfrm_top_crossings.sdc
--- a/constraints/common/bfrm_top_crossings.sdc
+++ b/constraints/common/bfrm_top_crossings.sdc
@@ -54,8 +54,15 @@
 set_false_path -hold -from $sts_acknowledge -to $sts_acknowledge_sync
 
 set sts_snapshot [get_cells $host.u_sts_core.snap_*]
-set sts_copy     [get_cells $host.u_sts_hclk.copy_*]
+set sts_copy     [get_cells "$host.u_sts_hclk.copy_* $host.u_regfile.lof_seen*"]
 
-# Snapshot, held from its capture until the next request
+# Snapshot, held from its capture until the next request. The latched LOF
+# bit takes its snapshot bit on the same copy cycle as the status copy.
 set_max_delay $crossing_bound -ignore_clock_latency -from $sts_snapshot -to $sts_copy
 set_false_path -hold -from $sts_snapshot -to $sts_copy
+
+# A read of STICKY shows the latched LOF's next value, and with it the
+# snapshot bit, which is gated by the copy cycle and stable while it lasts
+set sts_read [get_cells "$host.u_ahb_slave.ahb_hrdata\[2\]*"]
+set_max_delay $crossing_bound -ignore_clock_latency -from $sts_snapshot -to $sts_read
+set_false_path -hold -from $sts_snapshot -to $sts_read
