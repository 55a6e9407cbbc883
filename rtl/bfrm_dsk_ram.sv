// ============================================================================
// bfrm_dsk_ram.sv : deskew SRAM of one lane pair
// ============================================================================

// The configuration define BFRM_TOP_DEEP selects the deep top's 128x64
// macro. A define, not a generate block on DEPTH, makes the choice, because
// a generate block would put its scope into the macro's instance name and
// so rename the released top's SRAMs (specification, section 16.2). DEPTH
// must match the macro that the define selects.
module bfrm_dsk_ram #(
  parameter int DEPTH  = 64,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [63:0]       rd_data,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [63:0]       wr_data,
  input  logic [63:0]       wr_mask
);

`ifdef BFRM_TOP_DEEP
  localparam int MACRO_DEPTH = 128;

  fakeregfile_128x64 u_dsk_ram (
`else
  localparam int MACRO_DEPTH = 64;

  fakeregfile_64x64 u_dsk_ram (
`endif
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

  if (DEPTH != MACRO_DEPTH) begin : g_depth_not_macro
    $error("deskew depth %0d differs from the selected SRAM's %0d rows", DEPTH, MACRO_DEPTH);
  end

endmodule
