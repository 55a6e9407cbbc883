// ============================================================================
// bfrm_cfg_hclk.sv : configuration handshake, hclk side
// ============================================================================

module bfrm_cfg_hclk (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        descr_bypass,
  input  logic        b1_block,
  input  logic [10:0] row_len,
  input  logic [21:0] lof_time,
  input  logic [15:0] los_words,
  input  logic        b1_clear_write,
  input  logic        acknowledge,
  output logic        request,
  output logic        hold_descr_bypass,
  output logic        hold_b1_block,
  output logic [10:0] hold_row_len,
  output logic [21:0] hold_lof_time,
  output logic [15:0] hold_los_words,
  output logic        hold_clear_sequence,
  output logic        hold_restart
);

  localparam logic [10:0] ROW_LEN_MIN = 11'd40;

  logic       acknowledge_sync;
  logic [2:0] request_idle;
  logic       hold_load;
  logic       launch;
  logic       clear_pending;
  logic       first_round;

  bfrm_sync2 #(
    .WIDTH (1)
  ) u_sync_cfg_ack (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ==========================================================================
  // Four-phase request
  // ==========================================================================

  // The request stays low for four cycles before the holding register may
  // change. By then the core has seen it low, so it never captures a
  // changing value, and an acknowledge left over from a reset of either
  // side has passed the synchronizer. The count runs through reset for the
  // same reason, and the request itself clears it.
  always_ff @(posedge hclk) begin
    if (request) begin
      request_idle <= 3'b000;
    end else begin
      request_idle <= {request_idle[1:0], 1'b1};
    end
  end

  assign hold_load = request_idle[2] && !request && (!acknowledge_sync || !rst_n);
  assign launch    = request_idle[2] && !request && !acknowledge_sync && rst_n;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // ==========================================================================
  // B1 clear requests
  // ==========================================================================

  // Clears written within one round go out as one flip of the sequence bit
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (b1_clear_write) begin
      clear_pending <= 1'b1;
    end else if (launch) begin
      clear_pending <= 1'b0;
    end
  end

  // The first round after reset tells the core not to compare the sequence
  // bit, because it restarts at 0 here.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      first_round <= 1'b1;
    end else if (launch) begin
      first_round <= 1'b0;
    end
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================

  // Loaded in reset too, once the request is idle, which gives it the
  // register reset values without a change under a pending request.
  always_ff @(posedge hclk) begin
    if (hold_load) begin
      hold_descr_bypass   <= descr_bypass;
      hold_b1_block       <= b1_block;
      hold_row_len        <= row_len < ROW_LEN_MIN ? ROW_LEN_MIN : row_len;
      hold_lof_time       <= lof_time;
      hold_los_words      <= los_words == 16'd0 ? 16'd1 : los_words;
      hold_clear_sequence <= rst_n && (hold_clear_sequence ^ clear_pending);
      hold_restart        <= first_round;
    end
  end

endmodule
