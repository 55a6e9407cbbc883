// ============================================================================
// bfrm_dsk_writer.sv : deskew writer beside one lane pair
// ============================================================================

module bfrm_dsk_writer #(
  // Width of the deskew SRAM's row address
  parameter int ADDR_W = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Deskew control
  input  logic        arm,
  input  logic        refill,
  input  logic [14:0] frame_last,
  output logic        pair_bad,
  output logic        pair_fault,
  output logic        pair_placed_any,
  output logic        pair_placed_all,
  output logic        pair_row4_written,
  output logic        pair_refilled,

  // Configuration from the register file
  input  logic [10:0] row_len,
  input  logic [15:0] los_words,
  input  logic        config_valid,

  // Lane pair partition
  input  logic [31:0] lw_data_0,
  input  logic        lw_sof_0,
  input  logic        lw_valid_0,
  input  logic        lw_flush_0,
  input  logic [31:0] lw_data_1,
  input  logic        lw_sof_1,
  input  logic        lw_valid_1,
  input  logic        lw_flush_1,
  input  logic [1:0]  sts_oof,
  input  logic [1:0]  sts_loc,
  output logic [10:0] cfg_row_len,
  output logic [15:0] cfg_los_words,
  output logic        cfg_valid,
  output logic        cfg_refill,

  // SRAM write port
  output logic        ram_wr_en,
  output logic [ADDR_W-1:0] ram_wr_addr,
  output logic [63:0] ram_wr_data,
  output logic [63:0] ram_wr_mask
);

  logic       arm_copy;
  logic       refill_copy;
  logic       wr_en_0;
  logic       wr_en_1;
  logic [ADDR_W-1:0] wr_addr_0;
  logic [ADDR_W-1:0] wr_addr_1;
  logic       mark_error_0;
  logic       mark_error_1;
  logic       placed_0;
  logic       placed_1;
  logic       row4_written_0;
  logic       row4_written_1;
  logic       refilled_0;
  logic       refilled_1;
  logic       mask_0;
  logic       mask_1;

  // ---------------------------------------------------------------------------
  // Control and configuration copies
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_copy    <= 1'b0;
      refill_copy <= 1'b0;
      cfg_refill  <= 1'b0;
      cfg_valid   <= 1'b0;
    end else begin
      arm_copy    <= arm;
      refill_copy <= refill;
      cfg_refill  <= refill & ~refill_copy;
      cfg_valid   <= config_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_row_len   <= row_len;
    cfg_los_words <= los_words;
  end

  // ---------------------------------------------------------------------------
  // Lane positions
  // ---------------------------------------------------------------------------

  bfrm_dsk_lane #(
    .ADDR_W (ADDR_W)
  ) u_lane_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .arm          (arm_copy),
    .refill       (refill_copy),
    .frame_last   (frame_last),
    .lw_sof       (lw_sof_0),
    .lw_valid     (lw_valid_0),
    .lw_flush     (lw_flush_0),
    .scan_en      (scan_en),
    .wr_en        (wr_en_0),
    .wr_addr      (wr_addr_0),
    .mark_error   (mark_error_0),
    .placed       (placed_0),
    .row4_written (row4_written_0),
    .refilled     (refilled_0)
  );

  bfrm_dsk_lane #(
    .ADDR_W (ADDR_W)
  ) u_lane_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .arm          (arm_copy),
    .refill       (refill_copy),
    .frame_last   (frame_last),
    .lw_sof       (lw_sof_1),
    .lw_valid     (lw_valid_1),
    .lw_flush     (lw_flush_1),
    .scan_en      (scan_en),
    .wr_en        (wr_en_1),
    .wr_addr      (wr_addr_1),
    .mark_error   (mark_error_1),
    .placed       (placed_1),
    .row4_written (row4_written_1),
    .refilled     (refilled_1)
  );

  // ---------------------------------------------------------------------------
  // SRAM write registers
  // ---------------------------------------------------------------------------

  // The two lanes come in different slots, so one port and a half mask each
  // carry both. The data is loaded every cycle and the mask picks the half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_wr_en <= 1'b0;
      mask_0    <= 1'b0;
      mask_1    <= 1'b0;
    end else begin
      ram_wr_en <= wr_en_0 | wr_en_1;
      mask_0    <= wr_en_0;
      mask_1    <= wr_en_1;
    end
  end

  always_ff @(posedge clk) begin
    ram_wr_addr <= wr_en_1 ? wr_addr_1 : wr_addr_0;
    ram_wr_data <= {lw_data_1, lw_data_0};
  end

  assign ram_wr_mask = {{32{mask_1}}, {32{mask_0}}};

  // ---------------------------------------------------------------------------
  // Status to the deskew control
  // ---------------------------------------------------------------------------

  // Causes are sampled in the same cycle as the defect outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_bad   <= 1'b1;
      pair_fault <= 1'b0;
    end else begin
      pair_bad   <= |{sts_oof, sts_loc};
      pair_fault <= lw_flush_0 | lw_flush_1 | mark_error_0 | mark_error_1;
    end
  end

  assign pair_placed_any   = placed_0 | placed_1;
  assign pair_placed_all   = placed_0 & placed_1;
  assign pair_row4_written = row4_written_0 & row4_written_1;
  assign pair_refilled     = refilled_0 & refilled_1;

endmodule
