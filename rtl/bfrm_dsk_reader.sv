// ============================================================================
// bfrm_dsk_reader.sv : deskew row reader and serializer phase
// ============================================================================

module bfrm_dsk_reader #(
  // Width of the deskew SRAM's row address
  parameter int ADDR_W = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       line_ok,
  output logic       rd_issue,
  output logic [ADDR_W-1:0] rd_addr,
  output logic [3:0] sel_word,
  output logic       word_valid
);

  logic       running;
  logic [3:0] phase;
  logic [2:0] valid_delay;

  // ---------------------------------------------------------------------------
  // Row reads
  // ---------------------------------------------------------------------------

  // One row of all eight SRAMs every 16 cycles, from row 0 of the frame that
  // the writers started on
  always_ff @(posedge clk) begin
    if (!rst_n || !line_ok) begin
      running  <= 1'b0;
      phase    <= 4'd0;
      rd_issue <= 1'b0;
      rd_addr  <= '0;
    end else if (start && !running) begin
      running  <= 1'b1;
      phase    <= 4'd0;
      rd_issue <= 1'b1;
      rd_addr  <= '0;
    end else if (running) begin
      phase    <= phase + 4'd1;
      rd_issue <= (phase == 4'd15);
      rd_addr  <= rd_addr + ADDR_W'(rd_issue);
    end
  end

  // ---------------------------------------------------------------------------
  // Serializer phase
  // ---------------------------------------------------------------------------

  // The slices register the word number in the cycle after this one and
  // select with it in the cycle after that, when the read row sits in the
  // column register, so the number runs two cycles behind the phase.
  always_ff @(posedge clk) begin
    sel_word <= phase - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !line_ok) begin
      valid_delay <= 3'd0;
      word_valid  <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[1:0], running};
      word_valid  <= valid_delay[2];
    end
  end

endmodule
