// ============================================================================
// cfr_reset_sync.sv : reset synchronizer and first distribution stage
// ============================================================================
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // The kit's scan flops have no asynchronous clear, so the reset port is
  // synchronized as data and applied synchronously everywhere.
  logic stage1;
  logic stage2;
  logic distributed;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
    distributed   <= ~stage2;
  end

  assign rst = distributed;

endmodule
