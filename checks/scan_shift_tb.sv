// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS     = 8;
  localparam int    MAX_LENGTH = 4096;
  localparam real   HALF_CYCLE = 5.0;
  localparam string FIXED      = "00110101";

  // ==========================================================================
  // Clocks and the block in scan shift
  // ==========================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(HALF_CYCLE) clk      = ~clk;
  always #(HALF_CYCLE) ring_clk = ~ring_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               out_valid;
  wire  [63:0]       out_data;
  wire               ring_out_valid;
  wire               ring_out_sop;
  wire  [31:0]       ring_out_data;

  evansite_cfr dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .in_valid       (1'b0),
    .in_data        (64'd0),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .frame_sync     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain lengths from the stitching report
  // ==========================================================================
  int length [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    position;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan_shift: cannot open the chain report %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d", chain, position) != 2 || chain < 0 || chain >= CHAINS) begin
        $display("FAIL scan_shift: unreadable chain report line: %s", line);
        $fatal(1);
      end
      if (position != length[chain]) begin
        $display("FAIL scan_shift: chain %0d lists position %0d after %0d flops", chain, position, length[chain]);
        $fatal(1);
      end
      length[chain]++;
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain takes the fixed pattern over its first half and its own random
  // bits over the second, so a link moved between chains also shows.
  bit stream [CHAINS][2*MAX_LENGTH];
  int bits;

  task automatic make_patterns(input int seed);
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < bits; t++) begin
        if (t < bits / 2) begin
          stream[k][t] = (FIXED[t % 8] == "1");
        end else begin
          stream[k][t] = $urandom() & 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Inputs change and outputs are read at the falling edge. The bit that
  // entered before rising edge t+1 leaves chain k after rising edge
  // t+length[k], inverted once at each flop.
  int errors   [CHAINS];
  int checked  [CHAINS];
  int first_bad[CHAINS];

  initial begin
    string report;
    int    seed;
    int    total_errors;
    int    total_checked;
    int    shortest;

    if (!$value$plusargs("chains=%s", report)) begin
      $display("FAIL scan_shift: no +chains=REPORT given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    read_chains(report);
    longest  = 0;
    shortest = MAX_LENGTH;
    for (int k = 0; k < CHAINS; k++) begin
      longest  = (length[k] > longest)  ? length[k] : longest;
      shortest = (length[k] < shortest) ? length[k] : shortest;
      first_bad[k] = -1;
    end
    if (shortest == 0 || longest > MAX_LENGTH) begin
      $display("FAIL scan_shift: chain lengths %0d to %0d are outside 1 to %0d", shortest, longest, MAX_LENGTH);
      $fatal(1);
    end
    bits = 2 * longest;
    make_patterns(seed);

    @(negedge clk);
    for (int cycle = 0; cycle < bits + longest; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        int t;
        t = cycle - length[k];
        if (t >= 0 && t < bits) begin
          logic expected;
          expected = stream[k][t] ^ length[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (first_bad[k] < 0) first_bad[k] = t;
            errors[k]++;
          end
        end
        scan_in[k] = (cycle < bits) ? stream[k][cycle] : 1'b0;
      end
      @(negedge clk);
    end

    total_errors  = 0;
    total_checked = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong%s", k, length[k], checked[k], errors[k],
               errors[k] ? $sformatf(", first at bit %0d", first_bad[k]) : "");
      total_errors  += errors[k];
      total_checked += checked[k];
    end
    if (total_errors != 0 || total_checked != CHAINS * bits) begin
      $display("FAIL scan_shift: %0d of %0d shifted bits wrong over %0d chains of %0d to %0d flops",
               total_errors, total_checked, CHAINS, shortest, longest);
      $fatal(1);
    end
    $display("PASS scan_shift: %0d bits through %0d chains of %0d to %0d flops, all as expected",
             total_checked, CHAINS, shortest, longest);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(2.0 * HALF_CYCLE * (3 * MAX_LENGTH + 100));
    $display("FAIL scan_shift: time-out");
    $fatal(1);
  end

endmodule
