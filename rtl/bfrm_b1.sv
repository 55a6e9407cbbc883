// ============================================================================
// bfrm_b1.sv : B1 parity check and error counter
// ============================================================================

module bfrm_b1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        block_mode,
  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic        word_sof,
  input  logic        word_eof,
  input  logic        word_b1,
  input  logic [7:0]  b1_byte,
  output logic [23:0] errors
);

  logic [7:0]  fold;
  logic        fold_valid;
  logic        fold_sof;
  logic        fold_eof;
  logic        b1_here;
  logic [7:0]  parity;
  logic [7:0]  frame_parity;
  logic        parity_ready;
  logic [7:0]  difference;
  logic        difference_valid;
  logic [3:0]  bit_errors;
  logic        bit_errors_valid;
  logic [3:0]  bit_count;
  logic [12:0] low_sum;
  logic [11:0] high_next;
  logic        high_full;
  logic        sum_valid;

  // ---------------------------------------------------------------------------
  // Frame parity
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    fold <= word[31:24] ^ word[23:16] ^ word[15:8] ^ word[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_sof   <= 1'b0;
      fold_eof   <= 1'b0;
      b1_here    <= 1'b0;
    end else begin
      fold_valid <= word_valid;
      fold_sof   <= word_valid & word_sof;
      fold_eof   <= word_valid & word_eof;
      b1_here    <= word_valid & word_b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid)
      parity <= (fold_sof ? 8'h00 : parity) ^ fold;
    if (fold_valid && fold_eof)
      frame_parity <= parity ^ fold;
  end

  // The first frame of a run has no parity of its own frame before it
  always_ff @(posedge clk) begin
    if (!rst_n || !fold_valid)
      parity_ready <= 1'b0;
    else if (fold_eof)
      parity_ready <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  // b1_byte is the descrambled B1 byte, registered one cycle after the word
  always_comb begin
    bit_count = 4'd0;
    for (int i = 0; i < 8; i++)
      bit_count = bit_count + {3'd0, difference[i]};
  end

  // In block mode a comparison with any differing bit counts once. The mode
  // is taken in the cycle that the comparison's count is formed, so each
  // comparison is counted wholly in one mode.
  always_ff @(posedge clk) begin
    difference <= frame_parity ^ b1_byte;
    bit_errors <= block_mode ? {3'd0, |difference} : bit_count;
    low_sum    <= {1'b0, errors[11:0]} + {9'd0, bit_errors};
    high_next  <= errors[23:12] + 12'd1;
    high_full  <= &errors[23:12];
  end

  // ---------------------------------------------------------------------------
  // Error counter
  // ---------------------------------------------------------------------------

  // The sum is split over two cycles and committed at once. A clear at any
  // stage drops the pending sum, so the clear always wins.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      difference_valid <= 1'b0;
      bit_errors_valid <= 1'b0;
      sum_valid        <= 1'b0;
      errors           <= 24'd0;
    end else begin
      difference_valid <= b1_here & parity_ready;
      bit_errors_valid <= difference_valid;
      sum_valid        <= bit_errors_valid;
      if (sum_valid) begin
        if (!low_sum[12])
          errors[11:0] <= low_sum[11:0];
        else if (high_full)
          errors <= 24'hFFFFFF;
        else
          errors <= {high_next, low_sum[11:0]};
      end
    end
  end

endmodule
