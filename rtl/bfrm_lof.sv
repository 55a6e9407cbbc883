// ============================================================================
// bfrm_lof.sv : loss of frame integration
// ============================================================================

module bfrm_lof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_oof,
  input  logic [21:0] lof_time,
  output logic        lof
);

  logic        differ;
  logic        differ_last;
  logic [21:0] count;
  logic        count_hit;
  logic        time_short;
  logic        toggle;

  // ---------------------------------------------------------------------------
  // Run length of line OOF against LOF
  // ---------------------------------------------------------------------------

  // The count starts at 2 and its compare is registered, so that LOF changes
  // exactly lof_time cycles after line OOF. The last two cycles of the run
  // are checked directly. Times of 0 and 1 both act as 1. A time written
  // below the run already counted is met at once, and a toggle starts the
  // next run afresh, since a run at or past the time never wraps the count.
  assign differ = line_oof ^ lof;
  assign toggle = time_short ? differ : (count_hit & differ_last & differ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 22'd2;
      count_hit   <= 1'b0;
      differ_last <= 1'b0;
      time_short  <= 1'b0;
      lof         <= 1'b0;
    end else begin
      count       <= (differ && !toggle) ? count + 22'd1 : 22'd2;
      count_hit   <= (count >= lof_time) && !toggle;
      differ_last <= differ;
      time_short  <= (lof_time[21:1] == 21'd0);
      lof         <= lof ^ toggle;
    end
  end

endmodule
