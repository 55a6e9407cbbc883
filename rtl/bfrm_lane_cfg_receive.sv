// ============================================================================
// bfrm_lane_cfg_receive.sv : lane configuration handshake, lane side
// ============================================================================

module bfrm_lane_cfg_receive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [10:0] row_len,
  input  logic [15:0] los_words,
  output logic        acknowledge,
  output logic [14:0] frame_last,
  output logic        frame_change,
  output logic [15:0] los_limit
);

  logic        request_sync;
  logic        capture;
  logic [10:0] row_len_q;
  logic [15:0] los_words_q;
  logic [10:0] row_len_floor;
  logic [14:0] frame_last_next;

  bfrm_sync2 #(
    .WIDTH (1)
  ) u_sync_cfg_req (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync && !acknowledge;

  // Capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      row_len_q   <= 11'd1080;
      los_words_q <= 16'd192;
    end else begin
      acknowledge <= request_sync;
      if (capture) begin
        row_len_q   <= row_len;
        los_words_q <= los_words;
      end
    end
  end

  // Values in effect
  assign row_len_floor   = (row_len_q < 11'd40) ? 11'd40 : row_len_q;
  assign frame_last_next = {4'd0, row_len_floor} * 15'd9 - 15'd1;

  // frame_change marks the cycle in which a new length takes effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_last   <= 15'd9719;
      frame_change <= 1'b0;
      los_limit    <= 16'd192;
    end else begin
      frame_last   <= frame_last_next;
      frame_change <= (frame_last_next != frame_last);
      los_limit    <= (los_words_q == 16'd0) ? 16'd1 : los_words_q;
    end
  end

endmodule
