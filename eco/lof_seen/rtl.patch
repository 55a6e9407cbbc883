diff -ruN a/rtl/bfrm_host_if.sv b/rtl/bfrm_host_if.sv
--- a/rtl/bfrm_host_if.sv
+++ b/rtl/bfrm_host_if.sv
@@ -73,6 +73,9 @@
   logic [15:0] snap_lane_los;
   logic [15:0] snap_lane_loc;
   logic [23:0] snap_b1_errors;
+  logic        snap_lof_seen;
+  logic        lof_held;
+  logic        lof_seen_set;
 
   logic        status_line_oof;
   logic        status_lof;
@@ -154,6 +157,8 @@
     .status_lane_los   (status_lane_los),
     .status_lane_loc   (status_lane_loc),
     .status_b1_errors  (status_b1_errors),
+    .lof_held          (lof_held),
+    .lof_seen_set      (lof_seen_set),
     .descr_bypass      (descr_bypass),
     .b1_block          (b1_block),
     .row_len           (row_len),
@@ -231,7 +236,8 @@
     .snap_lane_oof   (snap_lane_oof),
     .snap_lane_los   (snap_lane_los),
     .snap_lane_loc   (snap_lane_loc),
-    .snap_b1_errors  (snap_b1_errors)
+    .snap_b1_errors  (snap_b1_errors),
+    .snap_lof_seen   (snap_lof_seen)
   );
 
   bfrm_sts_hclk u_sts_hclk (
@@ -247,6 +253,7 @@
     .snap_lane_los     (snap_lane_los),
     .snap_lane_loc     (snap_lane_loc),
     .snap_b1_errors    (snap_b1_errors),
+    .snap_lof_seen     (snap_lof_seen),
     .request           (sts_request),
     .status_line_oof   (status_line_oof),
     .status_lof        (status_lof),
@@ -255,7 +262,9 @@
     .status_lane_oof   (status_lane_oof),
     .status_lane_los   (status_lane_los),
     .status_lane_loc   (status_lane_loc),
-    .status_b1_errors  (status_b1_errors)
+    .status_b1_errors  (status_b1_errors),
+    .lof_held          (lof_held),
+    .lof_seen_set      (lof_seen_set)
   );
 
 endmodule
diff -ruN a/rtl/bfrm_regfile.sv b/rtl/bfrm_regfile.sv
--- a/rtl/bfrm_regfile.sv
+++ b/rtl/bfrm_regfile.sv
@@ -22,6 +22,8 @@
   input  logic [15:0] status_lane_los,
   input  logic [15:0] status_lane_loc,
   input  logic [23:0] status_b1_errors,
+  input  logic        lof_held,
+  input  logic        lof_seen_set,
   output logic        descr_bypass,
   output logic        b1_block,
   output logic [10:0] row_len,
@@ -62,6 +64,8 @@
   logic [15:0] los_words_next;
   logic        wr_in_reset;
   logic        wr_in_reset_next;
+  logic        lof_seen;
+  logic        lof_seen_next;
 
   // ==========================================================================
   // Write decode
@@ -109,6 +113,10 @@
     end
   end
 
+  // A clear never drops a LOF that the copy still holds or that a snapshot
+  // brings in the same cycle
+  assign lof_seen_next = lof_seen_set || lof_held || (lof_seen && !(write_sticky && write_data[2]));
+
   // ==========================================================================
   // Registers
   // ==========================================================================
@@ -121,6 +129,7 @@
       lof_time     <= LOF_TIME_RESET;
       los_words    <= LOS_WORDS_RESET;
       wr_in_reset  <= 1'b0;
+      lof_seen     <= 1'b0;
     end else begin
       descr_bypass <= descr_bypass_next;
       b1_block     <= b1_block_next;
@@ -128,6 +137,7 @@
       lof_time     <= lof_time_next;
       los_words    <= los_words_next;
       wr_in_reset  <= wr_in_reset_next;
+      lof_seen     <= lof_seen_next;
     end
   end
 
@@ -150,7 +160,7 @@
       INDEX_LANE_LOS  : read_data[15:0]  = status_lane_los;
       INDEX_LANE_LOC  : read_data[15:0]  = status_lane_loc;
       INDEX_B1_ERRORS : read_data[23:0]  = status_b1_errors;
-      INDEX_STICKY    : read_data[1:0]   = {core_in_reset, wr_in_reset_next};
+      INDEX_STICKY    : read_data[2:0]   = {lof_seen_next, core_in_reset, wr_in_reset_next};
       default         : read_data        = 32'd0;
     endcase
   end
diff -ruN a/rtl/bfrm_sts_core.sv b/rtl/bfrm_sts_core.sv
--- a/rtl/bfrm_sts_core.sv
+++ b/rtl/bfrm_sts_core.sv
@@ -22,11 +22,13 @@
   output logic [15:0] snap_lane_oof,
   output logic [15:0] snap_lane_los,
   output logic [15:0] snap_lane_loc,
-  output logic [23:0] snap_b1_errors
+  output logic [23:0] snap_b1_errors,
+  output logic        snap_lof_seen
 );
 
   logic request_sync;
   logic capture;
+  logic lof_pend;
 
   bfrm_sync2 #(
     .WIDTH (1)
@@ -78,4 +80,26 @@
     end
   end
 
+  // ==========================================================================
+  // LOF held for the next snapshot
+  // ==========================================================================
+
+  // A LOF of a single cycle falls between two captures, so it is held until
+  // the next capture takes it. A LOF still high at a capture sets it again.
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      lof_pend <= 1'b0;
+    end else begin
+      lof_pend <= sts_lof || (lof_pend && !capture);
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      snap_lof_seen <= 1'b0;
+    end else if (capture) begin
+      snap_lof_seen <= lof_pend;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/bfrm_sts_hclk.sv b/rtl/bfrm_sts_hclk.sv
--- a/rtl/bfrm_sts_hclk.sv
+++ b/rtl/bfrm_sts_hclk.sv
@@ -15,6 +15,7 @@
   input  logic [15:0] snap_lane_los,
   input  logic [15:0] snap_lane_loc,
   input  logic [23:0] snap_b1_errors,
+  input  logic        snap_lof_seen,
   output logic        request,
   output logic        status_line_oof,
   output logic        status_lof,
@@ -23,7 +24,9 @@
   output logic [15:0] status_lane_oof,
   output logic [15:0] status_lane_los,
   output logic [15:0] status_lane_loc,
-  output logic [23:0] status_b1_errors
+  output logic [23:0] status_b1_errors,
+  output logic        lof_held,
+  output logic        lof_seen_set
 );
 
   logic        acknowledge_sync;
@@ -106,6 +109,10 @@
     end
   end
 
+  // LOF seen by the core since the last snapshot, and LOF in the copy
+  assign lof_seen_set = !restart && copy && snap_lof_seen;
+  assign lof_held     = copy_lof;
+
   // Reads show the reset values from the cycle CORE_IN_RESET is set
   assign status_line_oof   = core_in_reset ? 1'b1 : copy_line_oof;
   assign status_lof        = !core_in_reset && copy_lof;
