// ============================================================================
// cfr_output.sv : pulse subtraction, saturation and output register
// ============================================================================
module cfr_output #(
  parameter int NUM_GENERATORS = 2
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            delayed_valid,
  input  logic [63:0]                     delayed_pair,

  input  logic [NUM_GENERATORS-1:0][71:0] contribution,
  input  logic [NUM_GENERATORS-1:0]       contribution_valid,

  output logic                            out_valid,
  output logic [63:0]                     out_data,
  output logic                            out_saturated
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ==========================================================================
  // Stage 79: delayed pair less the pulses
  // ==========================================================================

  // Components 0 to 3 are lane 0 I and Q, then lane 1 I and Q. A stopped
  // generator's registers still hold its last values, so each contribution
  // is masked by its valid bit.
  localparam int WIDTH = 20;

  logic signed [WIDTH-1:0] pulse_sum  [4];
  logic signed [WIDTH-1:0] difference [4];
  logic                    difference_valid;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pulse_sum[c] = '0;
      for (int g = 0; g < NUM_GENERATORS; g++) begin
        if (contribution_valid[g]) begin
          pulse_sum[c] = pulse_sum[c] + WIDTH'($signed(contribution[g][18*c +: 18]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= delayed_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      difference[c] <= WIDTH'($signed(delayed_pair[16*c +: 16])) - pulse_sum[c];
    end
  end

  // ==========================================================================
  // Stage 80: saturation and output register
  // ==========================================================================

  localparam logic signed [WIDTH-1:0] MAXIMUM = WIDTH'(32767);
  localparam logic signed [WIDTH-1:0] MINIMUM = -WIDTH'(32768);

  logic [15:0] saturated [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (difference[c] > MAXIMUM) begin
        saturated[c] = 16'h7FFF;
      end else if (difference[c] < MINIMUM) begin
        saturated[c] = 16'h8000;
      end else begin
        saturated[c] = difference[c][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= difference_valid;
    end
  end

  // ==========================================================================
  // Saturation event
  // ==========================================================================

  // High at the edge at which out_data takes a valid pair with any of its
  // four components clipped
  logic [3:0] clipped;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      clipped[c] = (difference[c] > MAXIMUM) | (difference[c] < MINIMUM);
    end
  end

  assign out_saturated = difference_valid & ~rst_q & (|clipped);

  // out_data is zero whenever out_valid is low, in reset as well.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      out_data[16*c +: 16] <= (difference_valid & ~rst_q) ? saturated[c] : '0;
    end
  end

endmodule
