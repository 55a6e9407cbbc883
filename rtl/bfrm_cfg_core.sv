// ============================================================================
// bfrm_cfg_core.sv : configuration handshake, core side
// ============================================================================

module bfrm_cfg_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        hold_descr_bypass,
  input  logic        hold_b1_block,
  input  logic [10:0] hold_row_len,
  input  logic [21:0] hold_lof_time,
  input  logic [15:0] hold_los_words,
  input  logic        hold_clear_sequence,
  input  logic        hold_restart,
  output logic        acknowledge,
  output logic        cfg_valid,
  output logic [10:0] cfg_row_len,
  output logic [15:0] cfg_los_words,
  output logic [21:0] cfg_lof_time,
  output logic        cfg_descr_bypass,
  output logic        cfg_b1_block,
  output logic        cmd_b1_clear
);

  localparam logic [10:0] ROW_LEN_RESET   = 11'd1080;
  localparam logic [21:0] LOF_TIME_RESET  = 22'd3732480;
  localparam logic [15:0] LOS_WORDS_RESET = 16'd192;

  logic request_sync;
  logic capture;
  logic clear_sequence;

  bfrm_sync2 #(
    .WIDTH (1)
  ) u_sync_cfg_req (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // ==========================================================================
  // Four-phase acknowledge
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // The holding register is stable while the synchronized request is high
  assign capture = request_sync && !acknowledge;

  // ==========================================================================
  // Configuration in effect
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid        <= 1'b0;
      cfg_row_len      <= ROW_LEN_RESET;
      cfg_los_words    <= LOS_WORDS_RESET;
      cfg_lof_time     <= LOF_TIME_RESET;
      cfg_descr_bypass <= 1'b0;
      cfg_b1_block     <= 1'b0;
      clear_sequence   <= 1'b0;
    end else if (capture) begin
      cfg_valid        <= 1'b1;
      cfg_row_len      <= hold_row_len;
      cfg_los_words    <= hold_los_words;
      cfg_lof_time     <= hold_lof_time;
      cfg_descr_bypass <= hold_descr_bypass;
      cfg_b1_block     <= hold_b1_block;
      clear_sequence   <= hold_clear_sequence;
    end
  end

  // B1 clear pulse
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_b1_clear <= 1'b0;
    end else begin
      cmd_b1_clear <= capture && cfg_valid && !hold_restart && hold_clear_sequence != clear_sequence;
    end
  end

endmodule
