diff --git a/rtl/bfrm_b1.sv b/rtl/bfrm_b1.sv
index 09fbf25..50243c1 100644
--- a/rtl/bfrm_b1.sv
+++ b/rtl/bfrm_b1.sv
@@ -6,6 +6,7 @@ module bfrm_b1 (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        clear,
+  input  logic        block_mode,
   input  logic [31:0] word,
   input  logic        word_valid,
   input  logic        word_sof,
@@ -81,9 +82,12 @@ module bfrm_b1 (
       bit_count = bit_count + {3'd0, difference[i]};
   end
 
+  // In block mode a comparison with any differing bit counts once. The mode
+  // is taken in the cycle that the comparison's count is formed, so each
+  // comparison is counted wholly in one mode.
   always_ff @(posedge clk) begin
     difference <= frame_parity ^ b1_byte;
-    bit_errors <= bit_count;
+    bit_errors <= block_mode ? {3'd0, |difference} : bit_count;
     low_sum    <= {1'b0, errors[11:0]} + {9'd0, bit_errors};
     high_next  <= errors[23:12] + 12'd1;
     high_full  <= &errors[23:12];
diff --git a/rtl/bfrm_cfg_core.sv b/rtl/bfrm_cfg_core.sv
index 1fc2785..79cb0b7 100644
--- a/rtl/bfrm_cfg_core.sv
+++ b/rtl/bfrm_cfg_core.sv
@@ -7,6 +7,7 @@ module bfrm_cfg_core (
   input  logic        rst_n,
   input  logic        request,
   input  logic        hold_descr_bypass,
+  input  logic        hold_b1_block,
   input  logic [10:0] hold_row_len,
   input  logic [21:0] hold_lof_time,
   input  logic [15:0] hold_los_words,
@@ -18,6 +19,7 @@ module bfrm_cfg_core (
   output logic [15:0] cfg_los_words,
   output logic [21:0] cfg_lof_time,
   output logic        cfg_descr_bypass,
+  output logic        cfg_b1_block,
   output logic        cmd_b1_clear
 );
 
@@ -63,6 +65,7 @@ module bfrm_cfg_core (
       cfg_los_words    <= LOS_WORDS_RESET;
       cfg_lof_time     <= LOF_TIME_RESET;
       cfg_descr_bypass <= 1'b0;
+      cfg_b1_block     <= 1'b0;
       clear_sequence   <= 1'b0;
     end else if (capture) begin
       cfg_valid        <= 1'b1;
@@ -70,6 +73,7 @@ module bfrm_cfg_core (
       cfg_los_words    <= hold_los_words;
       cfg_lof_time     <= hold_lof_time;
       cfg_descr_bypass <= hold_descr_bypass;
+      cfg_b1_block     <= hold_b1_block;
       clear_sequence   <= hold_clear_sequence;
     end
   end
diff --git a/rtl/bfrm_cfg_hclk.sv b/rtl/bfrm_cfg_hclk.sv
index e52f815..e8dc209 100644
--- a/rtl/bfrm_cfg_hclk.sv
+++ b/rtl/bfrm_cfg_hclk.sv
@@ -6,6 +6,7 @@ module bfrm_cfg_hclk (
   input  logic        hclk,
   input  logic        rst_n,
   input  logic        descr_bypass,
+  input  logic        b1_block,
   input  logic [10:0] row_len,
   input  logic [21:0] lof_time,
   input  logic [15:0] los_words,
@@ -13,6 +14,7 @@ module bfrm_cfg_hclk (
   input  logic        acknowledge,
   output logic        request,
   output logic        hold_descr_bypass,
+  output logic        hold_b1_block,
   output logic [10:0] hold_row_len,
   output logic [21:0] hold_lof_time,
   output logic [15:0] hold_los_words,
@@ -101,6 +103,7 @@ module bfrm_cfg_hclk (
   always_ff @(posedge hclk) begin
     if (hold_load) begin
       hold_descr_bypass   <= descr_bypass;
+      hold_b1_block       <= b1_block;
       hold_row_len        <= row_len < ROW_LEN_MIN ? ROW_LEN_MIN : row_len;
       hold_lof_time       <= lof_time;
       hold_los_words      <= los_words == 16'd0 ? 16'd1 : los_words;
diff --git a/rtl/bfrm_host_if.sv b/rtl/bfrm_host_if.sv
index d751340..a6309d3 100644
--- a/rtl/bfrm_host_if.sv
+++ b/rtl/bfrm_host_if.sv
@@ -24,6 +24,7 @@ module bfrm_host_if (
   output logic [15:0] cfg_los_words,
   output logic [21:0] cfg_lof_time,
   output logic        cfg_descr_bypass,
+  output logic        cfg_b1_block,
   output logic        cmd_b1_clear,
   input  logic        sts_line_oof,
   input  logic        sts_lof,
@@ -46,6 +47,7 @@ module bfrm_host_if (
   logic [31:0] read_data;
 
   logic        descr_bypass;
+  logic        b1_block;
   logic [10:0] row_len;
   logic [21:0] lof_time;
   logic [15:0] los_words;
@@ -54,6 +56,7 @@ module bfrm_host_if (
   logic        cfg_request;
   logic        cfg_acknowledge;
   logic        hold_descr_bypass;
+  logic        hold_b1_block;
   logic [10:0] hold_row_len;
   logic [21:0] hold_lof_time;
   logic [15:0] hold_los_words;
@@ -152,6 +155,7 @@ module bfrm_host_if (
     .status_lane_loc   (status_lane_loc),
     .status_b1_errors  (status_b1_errors),
     .descr_bypass      (descr_bypass),
+    .b1_block          (b1_block),
     .row_len           (row_len),
     .lof_time          (lof_time),
     .los_words         (los_words),
@@ -166,6 +170,7 @@ module bfrm_host_if (
     .hclk                (hclk),
     .rst_n               (hclk_rst_n),
     .descr_bypass        (descr_bypass),
+    .b1_block            (b1_block),
     .row_len             (row_len),
     .lof_time            (lof_time),
     .los_words           (los_words),
@@ -173,6 +178,7 @@ module bfrm_host_if (
     .acknowledge         (cfg_acknowledge),
     .request             (cfg_request),
     .hold_descr_bypass   (hold_descr_bypass),
+    .hold_b1_block       (hold_b1_block),
     .hold_row_len        (hold_row_len),
     .hold_lof_time       (hold_lof_time),
     .hold_los_words      (hold_los_words),
@@ -185,6 +191,7 @@ module bfrm_host_if (
     .rst_n               (core_rst_sync_n),
     .request             (cfg_request),
     .hold_descr_bypass   (hold_descr_bypass),
+    .hold_b1_block       (hold_b1_block),
     .hold_row_len        (hold_row_len),
     .hold_lof_time       (hold_lof_time),
     .hold_los_words      (hold_los_words),
@@ -196,6 +203,7 @@ module bfrm_host_if (
     .cfg_los_words       (cfg_los_words),
     .cfg_lof_time        (cfg_lof_time),
     .cfg_descr_bypass    (cfg_descr_bypass),
+    .cfg_b1_block        (cfg_b1_block),
     .cmd_b1_clear        (cmd_b1_clear)
   );
 
diff --git a/rtl/bfrm_regfile.sv b/rtl/bfrm_regfile.sv
index 8b1e710..6c9647e 100644
--- a/rtl/bfrm_regfile.sv
+++ b/rtl/bfrm_regfile.sv
@@ -23,6 +23,7 @@ module bfrm_regfile (
   input  logic [15:0] status_lane_loc,
   input  logic [23:0] status_b1_errors,
   output logic        descr_bypass,
+  output logic        b1_block,
   output logic [10:0] row_len,
   output logic [21:0] lof_time,
   output logic [15:0] los_words,
@@ -55,6 +56,7 @@ module bfrm_regfile (
   logic        write_taken;
   logic        write_sticky;
   logic        descr_bypass_next;
+  logic        b1_block_next;
   logic [10:0] row_len_next;
   logic [21:0] lof_time_next;
   logic [15:0] los_words_next;
@@ -78,12 +80,16 @@ module bfrm_regfile (
 
   always_comb begin
     descr_bypass_next = descr_bypass;
+    b1_block_next     = b1_block;
     row_len_next      = row_len;
     lof_time_next     = lof_time;
     los_words_next    = los_words;
     if (write_taken) begin
       case (write_index)
-        INDEX_CTRL      : descr_bypass_next = write_data[0];
+        INDEX_CTRL      : begin
+          descr_bypass_next = write_data[0];
+          b1_block_next     = write_data[1];
+        end
         INDEX_ROW_LEN   : row_len_next      = write_data[10:0];
         INDEX_LOF_TIME  : lof_time_next     = write_data[21:0];
         INDEX_LOS_WORDS : los_words_next    = write_data[15:0];
@@ -110,12 +116,14 @@ module bfrm_regfile (
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       descr_bypass <= 1'b0;
+      b1_block     <= 1'b0;
       row_len      <= ROW_LEN_RESET;
       lof_time     <= LOF_TIME_RESET;
       los_words    <= LOS_WORDS_RESET;
       wr_in_reset  <= 1'b0;
     end else begin
       descr_bypass <= descr_bypass_next;
+      b1_block     <= b1_block_next;
       row_len      <= row_len_next;
       lof_time     <= lof_time_next;
       los_words    <= los_words_next;
@@ -133,7 +141,7 @@ module bfrm_regfile (
     read_data = 32'd0;
     case (read_index)
       INDEX_ID        : read_data        = ID_VALUE;
-      INDEX_CTRL      : read_data[0]     = descr_bypass_next;
+      INDEX_CTRL      : read_data[1:0]   = {b1_block_next, descr_bypass_next};
       INDEX_ROW_LEN   : read_data[10:0]  = row_len_next;
       INDEX_LOF_TIME  : read_data[21:0]  = lof_time_next;
       INDEX_LOS_WORDS : read_data[15:0]  = los_words_next;
diff --git a/rtl/bfrm_top.sv b/rtl/bfrm_top.sv
index 414ecc2..8b12f73 100644
--- a/rtl/bfrm_top.sv
+++ b/rtl/bfrm_top.sv
@@ -104,6 +104,7 @@ module bfrm_top (
   logic [15:0]       cfg_los_words;
   logic [21:0]       cfg_lof_time;
   logic              cfg_descr_bypass;
+  logic              cfg_b1_block;
   logic              cmd_b1_clear;
 
   logic [7:0]        pair_bad;
@@ -993,6 +994,7 @@ module bfrm_top (
     .clk        (core_clk),
     .rst_n      (core_rst_sync_n),
     .clear      (cmd_b1_clear),
+    .block_mode (cfg_b1_block),
     .word       (row_word),
     .word_valid (pos_valid),
     .word_sof   (pos_sof),
@@ -1053,6 +1055,7 @@ module bfrm_top (
     .cfg_los_words    (cfg_los_words),
     .cfg_lof_time     (cfg_lof_time),
     .cfg_descr_bypass (cfg_descr_bypass),
+    .cfg_b1_block     (cfg_b1_block),
     .cmd_b1_clear     (cmd_b1_clear),
     .sts_line_oof     (dfct_line_oof),
     .sts_lof          (dfct_lof),
