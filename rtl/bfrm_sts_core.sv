// ============================================================================
// bfrm_sts_core.sv : status snapshot handshake, core side
// ============================================================================

module bfrm_sts_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        sts_line_oof,
  input  logic        sts_lof,
  input  logic        sts_dsk_alarm,
  input  logic        sts_dsk_locked,
  input  logic [15:0] sts_lane_oof,
  input  logic [15:0] sts_lane_los,
  input  logic [15:0] sts_lane_loc,
  input  logic [23:0] sts_b1_errors,
  output logic        acknowledge,
  output logic        snap_line_oof,
  output logic        snap_lof,
  output logic        snap_dsk_alarm,
  output logic        snap_dsk_locked,
  output logic [15:0] snap_lane_oof,
  output logic [15:0] snap_lane_los,
  output logic [15:0] snap_lane_loc,
  output logic [23:0] snap_b1_errors,
  output logic        snap_lof_seen
);

  logic request_sync;
  logic capture;
  logic lof_pend;

  bfrm_sync2 #(
    .WIDTH (1)
  ) u_sync_sts_req (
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

  assign capture = request_sync && !acknowledge;

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  // Held from the capture until the next request, so hclk copies a stable
  // value once it sees the acknowledge.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snap_line_oof   <= 1'b1;
      snap_lof        <= 1'b0;
      snap_dsk_alarm  <= 1'b0;
      snap_dsk_locked <= 1'b0;
      snap_lane_oof   <= 16'hFFFF;
      snap_lane_los   <= 16'h0000;
      snap_lane_loc   <= 16'h0000;
      snap_b1_errors  <= 24'd0;
    end else if (capture) begin
      snap_line_oof   <= sts_line_oof;
      snap_lof        <= sts_lof;
      snap_dsk_alarm  <= sts_dsk_alarm;
      snap_dsk_locked <= sts_dsk_locked;
      snap_lane_oof   <= sts_lane_oof;
      snap_lane_los   <= sts_lane_los;
      snap_lane_loc   <= sts_lane_loc;
      snap_b1_errors  <= sts_b1_errors;
    end
  end

  // ==========================================================================
  // LOF held for the next snapshot
  // ==========================================================================

  // Latched loss of frame (specification, section 15.4.1). A LOF of a
  // single cycle falls between two captures, so it is held until
  // the next capture takes it. A LOF still high at a capture sets it again.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lof_pend <= 1'b0;
    end else begin
      lof_pend <= sts_lof || (lof_pend && !capture);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snap_lof_seen <= 1'b0;
    end else if (capture) begin
      snap_lof_seen <= lof_pend;
    end
  end

endmodule
