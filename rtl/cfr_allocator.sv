// ============================================================================
// cfr_allocator.sv : peak to pulse generator allocation
// ============================================================================
module cfr_allocator #(
  parameter int NUM_GENERATORS = 2
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      peak_found,
  input  logic                      peak_lane,
  input  logic                      gain_forced,

  input  logic                      kernel_valid,
  input  logic                      active_sel,

  output logic [NUM_GENERATORS-1:0] grant,
  output logic                      grant_lane,
  output logic                      grant_sel,

  output logic                      peak_cancelled,
  output logic                      peak_dropped,
  output logic                      peak_blocked
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ==========================================================================
  // Free generators
  // ==========================================================================

  // A generator granted the peak of pair P is busy for pairs P+1 to P+127.
  localparam logic [6:0] BUSY_PAIRS = 7'd127;

  logic [6:0]                busy_count [NUM_GENERATORS];
  logic [NUM_GENERATORS-1:0] free;

  always_comb begin
    for (int i = 0; i < NUM_GENERATORS; i++) begin
      free[i] = busy_count[i] == '0;
    end
  end

  // ==========================================================================
  // Grant to the lowest free generator
  // ==========================================================================

  logic                      eligible;
  logic [NUM_GENERATORS-1:0] grant_next;
  logic [NUM_GENERATORS-1:0] lower_free;

  assign eligible = peak_found & kernel_valid & ~gain_forced;

  always_comb begin
    lower_free = '0;
    for (int i = 1; i < NUM_GENERATORS; i++) begin
      lower_free[i] = lower_free[i-1] | free[i-1];
    end
    grant_next = {NUM_GENERATORS{eligible}} & free & ~lower_free;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      grant <= '0;
    end else begin
      grant <= grant_next;
    end
  end

  always_ff @(posedge clk) begin
    grant_lane <= peak_lane;
    grant_sel  <= active_sel;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_GENERATORS; i++) begin
      if (rst_q) begin
        busy_count[i] <= '0;
      end else if (grant_next[i]) begin
        busy_count[i] <= BUSY_PAIRS;
      end else if (!free[i]) begin
        busy_count[i] <= busy_count[i] - 7'd1;
      end
    end
  end

  // ==========================================================================
  // Peak events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_q) begin
      peak_cancelled <= 1'b0;
      peak_dropped   <= 1'b0;
      peak_blocked   <= 1'b0;
    end else begin
      peak_cancelled <= |grant_next;
      peak_dropped   <= eligible & ~|free;
      peak_blocked   <= peak_found & kernel_valid & gain_forced;
    end
  end

endmodule
