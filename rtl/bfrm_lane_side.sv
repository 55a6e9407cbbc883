// ============================================================================
// bfrm_lane_side.sv : lane clock domain of one lane
// ============================================================================

module bfrm_lane_side #(
  parameter int EB_DEPTH = 16
) (
  input  logic                       lane_clk,
  input  logic                       lane_rst_n,
  input  logic [31:0]                lane_rxd,
  input  logic                       core_reset_n,
  input  logic                       restart_n,
  input  logic                       scan_mode,
  input  logic [$clog2(EB_DEPTH):0]  read_gray,
  input  logic                       cfg_request,
  input  logic [10:0]                cfg_row_len,
  input  logic [15:0]                cfg_los_words,
  output logic [$clog2(EB_DEPTH):0]  write_gray,
  output logic [EB_DEPTH-1:0][33:0]  entries,
  output logic                       in_frame,
  output logic                       loss_of_signal,
  output logic                       lane_toggle,
  output logic                       cfg_acknowledge
);

  logic        lane_reset_n;
  logic        core_reset_lane_n;
  logic        restart_lane_n;
  logic        framer_reset_n;
  logic        write_reset_n;
  logic        load_shift;
  logic        found;
  logic        found_offset_high;
  logic        expected_hit;
  logic        zero_word;
  logic [31:0] aligned_word;
  logic        start_of_frame;
  logic [14:0] frame_last;
  logic        frame_change;
  logic [15:0] los_limit;

  // Reset synchronizers
  bfrm_rst_sync u_sync_lane_reset (
    .clk       (lane_clk),
    .rst_in_n  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane_reset_n)
  );

  bfrm_rst_sync u_sync_core_reset (
    .clk       (lane_clk),
    .rst_in_n  (core_reset_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_lane_n)
  );

  bfrm_rst_sync u_sync_restart (
    .clk       (lane_clk),
    .rst_in_n  (restart_n),
    .scan_mode (scan_mode),
    .rst_out_n (restart_lane_n)
  );

  // Writes stop on the synchronizer outputs themselves, so that no word
  // enters the buffer after a reset port falls.
  assign framer_reset_n = lane_reset_n && restart_lane_n;
  assign write_reset_n  = framer_reset_n && core_reset_lane_n;

  // Clock toggle for loss detection
  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      lane_toggle <= 1'b0;
    end else begin
      lane_toggle <= !lane_toggle;
    end
  end

  // Configuration
  bfrm_lane_cfg_receive u_cfg_receive (
    .clk          (lane_clk),
    .rst_n        (lane_reset_n),
    .request      (cfg_request),
    .row_len      (cfg_row_len),
    .los_words    (cfg_los_words),
    .acknowledge  (cfg_acknowledge),
    .frame_last   (frame_last),
    .frame_change (frame_change),
    .los_limit    (los_limit)
  );

  // Aligner and framer
  bfrm_bit_align u_aligner (
    .clk               (lane_clk),
    .rst_n             (framer_reset_n),
    .lane_rxd          (lane_rxd),
    .load_shift        (load_shift),
    .found             (found),
    .found_offset_high (found_offset_high),
    .expected_hit      (expected_hit),
    .zero_word         (zero_word),
    .aligned_word      (aligned_word)
  );

  bfrm_lane_framer u_framer (
    .clk               (lane_clk),
    .rst_n             (framer_reset_n),
    .los_rst_n         (lane_reset_n),
    .frame_last        (frame_last),
    .frame_change      (frame_change),
    .los_limit         (los_limit),
    .found             (found),
    .found_offset_high (found_offset_high),
    .expected_hit      (expected_hit),
    .zero_word         (zero_word),
    .load_shift        (load_shift),
    .start_of_frame    (start_of_frame),
    .in_frame          (in_frame),
    .loss_of_signal    (loss_of_signal)
  );

  // Elastic buffer write side
  bfrm_eb_write #(
    .EB_DEPTH (EB_DEPTH)
  ) u_eb_write (
    .clk            (lane_clk),
    .write_reset_n  (write_reset_n),
    .word           (aligned_word),
    .start_of_frame (start_of_frame),
    .in_frame       (in_frame),
    .read_gray      (read_gray),
    .write_gray     (write_gray),
    .entries        (entries)
  );

endmodule
