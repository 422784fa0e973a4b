// ============================================================================
// cfr_sram_256x34.sv : single-port 256x34 SRAM wrapper
// ============================================================================
module cfr_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  // macro held idle during scan shift
  logic ce_func;

  assign ce_func = ce & ~scan_en;

  // The macro's clock runs only in a cycle that accesses it, and during
  // scan shift. It holds its read data while the clock is stopped.
  logic macro_clk;

  cfr_clock_gate #(
    .MACRO_LEAF (1'b1)
  ) u_clock_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_256x34 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_func),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
