// ============================================================================
// cfr_engine_bank.sv : bank of an IFFT point
// ============================================================================
module cfr_engine_bank (
  input  logic [9:0] point,
  output logic [1:0] bank
);

  // Sum of the base-4 digits, modulo 4
  assign bank = point[1:0] + point[3:2] + point[5:4] + point[7:6] + point[9:8];

endmodule
