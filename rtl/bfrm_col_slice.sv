// ============================================================================
// bfrm_col_slice.sv : column register slice and byte select
// ============================================================================

module bfrm_col_slice #(
  parameter int GROUP  = 0,
  // Width of the deskew SRAM's row address
  parameter int ADDR_W = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_issue,
  input  logic [ADDR_W-1:0] rd_addr,
  input  logic [3:0]  sel_word,
  output logic        ram_rd_en,
  output logic [ADDR_W-1:0] ram_rd_addr,
  input  logic [63:0] ram_rd_data,
  output logic [15:0] byte_pair
);

  logic        load;
  logic        column_clk;
  logic [63:0] column;
  logic        active;
  logic [1:0]  byte_index;
  logic [15:0] picked;

  // ---------------------------------------------------------------------------
  // SRAM read registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_rd_en <= 1'b0;
      load      <= 1'b0;
    end else begin
      ram_rd_en <= rd_issue;
      load      <= ram_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    ram_rd_addr <= rd_addr;
  end

  // ---------------------------------------------------------------------------
  // Column register
  // ---------------------------------------------------------------------------

  bfrm_clk_gate u_clk_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= ram_rd_data;
  end

  // ---------------------------------------------------------------------------
  // Byte select
  // ---------------------------------------------------------------------------

  // Bits 31:0 hold the even lane and bits 63:32 the odd lane of the pair
  always_ff @(posedge clk) begin
    active     <= (sel_word[1:0] == 2'(GROUP));
    byte_index <= sel_word[3:2];
  end

  always_comb begin
    case (byte_index)
      2'd0:    picked = {column[31:24], column[63:56]};
      2'd1:    picked = {column[23:16], column[55:48]};
      2'd2:    picked = {column[15:8],  column[47:40]};
      default: picked = {column[7:0],   column[39:32]};
    endcase
  end

  always_ff @(posedge clk) begin
    byte_pair <= active ? picked : 16'h0000;
  end

endmodule
