// ============================================================================
// bfrm_regfile.sv : host register file on hclk
// ============================================================================

module bfrm_regfile #(
  // Value of the ID register, which tells the tops apart
  parameter logic [31:0] ID_VALUE = 32'h4246_524D
) (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  // No field reaches above bit 21
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  read_index,
  output logic [31:0] read_data,
  input  logic        status_line_oof,
  input  logic        status_lof,
  input  logic        status_dsk_alarm,
  input  logic        status_dsk_locked,
  input  logic [15:0] status_lane_oof,
  input  logic [15:0] status_lane_los,
  input  logic [15:0] status_lane_loc,
  input  logic [23:0] status_b1_errors,
  input  logic        lof_held,
  input  logic        lof_seen_set,
  output logic        descr_bypass,
  output logic        b1_block,
  output logic [10:0] row_len,
  output logic [21:0] lof_time,
  output logic [15:0] los_words,
  output logic        b1_clear_write
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [3:0] INDEX_ID        = 4'd0;
  localparam logic [3:0] INDEX_CTRL      = 4'd1;
  localparam logic [3:0] INDEX_ROW_LEN   = 4'd2;
  localparam logic [3:0] INDEX_LOF_TIME  = 4'd3;
  localparam logic [3:0] INDEX_LOS_WORDS = 4'd4;
  localparam logic [3:0] INDEX_CMD       = 4'd5;
  localparam logic [3:0] INDEX_STATUS    = 4'd8;
  localparam logic [3:0] INDEX_LANE_OOF  = 4'd9;
  localparam logic [3:0] INDEX_LANE_LOS  = 4'd10;
  localparam logic [3:0] INDEX_LANE_LOC  = 4'd11;
  localparam logic [3:0] INDEX_B1_ERRORS = 4'd12;
  localparam logic [3:0] INDEX_STICKY    = 4'd13;

  localparam logic [10:0] ROW_LEN_RESET   = 11'd1080;
  localparam logic [21:0] LOF_TIME_RESET  = 22'd3732480;
  localparam logic [15:0] LOS_WORDS_RESET = 16'd192;

  logic        write_core;
  logic        write_taken;
  logic        write_sticky;
  logic        descr_bypass_next;
  logic        b1_block_next;
  logic [10:0] row_len_next;
  logic [21:0] lof_time_next;
  logic [15:0] los_words_next;
  logic        wr_in_reset;
  logic        wr_in_reset_next;
  logic        lof_seen;
  logic        lof_seen_next;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  // CTRL to CMD belong to the core domain
  assign write_core   = write_enable && write_index >= INDEX_CTRL && write_index <= INDEX_CMD;
  assign write_taken  = write_core && !core_in_reset;
  assign write_sticky = write_enable && write_index == INDEX_STICKY;

  assign b1_clear_write = write_taken && write_index == INDEX_CMD && write_data[0];

  // ==========================================================================
  // Next values
  // ==========================================================================

  always_comb begin
    descr_bypass_next = descr_bypass;
    b1_block_next     = b1_block;
    row_len_next      = row_len;
    lof_time_next     = lof_time;
    los_words_next    = los_words;
    if (write_taken) begin
      case (write_index)
        INDEX_CTRL      : begin
          descr_bypass_next = write_data[0];
          b1_block_next     = write_data[1];
        end
        INDEX_ROW_LEN   : row_len_next      = write_data[10:0];
        INDEX_LOF_TIME  : lof_time_next     = write_data[21:0];
        INDEX_LOS_WORDS : los_words_next    = write_data[15:0];
        default         : ;
      endcase
    end
  end

  // A write in reset sets WR_IN_RESET ahead of a clear
  always_comb begin
    wr_in_reset_next = wr_in_reset;
    if (write_sticky && write_data[0]) begin
      wr_in_reset_next = 1'b0;
    end
    if (write_core && core_in_reset) begin
      wr_in_reset_next = 1'b1;
    end
  end

  // STICKY.LOF_SEEN, the latched loss of frame (specification, section
  // 15.4). A clear never drops a LOF that the copy still holds or that a
  // snapshot brings in the same cycle
  assign lof_seen_next = lof_seen_set || lof_held || (lof_seen && !(write_sticky && write_data[2]));

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      descr_bypass <= 1'b0;
      b1_block     <= 1'b0;
      row_len      <= ROW_LEN_RESET;
      lof_time     <= LOF_TIME_RESET;
      los_words    <= LOS_WORDS_RESET;
      wr_in_reset  <= 1'b0;
      lof_seen     <= 1'b0;
    end else begin
      descr_bypass <= descr_bypass_next;
      b1_block     <= b1_block_next;
      row_len      <= row_len_next;
      lof_time     <= lof_time_next;
      los_words    <= los_words_next;
      wr_in_reset  <= wr_in_reset_next;
      lof_seen     <= lof_seen_next;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  // Reads see the next values, so a read right after a write to the same
  // register returns the new value.
  always_comb begin
    read_data = 32'd0;
    case (read_index)
      INDEX_ID        : read_data        = ID_VALUE;
      INDEX_CTRL      : read_data[1:0]   = {b1_block_next, descr_bypass_next};
      INDEX_ROW_LEN   : read_data[10:0]  = row_len_next;
      INDEX_LOF_TIME  : read_data[21:0]  = lof_time_next;
      INDEX_LOS_WORDS : read_data[15:0]  = los_words_next;
      INDEX_STATUS    : read_data[3:0]   = {status_dsk_locked, status_dsk_alarm, status_lof, status_line_oof};
      INDEX_LANE_OOF  : read_data[15:0]  = status_lane_oof;
      INDEX_LANE_LOS  : read_data[15:0]  = status_lane_los;
      INDEX_LANE_LOC  : read_data[15:0]  = status_lane_loc;
      INDEX_B1_ERRORS : read_data[23:0]  = status_b1_errors;
      INDEX_STICKY    : read_data[2:0]   = {lof_seen_next, core_in_reset, wr_in_reset_next};
      default         : read_data        = 32'd0;
    endcase
  end

endmodule
