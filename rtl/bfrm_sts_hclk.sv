// ============================================================================
// bfrm_sts_hclk.sv : status snapshot handshake, hclk side
// ============================================================================

module bfrm_sts_hclk (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        acknowledge,
  input  logic        snap_line_oof,
  input  logic        snap_lof,
  input  logic        snap_dsk_alarm,
  input  logic        snap_dsk_locked,
  input  logic [15:0] snap_lane_oof,
  input  logic [15:0] snap_lane_los,
  input  logic [15:0] snap_lane_loc,
  input  logic [23:0] snap_b1_errors,
  input  logic        snap_lof_seen,
  output logic        request,
  output logic        status_line_oof,
  output logic        status_lof,
  output logic        status_dsk_alarm,
  output logic        status_dsk_locked,
  output logic [15:0] status_lane_oof,
  output logic [15:0] status_lane_los,
  output logic [15:0] status_lane_loc,
  output logic [23:0] status_b1_errors,
  output logic        lof_held,
  output logic        lof_seen_set
);

  logic        acknowledge_sync;
  logic [2:0]  request_idle;
  logic        restart;
  logic        launch;
  logic        copy;
  logic        copy_line_oof;
  logic        copy_lof;
  logic        copy_dsk_alarm;
  logic        copy_dsk_locked;
  logic [15:0] copy_lane_oof;
  logic [15:0] copy_lane_los;
  logic [15:0] copy_lane_loc;
  logic [23:0] copy_b1_errors;

  bfrm_sync2 #(
    .WIDTH (1)
  ) u_sync_sts_ack (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ==========================================================================
  // Four-phase request
  // ==========================================================================

  // A reset of either side drops the request, and the copy takes the reset
  // values, so no read waits on or shows a core state from before the reset.
  assign restart = !rst_n || core_in_reset;

  // The request stays low for four cycles before it rises again, so that an
  // acknowledge left over from a reset has passed the synchronizer and is
  // never taken for the new round.
  always_ff @(posedge hclk) begin
    if (request) begin
      request_idle <= 3'b000;
    end else begin
      request_idle <= {request_idle[1:0], 1'b1};
    end
  end

  assign launch = request_idle[2] && !request && !acknowledge_sync;
  assign copy   = request && acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (restart) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (copy) begin
      request <= 1'b0;
    end
  end

  // ==========================================================================
  // Status copy
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (restart) begin
      copy_line_oof   <= 1'b1;
      copy_lof        <= 1'b0;
      copy_dsk_alarm  <= 1'b0;
      copy_dsk_locked <= 1'b0;
      copy_lane_oof   <= 16'hFFFF;
      copy_lane_los   <= 16'h0000;
      copy_lane_loc   <= 16'h0000;
      copy_b1_errors  <= 24'd0;
    end else if (copy) begin
      copy_line_oof   <= snap_line_oof;
      copy_lof        <= snap_lof;
      copy_dsk_alarm  <= snap_dsk_alarm;
      copy_dsk_locked <= snap_dsk_locked;
      copy_lane_oof   <= snap_lane_oof;
      copy_lane_los   <= snap_lane_los;
      copy_lane_loc   <= snap_lane_loc;
      copy_b1_errors  <= snap_b1_errors;
    end
  end

  // LOF seen by the core since the last snapshot, and LOF in the copy
  // (specification, section 15.4.1)
  assign lof_seen_set = !restart && copy && snap_lof_seen;
  assign lof_held     = copy_lof;

  // Reads show the reset values from the cycle CORE_IN_RESET is set
  assign status_line_oof   = core_in_reset ? 1'b1 : copy_line_oof;
  assign status_lof        = !core_in_reset && copy_lof;
  assign status_dsk_alarm  = !core_in_reset && copy_dsk_alarm;
  assign status_dsk_locked = !core_in_reset && copy_dsk_locked;
  assign status_lane_oof   = core_in_reset ? 16'hFFFF : copy_lane_oof;
  assign status_lane_los   = core_in_reset ? 16'h0000 : copy_lane_los;
  assign status_lane_loc   = core_in_reset ? 16'h0000 : copy_lane_loc;
  assign status_b1_errors  = core_in_reset ? 24'd0 : copy_b1_errors;

endmodule
