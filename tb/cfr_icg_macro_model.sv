// =============================================================================
// cfr_icg_macro_model.sv : simulation model of the SRAM clock gate cell
// =============================================================================
`timescale 1ns/1ps

module ICGx8DC_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
