// ============================================================================
// cfr_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module cfr_clock_gate #(
  parameter bit MACRO_LEAF = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // A gate in front of an SRAM clock pin drives a 25 to 45 um leaf into a
  // 25 fF pin, which the x2 cell would slow to about 100 ps at SS.
  generate
    if (MACRO_LEAF) begin : g_macro
      ICGx8DC_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gclk)
      );
    end else begin : g_register
      ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gclk)
      );
    end
  endgenerate

endmodule
