// ============================================================================
// parity_mutant.sv : mutant number for the instrumented RTL
// ============================================================================
package parity_mutant;

  // 0 runs the RTL as written
  int id = 0;

endpackage

module parity_mutant_select;

  initial begin
    if (!$value$plusargs("mutant=%d", parity_mutant::id)) begin
      parity_mutant::id = 0;
    end
  end

endmodule

bind evansite_cfr_tb parity_mutant_select u_parity_mutant_select ();
