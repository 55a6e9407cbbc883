// ============================================================================
// bfrm_dsk_ctrl.sv : deskew acquisition and lock control
// ============================================================================

module bfrm_dsk_ctrl #(
  // Alarm limit in lane words (specification, section 5.1)
  parameter int LIMIT = 42
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] cfg_row_len,

  // Lane pair writers
  input  logic [7:0]  pair_bad,
  input  logic [7:0]  pair_fault,
  input  logic [7:0]  pair_placed_any,
  input  logic [7:0]  pair_placed_all,
  input  logic [7:0]  pair_row4_written,
  input  logic [7:0]  pair_refilled,
  output logic        arm,
  output logic        refill,
  output logic [14:0] frame_last,
  output logic [10:0] row_len,

  // Reader and line state
  output logic        reader_start,
  output logic        line_ok,
  output logic        locked,
  output logic        alarm
);

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    REFILL = 2'd1,
    ARM    = 2'd2,
    LOCKED = 2'd3
  } state_t;

  // A late lane is judged half a lane word after its last word within the
  // limit, so the slot offset between the two lanes of a pair cannot move
  // the verdict: 16 core cycles a lane word, and 8 more. The count is as
  // wide as that window needs.
  localparam int COUNT_W = $clog2(16 * LIMIT + 8 + 1);
  localparam logic [COUNT_W-1:0] WINDOW_END = COUNT_W'(16 * LIMIT + 8);

  state_t      state;
  state_t      state_next;
  logic        any_bad;
  logic        any_fault;
  logic        any_placed;
  logic        all_placed;
  logic        all_row4_written;
  logic        all_refilled;
  logic [COUNT_W-1:0] count;
  logic        settled;
  logic        window_end;
  logic        reader_started;
  logic        row_len_change;
  logic        missed_once;
  logic [10:0] row_len_less_one;

  // ---------------------------------------------------------------------------
  // Frame length
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    row_len          <= cfg_row_len;
    row_len_less_one <= cfg_row_len - 11'd1;
    frame_last       <= {1'b0, row_len, 3'b000} + {4'b0000, row_len_less_one};
  end

  // ---------------------------------------------------------------------------
  // Lane summary
  // ---------------------------------------------------------------------------

  assign any_bad          = |pair_bad;
  assign any_fault        = |pair_fault;
  assign any_placed       = |pair_placed_any;
  assign all_placed       = &pair_placed_all;
  assign all_row4_written = &pair_row4_written;
  assign all_refilled     = &pair_refilled;

  // A new row length moves every frame mark, so the line is dropped at
  // once rather than at the next mark.
  assign row_len_change   = (cfg_row_len != row_len);

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  // The refill flags of the writers need a few cycles to clear after a new
  // refill starts, so they are read only once the count has settled.
  assign settled    = count[3];
  assign window_end = (count == WINDOW_END);

  always_comb begin
    state_next = state;
    case (state)
      HUNT: begin
        if (!any_bad)
          state_next = REFILL;
      end
      REFILL: begin
        if (any_bad)
          state_next = HUNT;
        else if (settled && all_refilled)
          state_next = ARM;
      end
      ARM: begin
        if (any_bad || any_fault || row_len_change)
          state_next = HUNT;
        else if (all_placed)
          state_next = LOCKED;
        else if (window_end)
          state_next = HUNT;
      end
      default: begin
        if (any_bad || any_fault || row_len_change)
          state_next = HUNT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state)
        count <= '0;
      else if ((state == REFILL && !settled) || (state == ARM && any_placed))
        count <= count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm            <= 1'b0;
      refill         <= 1'b0;
      reader_start   <= 1'b0;
      reader_started <= 1'b0;
      missed_once    <= 1'b0;
      alarm          <= 1'b0;
    end else begin
      arm            <= (state_next == ARM) || (state_next == LOCKED);
      refill         <= (state_next == REFILL);
      reader_start   <= (state == LOCKED) && (state_next == LOCKED) && all_row4_written && !reader_started;
      reader_started <= (state == LOCKED) && (state_next == LOCKED) && (all_row4_written || reader_started);

      // A refill can end while some lanes' marks are passing, and those
      // lanes then mark a frame late. A missed window is therefore tried
      // once more, and only a second miss in a row raises the alarm.
      if (state == ARM && state_next == LOCKED) begin
        missed_once <= 1'b0;
        alarm       <= 1'b0;
      end else if (state == ARM && state_next == HUNT && window_end && !any_bad && !any_fault && !row_len_change) begin
        missed_once <= 1'b1;
        alarm       <= alarm | missed_once;
      end else if (state != HUNT && state_next == HUNT) begin
        missed_once <= 1'b0;
      end
    end
  end

  assign locked  = (state == LOCKED);
  assign line_ok = locked & ~any_bad & ~any_fault & ~row_len_change;

endmodule
