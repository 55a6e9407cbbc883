// ============================================================================
// bfrm_top.sv : Bathindar-FRM receive deskew and frame aligner
// ============================================================================

// One RTL serves both tops (specification, section 16). The configuration
// define BFRM_TOP_DEEP gives the deep-deskew top, bfrm_top_deep, with its
// own module name, its skew budget and depth, and its identifier; without
// it the module is the released bfrm_top.
`ifdef BFRM_TOP_DEEP
module bfrm_top_deep #(
  // Lane skew that the deskew absorbs, in UI, and the deskew SRAM's depth
  parameter int SKEW_UI = 2560,
  parameter int DEPTH   = 128
) (
`else
module bfrm_top #(
  // Lane skew that the deskew absorbs, in UI, and the deskew SRAM's depth
  parameter int SKEW_UI = 1280,
  parameter int DEPTH   = 64
) (
`endif
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk_0,
  input  logic        lane_clk_1,
  input  logic        lane_clk_2,
  input  logic        lane_clk_3,
  input  logic        lane_clk_4,
  input  logic        lane_clk_5,
  input  logic        lane_clk_6,
  input  logic        lane_clk_7,
  input  logic        lane_clk_8,
  input  logic        lane_clk_9,
  input  logic        lane_clk_10,
  input  logic        lane_clk_11,
  input  logic        lane_clk_12,
  input  logic        lane_clk_13,
  input  logic        lane_clk_14,
  input  logic        lane_clk_15,
  input  logic        lane_rst_n_0,
  input  logic        lane_rst_n_1,
  input  logic        lane_rst_n_2,
  input  logic        lane_rst_n_3,
  input  logic        lane_rst_n_4,
  input  logic        lane_rst_n_5,
  input  logic        lane_rst_n_6,
  input  logic        lane_rst_n_7,
  input  logic        lane_rst_n_8,
  input  logic        lane_rst_n_9,
  input  logic        lane_rst_n_10,
  input  logic        lane_rst_n_11,
  input  logic        lane_rst_n_12,
  input  logic        lane_rst_n_13,
  input  logic        lane_rst_n_14,
  input  logic        lane_rst_n_15,
  input  logic [31:0] lane_rxd_0,
  input  logic [31:0] lane_rxd_1,
  input  logic [31:0] lane_rxd_2,
  input  logic [31:0] lane_rxd_3,
  input  logic [31:0] lane_rxd_4,
  input  logic [31:0] lane_rxd_5,
  input  logic [31:0] lane_rxd_6,
  input  logic [31:0] lane_rxd_7,
  input  logic [31:0] lane_rxd_8,
  input  logic [31:0] lane_rxd_9,
  input  logic [31:0] lane_rxd_10,
  input  logic [31:0] lane_rxd_11,
  input  logic [31:0] lane_rxd_12,
  input  logic [31:0] lane_rxd_13,
  input  logic [31:0] lane_rxd_14,
  input  logic [31:0] lane_rxd_15,
  output logic [31:0] pp_data,
  output logic        pp_sof,
  output logic        pp_j0,
  output logic        pp_valid,
  output logic [15:0] dfct_los,
  output logic [15:0] dfct_oof,
  output logic [15:0] dfct_loc,
  output logic        dfct_line_oof,
  output logic        dfct_lof,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains 18 and 19 are stitched through the top's own flops by the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  // ===========================================================================
  // Deskew budget
  // ===========================================================================

  // The alarm is raised beyond LIMIT lane words: the skew and 31 UI of word
  // phase in whole 32-bit words, and one more for the synchronizers and
  // slots. The rows in use are the limit, the read margin of 4 and the
  // pipelines' 2, so the SRAM must hold at least LIMIT + 6 rows.
  localparam int LIMIT  = (SKEW_UI + 31 + 31) / 32 + 1;
  localparam int ADDR_W = $clog2(DEPTH);

`ifdef BFRM_TOP_DEEP
  localparam logic [31:0] ID_VALUE = 32'h4246_5244;
`else
  localparam logic [31:0] ID_VALUE = 32'h4246_524D;
`endif

  if (DEPTH < LIMIT + 6) begin : g_depth_below_budget
    $error("deskew SRAM depth %0d holds fewer than the %0d rows of a %0d UI skew budget",
           DEPTH, LIMIT + 6, SKEW_UI);
  end

  logic              core_rst_stage_n;
  logic              core_rst_sync_n;

  logic [15:0][31:0] lw_data;
  logic [15:0]       lw_sof;
  logic [15:0]       lw_valid;
  logic [15:0]       lw_flush;
  logic [15:0]       lane_oof;
  logic [15:0]       lane_los;
  logic [15:0]       lane_loc;
  logic [7:0][10:0]  part_row_len;
  logic [7:0][15:0]  part_los_words;
  logic [7:0]        part_cfg_valid;
  logic [7:0]        part_refill;
  logic [7:0]        core_chain;

  logic              cfg_valid;
  logic [10:0]       cfg_row_len;
  logic [15:0]       cfg_los_words;
  logic [21:0]       cfg_lof_time;
  logic              cfg_descr_bypass;
  logic              cfg_b1_block;
  logic              cmd_b1_clear;

  logic [7:0]        pair_bad;
  logic [7:0]        pair_fault;
  logic [7:0]        pair_placed_any;
  logic [7:0]        pair_placed_all;
  logic [7:0]        pair_row4_written;
  logic [7:0]        pair_refilled;
  logic              arm;
  logic              refill;
  logic [14:0]       frame_last;
  logic [10:0]       row_len;
  logic              reader_start;
  logic              line_ok;
  logic              locked;
  logic              alarm;

  logic [7:0]        ram_wr_en;
  logic [7:0][ADDR_W-1:0] ram_wr_addr;
  logic [7:0][63:0]  ram_wr_data;
  logic [7:0][63:0]  ram_wr_mask;
  logic [7:0]        ram_rd_en;
  logic [7:0][ADDR_W-1:0] ram_rd_addr;
  logic [7:0][63:0]  ram_rd_data;

  logic              rd_issue;
  logic [ADDR_W-1:0] rd_addr;
  logic [3:0]        sel_word;
  logic              word_valid;
  logic [7:0][15:0]  byte_pair;
  logic [31:0]       row_word;
  logic              pos_valid;
  logic              pos_sof;
  logic              pos_j0;
  logic              pos_scr_load;
  logic              pos_scr_on;
  logic              pos_b1;
  logic              pos_eof;
  logic [7:0]        b1_byte;
  logic [23:0]       b1_errors;

  // ===========================================================================
  // Core reset
  // ===========================================================================

  // One register after the synchronizer drives every core register of the
  // top and the partitions, so the whole core domain leaves reset in the
  // same cycle and the lane slots of all partitions agree.
  bfrm_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_stage_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_sync_n <= core_rst_stage_n;
  end

  // ===========================================================================
  // Lane pair partitions
  // ===========================================================================

  // Each partition's lane chains go straight to the ports. Its core chains
  // run through partitions 0 to 3 on chain 16 and 4 to 7 on chain 17.
  bfrm_lane_pair u_lane_pair_0 (
    .lane_clk_0    (lane_clk_0),
    .lane_clk_1    (lane_clk_1),
    .lane_rst_n_0  (lane_rst_n_0),
    .lane_rst_n_1  (lane_rst_n_1),
    .lane_rxd_0    (lane_rxd_0),
    .lane_rxd_1    (lane_rxd_1),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .lw_data_0     (lw_data[0]),
    .lw_sof_0      (lw_sof[0]),
    .lw_valid_0    (lw_valid[0]),
    .lw_flush_0    (lw_flush[0]),
    .lw_data_1     (lw_data[1]),
    .lw_sof_1      (lw_sof[1]),
    .lw_valid_1    (lw_valid[1]),
    .lw_flush_1    (lw_flush[1]),
    .sts_oof       (lane_oof[1:0]),
    .sts_los       (lane_los[1:0]),
    .sts_loc       (lane_loc[1:0]),
    .cfg_row_len   (part_row_len[0]),
    .cfg_los_words (part_los_words[0]),
    .cfg_valid     (part_cfg_valid[0]),
    .cfg_refill    (part_refill[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[16], scan_in[1], scan_in[0]}),
    .scan_out      ({core_chain[0], scan_out[1], scan_out[0]})
  );

  bfrm_lane_pair u_lane_pair_1 (
    .lane_clk_0    (lane_clk_2),
    .lane_clk_1    (lane_clk_3),
    .lane_rst_n_0  (lane_rst_n_2),
    .lane_rst_n_1  (lane_rst_n_3),
    .lane_rxd_0    (lane_rxd_2),
    .lane_rxd_1    (lane_rxd_3),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .lw_data_0     (lw_data[2]),
    .lw_sof_0      (lw_sof[2]),
    .lw_valid_0    (lw_valid[2]),
    .lw_flush_0    (lw_flush[2]),
    .lw_data_1     (lw_data[3]),
    .lw_sof_1      (lw_sof[3]),
    .lw_valid_1    (lw_valid[3]),
    .lw_flush_1    (lw_flush[3]),
    .sts_oof       (lane_oof[3:2]),
    .sts_los       (lane_los[3:2]),
    .sts_loc       (lane_loc[3:2]),
    .cfg_row_len   (part_row_len[1]),
    .cfg_los_words (part_los_words[1]),
    .cfg_valid     (part_cfg_valid[1]),
    .cfg_refill    (part_refill[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ({core_chain[0], scan_in[3], scan_in[2]}),
    .scan_out      ({core_chain[1], scan_out[3], scan_out[2]})
  );

  bfrm_lane_pair u_lane_pair_2 (
    .lane_clk_0    (lane_clk_4),
    .lane_clk_1    (lane_clk_5),
    .lane_rst_n_0  (lane_rst_n_4),
    .lane_rst_n_1  (lane_rst_n_5),
    .lane_rxd_0    (lane_rxd_4),
    .lane_rxd_1    (lane_rxd_5),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .lw_data_0     (lw_data[4]),
    .lw_sof_0      (lw_sof[4]),
    .lw_valid_0    (lw_valid[4]),
    .lw_flush_0    (lw_flush[4]),
    .lw_data_1     (lw_data[5]),
    .lw_sof_1      (lw_sof[5]),
    .lw_valid_1    (lw_valid[5]),
    .lw_flush_1    (lw_flush[5]),
    .sts_oof       (lane_oof[5:4]),
    .sts_los       (lane_los[5:4]),
    .sts_loc       (lane_loc[5:4]),
    .cfg_row_len   (part_row_len[2]),
    .cfg_los_words (part_los_words[2]),
    .cfg_valid     (part_cfg_valid[2]),
    .cfg_refill    (part_refill[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ({core_chain[1], scan_in[5], scan_in[4]}),
    .scan_out      ({core_chain[2], scan_out[5], scan_out[4]})
  );

  bfrm_lane_pair u_lane_pair_3 (
    .lane_clk_0    (lane_clk_6),
    .lane_clk_1    (lane_clk_7),
    .lane_rst_n_0  (lane_rst_n_6),
    .lane_rst_n_1  (lane_rst_n_7),
    .lane_rxd_0    (lane_rxd_6),
    .lane_rxd_1    (lane_rxd_7),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .lw_data_0     (lw_data[6]),
    .lw_sof_0      (lw_sof[6]),
    .lw_valid_0    (lw_valid[6]),
    .lw_flush_0    (lw_flush[6]),
    .lw_data_1     (lw_data[7]),
    .lw_sof_1      (lw_sof[7]),
    .lw_valid_1    (lw_valid[7]),
    .lw_flush_1    (lw_flush[7]),
    .sts_oof       (lane_oof[7:6]),
    .sts_los       (lane_los[7:6]),
    .sts_loc       (lane_loc[7:6]),
    .cfg_row_len   (part_row_len[3]),
    .cfg_los_words (part_los_words[3]),
    .cfg_valid     (part_cfg_valid[3]),
    .cfg_refill    (part_refill[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ({core_chain[2], scan_in[7], scan_in[6]}),
    .scan_out      ({core_chain[3], scan_out[7], scan_out[6]})
  );

  bfrm_lane_pair u_lane_pair_4 (
    .lane_clk_0    (lane_clk_8),
    .lane_clk_1    (lane_clk_9),
    .lane_rst_n_0  (lane_rst_n_8),
    .lane_rst_n_1  (lane_rst_n_9),
    .lane_rxd_0    (lane_rxd_8),
    .lane_rxd_1    (lane_rxd_9),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .lw_data_0     (lw_data[8]),
    .lw_sof_0      (lw_sof[8]),
    .lw_valid_0    (lw_valid[8]),
    .lw_flush_0    (lw_flush[8]),
    .lw_data_1     (lw_data[9]),
    .lw_sof_1      (lw_sof[9]),
    .lw_valid_1    (lw_valid[9]),
    .lw_flush_1    (lw_flush[9]),
    .sts_oof       (lane_oof[9:8]),
    .sts_los       (lane_los[9:8]),
    .sts_loc       (lane_loc[9:8]),
    .cfg_row_len   (part_row_len[4]),
    .cfg_los_words (part_los_words[4]),
    .cfg_valid     (part_cfg_valid[4]),
    .cfg_refill    (part_refill[4]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[17], scan_in[9], scan_in[8]}),
    .scan_out      ({core_chain[4], scan_out[9], scan_out[8]})
  );

  bfrm_lane_pair u_lane_pair_5 (
    .lane_clk_0    (lane_clk_10),
    .lane_clk_1    (lane_clk_11),
    .lane_rst_n_0  (lane_rst_n_10),
    .lane_rst_n_1  (lane_rst_n_11),
    .lane_rxd_0    (lane_rxd_10),
    .lane_rxd_1    (lane_rxd_11),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .lw_data_0     (lw_data[10]),
    .lw_sof_0      (lw_sof[10]),
    .lw_valid_0    (lw_valid[10]),
    .lw_flush_0    (lw_flush[10]),
    .lw_data_1     (lw_data[11]),
    .lw_sof_1      (lw_sof[11]),
    .lw_valid_1    (lw_valid[11]),
    .lw_flush_1    (lw_flush[11]),
    .sts_oof       (lane_oof[11:10]),
    .sts_los       (lane_los[11:10]),
    .sts_loc       (lane_loc[11:10]),
    .cfg_row_len   (part_row_len[5]),
    .cfg_los_words (part_los_words[5]),
    .cfg_valid     (part_cfg_valid[5]),
    .cfg_refill    (part_refill[5]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ({core_chain[4], scan_in[11], scan_in[10]}),
    .scan_out      ({core_chain[5], scan_out[11], scan_out[10]})
  );

  bfrm_lane_pair u_lane_pair_6 (
    .lane_clk_0    (lane_clk_12),
    .lane_clk_1    (lane_clk_13),
    .lane_rst_n_0  (lane_rst_n_12),
    .lane_rst_n_1  (lane_rst_n_13),
    .lane_rxd_0    (lane_rxd_12),
    .lane_rxd_1    (lane_rxd_13),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .lw_data_0     (lw_data[12]),
    .lw_sof_0      (lw_sof[12]),
    .lw_valid_0    (lw_valid[12]),
    .lw_flush_0    (lw_flush[12]),
    .lw_data_1     (lw_data[13]),
    .lw_sof_1      (lw_sof[13]),
    .lw_valid_1    (lw_valid[13]),
    .lw_flush_1    (lw_flush[13]),
    .sts_oof       (lane_oof[13:12]),
    .sts_los       (lane_los[13:12]),
    .sts_loc       (lane_loc[13:12]),
    .cfg_row_len   (part_row_len[6]),
    .cfg_los_words (part_los_words[6]),
    .cfg_valid     (part_cfg_valid[6]),
    .cfg_refill    (part_refill[6]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ({core_chain[5], scan_in[13], scan_in[12]}),
    .scan_out      ({core_chain[6], scan_out[13], scan_out[12]})
  );

  bfrm_lane_pair u_lane_pair_7 (
    .lane_clk_0    (lane_clk_14),
    .lane_clk_1    (lane_clk_15),
    .lane_rst_n_0  (lane_rst_n_14),
    .lane_rst_n_1  (lane_rst_n_15),
    .lane_rxd_0    (lane_rxd_14),
    .lane_rxd_1    (lane_rxd_15),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .lw_data_0     (lw_data[14]),
    .lw_sof_0      (lw_sof[14]),
    .lw_valid_0    (lw_valid[14]),
    .lw_flush_0    (lw_flush[14]),
    .lw_data_1     (lw_data[15]),
    .lw_sof_1      (lw_sof[15]),
    .lw_valid_1    (lw_valid[15]),
    .lw_flush_1    (lw_flush[15]),
    .sts_oof       (lane_oof[15:14]),
    .sts_los       (lane_los[15:14]),
    .sts_loc       (lane_loc[15:14]),
    .cfg_row_len   (part_row_len[7]),
    .cfg_los_words (part_los_words[7]),
    .cfg_valid     (part_cfg_valid[7]),
    .cfg_refill    (part_refill[7]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ({core_chain[6], scan_in[15], scan_in[14]}),
    .scan_out      ({core_chain[7], scan_out[15], scan_out[14]})
  );

  assign scan_out[16] = core_chain[3];
  assign scan_out[17] = core_chain[7];

  assign scan_out[18] = 1'b0;
  assign scan_out[19] = 1'b0;

  // ===========================================================================
  // Deskew writers and SRAMs
  // ===========================================================================

  bfrm_dsk_writer #(
    .ADDR_W (ADDR_W)
  ) u_dsk_writer_0 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .arm               (arm),
    .refill            (refill),
    .frame_last        (frame_last),
    .pair_bad          (pair_bad[0]),
    .pair_fault        (pair_fault[0]),
    .pair_placed_any   (pair_placed_any[0]),
    .pair_placed_all   (pair_placed_all[0]),
    .pair_row4_written (pair_row4_written[0]),
    .pair_refilled     (pair_refilled[0]),
    .row_len           (cfg_row_len),
    .los_words         (cfg_los_words),
    .config_valid      (cfg_valid),
    .lw_data_0         (lw_data[0]),
    .lw_sof_0          (lw_sof[0]),
    .lw_valid_0        (lw_valid[0]),
    .lw_flush_0        (lw_flush[0]),
    .lw_data_1         (lw_data[1]),
    .lw_sof_1          (lw_sof[1]),
    .lw_valid_1        (lw_valid[1]),
    .lw_flush_1        (lw_flush[1]),
    .sts_oof           (lane_oof[1:0]),
    .sts_loc           (lane_loc[1:0]),
    .cfg_row_len       (part_row_len[0]),
    .cfg_los_words     (part_los_words[0]),
    .cfg_valid         (part_cfg_valid[0]),
    .cfg_refill        (part_refill[0]),
    .ram_wr_en         (ram_wr_en[0]),
    .ram_wr_addr       (ram_wr_addr[0]),
    .ram_wr_data       (ram_wr_data[0]),
    .ram_wr_mask       (ram_wr_mask[0])
  );

  bfrm_dsk_ram #(
    .DEPTH (DEPTH)
  ) u_dsk_ram_0 (
    .clk     (core_clk),
    .rd_en   (ram_rd_en[0]),
    .rd_addr (ram_rd_addr[0]),
    .rd_data (ram_rd_data[0]),
    .wr_en   (ram_wr_en[0]),
    .wr_addr (ram_wr_addr[0]),
    .wr_data (ram_wr_data[0]),
    .wr_mask (ram_wr_mask[0])
  );

  bfrm_dsk_writer #(
    .ADDR_W (ADDR_W)
  ) u_dsk_writer_1 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .arm               (arm),
    .refill            (refill),
    .frame_last        (frame_last),
    .pair_bad          (pair_bad[1]),
    .pair_fault        (pair_fault[1]),
    .pair_placed_any   (pair_placed_any[1]),
    .pair_placed_all   (pair_placed_all[1]),
    .pair_row4_written (pair_row4_written[1]),
    .pair_refilled     (pair_refilled[1]),
    .row_len           (cfg_row_len),
    .los_words         (cfg_los_words),
    .config_valid      (cfg_valid),
    .lw_data_0         (lw_data[2]),
    .lw_sof_0          (lw_sof[2]),
    .lw_valid_0        (lw_valid[2]),
    .lw_flush_0        (lw_flush[2]),
    .lw_data_1         (lw_data[3]),
    .lw_sof_1          (lw_sof[3]),
    .lw_valid_1        (lw_valid[3]),
    .lw_flush_1        (lw_flush[3]),
    .sts_oof           (lane_oof[3:2]),
    .sts_loc           (lane_loc[3:2]),
    .cfg_row_len       (part_row_len[1]),
    .cfg_los_words     (part_los_words[1]),
    .cfg_valid         (part_cfg_valid[1]),
    .cfg_refill        (part_refill[1]),
    .ram_wr_en         (ram_wr_en[1]),
    .ram_wr_addr       (ram_wr_addr[1]),
    .ram_wr_data       (ram_wr_data[1]),
    .ram_wr_mask       (ram_wr_mask[1])
  );

  bfrm_dsk_ram #(
    .DEPTH (DEPTH)
  ) u_dsk_ram_1 (
    .clk     (core_clk),
    .rd_en   (ram_rd_en[1]),
    .rd_addr (ram_rd_addr[1]),
    .rd_data (ram_rd_data[1]),
    .wr_en   (ram_wr_en[1]),
    .wr_addr (ram_wr_addr[1]),
    .wr_data (ram_wr_data[1]),
    .wr_mask (ram_wr_mask[1])
  );

  bfrm_dsk_writer #(
    .ADDR_W (ADDR_W)
  ) u_dsk_writer_2 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .arm               (arm),
    .refill            (refill),
    .frame_last        (frame_last),
    .pair_bad          (pair_bad[2]),
    .pair_fault        (pair_fault[2]),
    .pair_placed_any   (pair_placed_any[2]),
    .pair_placed_all   (pair_placed_all[2]),
    .pair_row4_written (pair_row4_written[2]),
    .pair_refilled     (pair_refilled[2]),
    .row_len           (cfg_row_len),
    .los_words         (cfg_los_words),
    .config_valid      (cfg_valid),
    .lw_data_0         (lw_data[4]),
    .lw_sof_0          (lw_sof[4]),
    .lw_valid_0        (lw_valid[4]),
    .lw_flush_0        (lw_flush[4]),
    .lw_data_1         (lw_data[5]),
    .lw_sof_1          (lw_sof[5]),
    .lw_valid_1        (lw_valid[5]),
    .lw_flush_1        (lw_flush[5]),
    .sts_oof           (lane_oof[5:4]),
    .sts_loc           (lane_loc[5:4]),
    .cfg_row_len       (part_row_len[2]),
    .cfg_los_words     (part_los_words[2]),
    .cfg_valid         (part_cfg_valid[2]),
    .cfg_refill        (part_refill[2]),
    .ram_wr_en         (ram_wr_en[2]),
    .ram_wr_addr       (ram_wr_addr[2]),
    .ram_wr_data       (ram_wr_data[2]),
    .ram_wr_mask       (ram_wr_mask[2])
  );

  bfrm_dsk_ram #(
    .DEPTH (DEPTH)
  ) u_dsk_ram_2 (
    .clk     (core_clk),
    .rd_en   (ram_rd_en[2]),
    .rd_addr (ram_rd_addr[2]),
    .rd_data (ram_rd_data[2]),
    .wr_en   (ram_wr_en[2]),
    .wr_addr (ram_wr_addr[2]),
    .wr_data (ram_wr_data[2]),
    .wr_mask (ram_wr_mask[2])
  );

  bfrm_dsk_writer #(
    .ADDR_W (ADDR_W)
  ) u_dsk_writer_3 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .arm               (arm),
    .refill            (refill),
    .frame_last        (frame_last),
    .pair_bad          (pair_bad[3]),
    .pair_fault        (pair_fault[3]),
    .pair_placed_any   (pair_placed_any[3]),
    .pair_placed_all   (pair_placed_all[3]),
    .pair_row4_written (pair_row4_written[3]),
    .pair_refilled     (pair_refilled[3]),
    .row_len           (cfg_row_len),
    .los_words         (cfg_los_words),
    .config_valid      (cfg_valid),
    .lw_data_0         (lw_data[6]),
    .lw_sof_0          (lw_sof[6]),
    .lw_valid_0        (lw_valid[6]),
    .lw_flush_0        (lw_flush[6]),
    .lw_data_1         (lw_data[7]),
    .lw_sof_1          (lw_sof[7]),
    .lw_valid_1        (lw_valid[7]),
    .lw_flush_1        (lw_flush[7]),
    .sts_oof           (lane_oof[7:6]),
    .sts_loc           (lane_loc[7:6]),
    .cfg_row_len       (part_row_len[3]),
    .cfg_los_words     (part_los_words[3]),
    .cfg_valid         (part_cfg_valid[3]),
    .cfg_refill        (part_refill[3]),
    .ram_wr_en         (ram_wr_en[3]),
    .ram_wr_addr       (ram_wr_addr[3]),
    .ram_wr_data       (ram_wr_data[3]),
    .ram_wr_mask       (ram_wr_mask[3])
  );

  bfrm_dsk_ram #(
    .DEPTH (DEPTH)
  ) u_dsk_ram_3 (
    .clk     (core_clk),
    .rd_en   (ram_rd_en[3]),
    .rd_addr (ram_rd_addr[3]),
    .rd_data (ram_rd_data[3]),
    .wr_en   (ram_wr_en[3]),
    .wr_addr (ram_wr_addr[3]),
    .wr_data (ram_wr_data[3]),
    .wr_mask (ram_wr_mask[3])
  );

  bfrm_dsk_writer #(
    .ADDR_W (ADDR_W)
  ) u_dsk_writer_4 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .arm               (arm),
    .refill            (refill),
    .frame_last        (frame_last),
    .pair_bad          (pair_bad[4]),
    .pair_fault        (pair_fault[4]),
    .pair_placed_any   (pair_placed_any[4]),
    .pair_placed_all   (pair_placed_all[4]),
    .pair_row4_written (pair_row4_written[4]),
    .pair_refilled     (pair_refilled[4]),
    .row_len           (cfg_row_len),
    .los_words         (cfg_los_words),
    .config_valid      (cfg_valid),
    .lw_data_0         (lw_data[8]),
    .lw_sof_0          (lw_sof[8]),
    .lw_valid_0        (lw_valid[8]),
    .lw_flush_0        (lw_flush[8]),
    .lw_data_1         (lw_data[9]),
    .lw_sof_1          (lw_sof[9]),
    .lw_valid_1        (lw_valid[9]),
    .lw_flush_1        (lw_flush[9]),
    .sts_oof           (lane_oof[9:8]),
    .sts_loc           (lane_loc[9:8]),
    .cfg_row_len       (part_row_len[4]),
    .cfg_los_words     (part_los_words[4]),
    .cfg_valid         (part_cfg_valid[4]),
    .cfg_refill        (part_refill[4]),
    .ram_wr_en         (ram_wr_en[4]),
    .ram_wr_addr       (ram_wr_addr[4]),
    .ram_wr_data       (ram_wr_data[4]),
    .ram_wr_mask       (ram_wr_mask[4])
  );

  bfrm_dsk_ram #(
    .DEPTH (DEPTH)
  ) u_dsk_ram_4 (
    .clk     (core_clk),
    .rd_en   (ram_rd_en[4]),
    .rd_addr (ram_rd_addr[4]),
    .rd_data (ram_rd_data[4]),
    .wr_en   (ram_wr_en[4]),
    .wr_addr (ram_wr_addr[4]),
    .wr_data (ram_wr_data[4]),
    .wr_mask (ram_wr_mask[4])
  );

  bfrm_dsk_writer #(
    .ADDR_W (ADDR_W)
  ) u_dsk_writer_5 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .arm               (arm),
    .refill            (refill),
    .frame_last        (frame_last),
    .pair_bad          (pair_bad[5]),
    .pair_fault        (pair_fault[5]),
    .pair_placed_any   (pair_placed_any[5]),
    .pair_placed_all   (pair_placed_all[5]),
    .pair_row4_written (pair_row4_written[5]),
    .pair_refilled     (pair_refilled[5]),
    .row_len           (cfg_row_len),
    .los_words         (cfg_los_words),
    .config_valid      (cfg_valid),
    .lw_data_0         (lw_data[10]),
    .lw_sof_0          (lw_sof[10]),
    .lw_valid_0        (lw_valid[10]),
    .lw_flush_0        (lw_flush[10]),
    .lw_data_1         (lw_data[11]),
    .lw_sof_1          (lw_sof[11]),
    .lw_valid_1        (lw_valid[11]),
    .lw_flush_1        (lw_flush[11]),
    .sts_oof           (lane_oof[11:10]),
    .sts_loc           (lane_loc[11:10]),
    .cfg_row_len       (part_row_len[5]),
    .cfg_los_words     (part_los_words[5]),
    .cfg_valid         (part_cfg_valid[5]),
    .cfg_refill        (part_refill[5]),
    .ram_wr_en         (ram_wr_en[5]),
    .ram_wr_addr       (ram_wr_addr[5]),
    .ram_wr_data       (ram_wr_data[5]),
    .ram_wr_mask       (ram_wr_mask[5])
  );

  bfrm_dsk_ram #(
    .DEPTH (DEPTH)
  ) u_dsk_ram_5 (
    .clk     (core_clk),
    .rd_en   (ram_rd_en[5]),
    .rd_addr (ram_rd_addr[5]),
    .rd_data (ram_rd_data[5]),
    .wr_en   (ram_wr_en[5]),
    .wr_addr (ram_wr_addr[5]),
    .wr_data (ram_wr_data[5]),
    .wr_mask (ram_wr_mask[5])
  );

  bfrm_dsk_writer #(
    .ADDR_W (ADDR_W)
  ) u_dsk_writer_6 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .arm               (arm),
    .refill            (refill),
    .frame_last        (frame_last),
    .pair_bad          (pair_bad[6]),
    .pair_fault        (pair_fault[6]),
    .pair_placed_any   (pair_placed_any[6]),
    .pair_placed_all   (pair_placed_all[6]),
    .pair_row4_written (pair_row4_written[6]),
    .pair_refilled     (pair_refilled[6]),
    .row_len           (cfg_row_len),
    .los_words         (cfg_los_words),
    .config_valid      (cfg_valid),
    .lw_data_0         (lw_data[12]),
    .lw_sof_0          (lw_sof[12]),
    .lw_valid_0        (lw_valid[12]),
    .lw_flush_0        (lw_flush[12]),
    .lw_data_1         (lw_data[13]),
    .lw_sof_1          (lw_sof[13]),
    .lw_valid_1        (lw_valid[13]),
    .lw_flush_1        (lw_flush[13]),
    .sts_oof           (lane_oof[13:12]),
    .sts_loc           (lane_loc[13:12]),
    .cfg_row_len       (part_row_len[6]),
    .cfg_los_words     (part_los_words[6]),
    .cfg_valid         (part_cfg_valid[6]),
    .cfg_refill        (part_refill[6]),
    .ram_wr_en         (ram_wr_en[6]),
    .ram_wr_addr       (ram_wr_addr[6]),
    .ram_wr_data       (ram_wr_data[6]),
    .ram_wr_mask       (ram_wr_mask[6])
  );

  bfrm_dsk_ram #(
    .DEPTH (DEPTH)
  ) u_dsk_ram_6 (
    .clk     (core_clk),
    .rd_en   (ram_rd_en[6]),
    .rd_addr (ram_rd_addr[6]),
    .rd_data (ram_rd_data[6]),
    .wr_en   (ram_wr_en[6]),
    .wr_addr (ram_wr_addr[6]),
    .wr_data (ram_wr_data[6]),
    .wr_mask (ram_wr_mask[6])
  );

  bfrm_dsk_writer #(
    .ADDR_W (ADDR_W)
  ) u_dsk_writer_7 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .arm               (arm),
    .refill            (refill),
    .frame_last        (frame_last),
    .pair_bad          (pair_bad[7]),
    .pair_fault        (pair_fault[7]),
    .pair_placed_any   (pair_placed_any[7]),
    .pair_placed_all   (pair_placed_all[7]),
    .pair_row4_written (pair_row4_written[7]),
    .pair_refilled     (pair_refilled[7]),
    .row_len           (cfg_row_len),
    .los_words         (cfg_los_words),
    .config_valid      (cfg_valid),
    .lw_data_0         (lw_data[14]),
    .lw_sof_0          (lw_sof[14]),
    .lw_valid_0        (lw_valid[14]),
    .lw_flush_0        (lw_flush[14]),
    .lw_data_1         (lw_data[15]),
    .lw_sof_1          (lw_sof[15]),
    .lw_valid_1        (lw_valid[15]),
    .lw_flush_1        (lw_flush[15]),
    .sts_oof           (lane_oof[15:14]),
    .sts_loc           (lane_loc[15:14]),
    .cfg_row_len       (part_row_len[7]),
    .cfg_los_words     (part_los_words[7]),
    .cfg_valid         (part_cfg_valid[7]),
    .cfg_refill        (part_refill[7]),
    .ram_wr_en         (ram_wr_en[7]),
    .ram_wr_addr       (ram_wr_addr[7]),
    .ram_wr_data       (ram_wr_data[7]),
    .ram_wr_mask       (ram_wr_mask[7])
  );

  bfrm_dsk_ram #(
    .DEPTH (DEPTH)
  ) u_dsk_ram_7 (
    .clk     (core_clk),
    .rd_en   (ram_rd_en[7]),
    .rd_addr (ram_rd_addr[7]),
    .rd_data (ram_rd_data[7]),
    .wr_en   (ram_wr_en[7]),
    .wr_addr (ram_wr_addr[7]),
    .wr_data (ram_wr_data[7]),
    .wr_mask (ram_wr_mask[7])
  );

  // ===========================================================================
  // Deskew control and reader
  // ===========================================================================

  bfrm_dsk_ctrl #(
    .LIMIT (LIMIT)
  ) u_dsk_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .cfg_row_len       (cfg_row_len),
    .pair_bad          (pair_bad),
    .pair_fault        (pair_fault),
    .pair_placed_any   (pair_placed_any),
    .pair_placed_all   (pair_placed_all),
    .pair_row4_written (pair_row4_written),
    .pair_refilled     (pair_refilled),
    .arm               (arm),
    .refill            (refill),
    .frame_last        (frame_last),
    .row_len           (row_len),
    .reader_start      (reader_start),
    .line_ok           (line_ok),
    .locked            (locked),
    .alarm             (alarm)
  );

  bfrm_dsk_reader #(
    .ADDR_W (ADDR_W)
  ) u_dsk_reader (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .start      (reader_start),
    .line_ok    (line_ok),
    .rd_issue   (rd_issue),
    .rd_addr    (rd_addr),
    .sel_word   (sel_word),
    .word_valid (word_valid)
  );

  // ===========================================================================
  // Column register and serializer
  // ===========================================================================

  bfrm_col_slice #(
    .GROUP  (0),
    .ADDR_W (ADDR_W)
  ) u_col_slice_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .rd_issue    (rd_issue),
    .rd_addr     (rd_addr),
    .sel_word    (sel_word),
    .ram_rd_en   (ram_rd_en[0]),
    .ram_rd_addr (ram_rd_addr[0]),
    .ram_rd_data (ram_rd_data[0]),
    .byte_pair   (byte_pair[0])
  );

  bfrm_col_slice #(
    .GROUP  (0),
    .ADDR_W (ADDR_W)
  ) u_col_slice_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .rd_issue    (rd_issue),
    .rd_addr     (rd_addr),
    .sel_word    (sel_word),
    .ram_rd_en   (ram_rd_en[1]),
    .ram_rd_addr (ram_rd_addr[1]),
    .ram_rd_data (ram_rd_data[1]),
    .byte_pair   (byte_pair[1])
  );

  bfrm_col_slice #(
    .GROUP  (1),
    .ADDR_W (ADDR_W)
  ) u_col_slice_2 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .rd_issue    (rd_issue),
    .rd_addr     (rd_addr),
    .sel_word    (sel_word),
    .ram_rd_en   (ram_rd_en[2]),
    .ram_rd_addr (ram_rd_addr[2]),
    .ram_rd_data (ram_rd_data[2]),
    .byte_pair   (byte_pair[2])
  );

  bfrm_col_slice #(
    .GROUP  (1),
    .ADDR_W (ADDR_W)
  ) u_col_slice_3 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .rd_issue    (rd_issue),
    .rd_addr     (rd_addr),
    .sel_word    (sel_word),
    .ram_rd_en   (ram_rd_en[3]),
    .ram_rd_addr (ram_rd_addr[3]),
    .ram_rd_data (ram_rd_data[3]),
    .byte_pair   (byte_pair[3])
  );

  bfrm_col_slice #(
    .GROUP  (2),
    .ADDR_W (ADDR_W)
  ) u_col_slice_4 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .rd_issue    (rd_issue),
    .rd_addr     (rd_addr),
    .sel_word    (sel_word),
    .ram_rd_en   (ram_rd_en[4]),
    .ram_rd_addr (ram_rd_addr[4]),
    .ram_rd_data (ram_rd_data[4]),
    .byte_pair   (byte_pair[4])
  );

  bfrm_col_slice #(
    .GROUP  (2),
    .ADDR_W (ADDR_W)
  ) u_col_slice_5 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .rd_issue    (rd_issue),
    .rd_addr     (rd_addr),
    .sel_word    (sel_word),
    .ram_rd_en   (ram_rd_en[5]),
    .ram_rd_addr (ram_rd_addr[5]),
    .ram_rd_data (ram_rd_data[5]),
    .byte_pair   (byte_pair[5])
  );

  bfrm_col_slice #(
    .GROUP  (3),
    .ADDR_W (ADDR_W)
  ) u_col_slice_6 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .rd_issue    (rd_issue),
    .rd_addr     (rd_addr),
    .sel_word    (sel_word),
    .ram_rd_en   (ram_rd_en[6]),
    .ram_rd_addr (ram_rd_addr[6]),
    .ram_rd_data (ram_rd_data[6]),
    .byte_pair   (byte_pair[6])
  );

  bfrm_col_slice #(
    .GROUP  (3),
    .ADDR_W (ADDR_W)
  ) u_col_slice_7 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .rd_issue    (rd_issue),
    .rd_addr     (rd_addr),
    .sel_word    (sel_word),
    .ram_rd_en   (ram_rd_en[7]),
    .ram_rd_addr (ram_rd_addr[7]),
    .ram_rd_data (ram_rd_data[7]),
    .byte_pair   (byte_pair[7])
  );

  bfrm_serializer u_serializer (
    .clk       (core_clk),
    .byte_pair (byte_pair),
    .word      (row_word)
  );

  // ===========================================================================
  // Frame position, descrambler and B1
  // ===========================================================================

  bfrm_frame_pos u_frame_pos (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .word_valid   (word_valid),
    .row_len      (row_len),
    .frame_last   (frame_last),
    .pos_valid    (pos_valid),
    .pos_sof      (pos_sof),
    .pos_j0       (pos_j0),
    .pos_scr_load (pos_scr_load),
    .pos_scr_on   (pos_scr_on),
    .pos_b1       (pos_b1),
    .pos_eof      (pos_eof)
  );

  bfrm_descrambler u_descrambler (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .bypass        (cfg_descr_bypass),
    .line_ok       (line_ok),
    .word          (row_word),
    .word_valid    (pos_valid),
    .word_sof      (pos_sof),
    .word_j0       (pos_j0),
    .word_scr_load (pos_scr_load),
    .word_scr_on   (pos_scr_on),
    .pp_data       (pp_data),
    .pp_sof        (pp_sof),
    .pp_j0         (pp_j0),
    .pp_valid      (pp_valid),
    .b1_byte       (b1_byte)
  );

  bfrm_b1 u_b1 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .clear      (cmd_b1_clear),
    .block_mode (cfg_b1_block),
    .word       (row_word),
    .word_valid (pos_valid),
    .word_sof   (pos_sof),
    .word_eof   (pos_eof),
    .word_b1    (pos_b1),
    .b1_byte    (b1_byte),
    .errors     (b1_errors)
  );

  // ===========================================================================
  // Defects
  // ===========================================================================

  bfrm_defect u_defect (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .lane_oof      (lane_oof),
    .lane_los      (lane_los),
    .lane_loc      (lane_loc),
    .locked        (locked),
    .dfct_oof      (dfct_oof),
    .dfct_los      (dfct_los),
    .dfct_loc      (dfct_loc),
    .dfct_line_oof (dfct_line_oof)
  );

  bfrm_lof u_lof (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .line_oof (dfct_line_oof),
    .lof_time (cfg_lof_time),
    .lof      (dfct_lof)
  );

  // ===========================================================================
  // Register file
  // ===========================================================================

  bfrm_host_if #(
    .ID_VALUE (ID_VALUE)
  ) u_host_if (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_mode        (scan_mode),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_htrans       (ahb_htrans),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .cfg_valid        (cfg_valid),
    .cfg_row_len      (cfg_row_len),
    .cfg_los_words    (cfg_los_words),
    .cfg_lof_time     (cfg_lof_time),
    .cfg_descr_bypass (cfg_descr_bypass),
    .cfg_b1_block     (cfg_b1_block),
    .cmd_b1_clear     (cmd_b1_clear),
    .sts_line_oof     (dfct_line_oof),
    .sts_lof          (dfct_lof),
    .sts_dsk_alarm    (alarm),
    .sts_dsk_locked   (locked),
    .sts_lane_oof     (dfct_oof),
    .sts_lane_los     (dfct_los),
    .sts_lane_loc     (dfct_loc),
    .sts_b1_errors    (b1_errors)
  );

endmodule
