// ============================================================================
// bfrm_dsk_lane.sv : deskew write position of one lane
// ============================================================================

module bfrm_dsk_lane #(
  // Width of the deskew SRAM's row address
  parameter int ADDR_W = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic        refill,
  input  logic [14:0] frame_last,
  input  logic        lw_sof,
  input  logic        lw_valid,
  input  logic        lw_flush,
  input  logic        scan_en,
  output logic        wr_en,
  output logic [ADDR_W-1:0] wr_addr,
  output logic        mark_error,
  output logic        placed,
  output logic        row4_written,
  output logic        refilled
);

  logic        place;
  logic [ADDR_W-1:0] row;
  logic [14:0] position;
  logic [4:0]  position_low;
  logic [9:0]  position_high;
  logic        position_carry;
  logic        position_last;
  logic        position_zero;
  logic        flushed;
  logic        position_enable;
  logic        position_clk;

  // ---------------------------------------------------------------------------
  // Placement and write address
  // ---------------------------------------------------------------------------

  // The address starts at row 0 on the lane's own mark and then runs freely
  // modulo the SRAM's depth, because a lane frame is no multiple of it.
  assign place   = arm & ~placed & lw_valid & lw_sof;
  assign wr_en   = (placed & lw_valid) | place;
  assign wr_addr = row;

  // The position moves once a lane word, about one core cycle in sixteen,
  // so its registers take a gated clock. The enable covers every cycle in
  // which either block below loads, the resets included.
  assign position_enable = wr_en | position_carry | !rst_n | !arm;

  bfrm_clk_gate u_clk_gate (
    .clk     (clk),
    .enable  (position_enable),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n || !arm) begin
      placed       <= 1'b0;
      row          <= '0;
      row4_written <= 1'b0;
    end else if (wr_en) begin
      placed       <= 1'b1;
      row          <= row + 1'b1;
      row4_written <= row4_written | (placed & (row == ADDR_W'(4)));
    end
  end

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------

  // The upper bits take their carry in the cycle after the word. Words come
  // 16 cycles apart, so this keeps the counter short at no cost.
  always_ff @(posedge position_clk) begin
    if (!rst_n || !arm) begin
      position_low   <= 5'd0;
      position_high  <= 10'd0;
      position_carry <= 1'b0;
    end else if (wr_en) begin
      if (position_last) begin
        position_low   <= 5'd0;
        position_high  <= 10'd0;
        position_carry <= 1'b0;
      end else begin
        position_low   <= position_low + 5'd1;
        position_carry <= &position_low;
      end
    end else if (position_carry) begin
      position_high  <= position_high + 10'd1;
      position_carry <= 1'b0;
    end
  end

  assign position = {position_high, position_low};

  // Flags two cycles behind the position serve for the same reason
  always_ff @(posedge clk) begin
    position_last <= (position == frame_last);
    position_zero <= (position == 15'd0);
  end

  assign mark_error = placed & lw_valid & (lw_sof ^ position_zero);

  // ---------------------------------------------------------------------------
  // Refill tracking
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !refill) begin
      flushed  <= 1'b0;
      refilled <= 1'b0;
    end else begin
      flushed  <= flushed | lw_flush;
      refilled <= ~lw_flush & (refilled | (flushed & lw_valid));
    end
  end

endmodule
