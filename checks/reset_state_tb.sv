// ============================================================================
// reset_state_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ns/1ps

module reset_state_tb;

  localparam real CLK_HALF      = 0.470588;
  localparam real RING_CLK_HALF = 4.0;
  localparam int  RST_CYCLES    = 64;
  localparam int  RING_CYCLES   = 8;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  WATCH_CYCLES  = 20;

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_HALF)      clk      = ~clk;
  always #(RING_CLK_HALF) ring_clk = ~ring_clk;

  logic        rst_n        = 1'b0;
  logic        ring_rst_n   = 1'b0;
  logic [63:0] in_data      = '0;
  logic [31:0] ring_in_data = '0;
  logic [7:0]  scan_in      = '0;

  wire         out_valid;
  wire  [63:0] out_data;
  wire         ring_out_valid;
  wire         ring_out_sop;
  wire  [31:0] ring_out_data;
  wire  [7:0]  scan_out;

  evansite_cfr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .frame_sync     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Data inputs carry known random words while their valids are low.
  always @(negedge clk) begin
    in_data <= {$urandom(), $urandom()};
    scan_in <= $urandom();
  end

  always @(negedge ring_clk) begin
    ring_in_data <= $urandom();
  end

  // ==========================================================================
  // Both resets at their minimum lengths
  // ==========================================================================
  logic core_ready = 1'b0;
  logic ring_ready = 1'b0;

  initial begin
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        @(negedge clk);
        core_ready = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_ready = 1'b1;
      end
    join
  end

  // ==========================================================================
  // Watch the control outputs
  // ==========================================================================
  // Each clock's outputs are checked at its falling edges, from the tenth
  // cycle after both resets have ended.
  int errors  = 0;
  int samples = 0;

  task automatic flag(input string text);
    if (errors < 20) $display("%t: %s", $realtime, text);
    errors++;
  endtask

  always @(negedge clk) begin
    if (core_ready) begin
      samples++;
      if ($isunknown(out_valid)) flag("out_valid is unknown");
      if ($isunknown(scan_out))  flag($sformatf("scan_out is %b", scan_out));
      if (out_valid !== 1'b1 && out_data !== 64'd0) flag($sformatf("out_data is %h while out_valid is %b", out_data, out_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_ready) begin
      samples++;
      if ($isunknown(ring_out_valid)) flag("ring_out_valid is unknown");
      if ($isunknown(ring_out_sop))   flag("ring_out_sop is unknown");
    end
  end

  initial begin
    string name;
    if (!$value$plusargs("name=%s", name)) name = "reset_state";
    wait (core_ready && ring_ready);
    repeat (WATCH_CYCLES) @(negedge ring_clk);
    if (errors != 0 || samples < WATCH_CYCLES) begin
      $display("FAIL %s: %0d unknown or unexpected control outputs in %0d samples after both resets", name, errors, samples);
      $fatal(1);
    end
    $display("PASS %s: control outputs known and out_data zero while idle, %0d samples after both resets", name, samples);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(2.0 * RING_CLK_HALF * (RING_CYCLES + SETTLE_CYCLES + WATCH_CYCLES + 10));
    $display("FAIL reset_state: time-out");
    $fatal(1);
  end

endmodule
