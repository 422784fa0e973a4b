// ============================================================================
// cfr_sram_2clk_128x64.sv : two-port 128x64 register file wrapper
// ============================================================================
module cfr_sram_2clk_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // The register file has no chip enable, so both ports are held off
  // during scan shift instead.
  logic wen_func;
  logic ren_func;

  assign wen_func = wen & ~scan_en;
  assign ren_func = ren & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wen_func),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (ren_func),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
