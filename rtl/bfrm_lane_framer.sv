// ============================================================================
// bfrm_lane_framer.sv : lane frame counter, in-frame and LOS
// ============================================================================

module bfrm_lane_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        los_rst_n,
  input  logic [14:0] frame_last,
  input  logic        frame_change,
  input  logic [15:0] los_limit,
  input  logic        found,
  input  logic        found_offset_high,
  input  logic        expected_hit,
  input  logic        zero_word,
  output logic        load_shift,
  output logic        start_of_frame,
  output logic        in_frame,
  output logic        loss_of_signal
);

  logic [14:0] word_count_q;
  logic        confirm_q;
  logic        late_pattern_q;
  logic [1:0]  error_count_q;
  logic        check_place;
  logic        hunting;
  logic        good_pattern;
  logic [15:0] zero_run_q;
  logic        zero_run_reached;
  logic        good_seen_q;

  // Frame position
  assign hunting      = !in_frame && !confirm_q;
  assign load_shift   = hunting && found;
  assign check_place  = (word_count_q == (late_pattern_q ? 15'd11 : 15'd12));
  assign good_pattern = load_shift || (!hunting && check_place && expected_hit);

  // The word aligned in the cycle of a find is word 11 for an offset of 16
  // or more and word 12 below that, so the count starts one word later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count_q   <= 15'd0;
      late_pattern_q <= 1'b0;
    end else if (load_shift) begin
      word_count_q   <= found_offset_high ? 15'd12 : 15'd13;
      late_pattern_q <= found_offset_high;
    end else if (word_count_q >= frame_last) begin
      word_count_q   <= 15'd0;
    end else begin
      word_count_q   <= word_count_q + 15'd1;
    end
  end

  // Hunt, confirm, in frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirm_q     <= 1'b0;
      in_frame      <= 1'b0;
      error_count_q <= 2'd0;
    end else if (load_shift) begin
      confirm_q     <= 1'b1;
    end else if (in_frame && frame_change) begin
      in_frame      <= 1'b0;
      error_count_q <= 2'd0;
    end else if (confirm_q && check_place) begin
      confirm_q     <= 1'b0;
      in_frame      <= expected_hit;
      error_count_q <= 2'd0;
    end else if (in_frame && check_place) begin
      if (expected_hit) begin
        error_count_q <= 2'd0;
      end else if (error_count_q == 2'd3) begin
        in_frame      <= 1'b0;
      end else begin
        error_count_q <= error_count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_of_frame <= 1'b0;
    end else begin
      start_of_frame <= in_frame && (word_count_q == 15'd0);
    end
  end

  // All-zeros run
  // LOS and its zero run are reset by the lane reset alone, so that they
  // survive the restart after a clock loss. Patterns count only once the
  // framer is out of reset.
  always_ff @(posedge clk) begin
    if (!los_rst_n) begin
      zero_run_q <= 16'd0;
    end else if (!zero_word) begin
      zero_run_q <= 16'd0;
    end else if (zero_run_q != 16'hFFFF) begin
      zero_run_q <= zero_run_q + 16'd1;
    end
  end

  assign zero_run_reached = (zero_run_q >= los_limit);

  // Loss of signal
  always_ff @(posedge clk) begin
    if (!los_rst_n) begin
      loss_of_signal <= 1'b0;
      good_seen_q    <= 1'b0;
    end else if (zero_run_reached) begin
      loss_of_signal <= 1'b1;
      good_seen_q    <= 1'b0;
    end else if (good_pattern && rst_n) begin
      loss_of_signal <= loss_of_signal && !good_seen_q;
      good_seen_q    <= 1'b1;
    end
  end

endmodule
