// ============================================================================
// reset_flag_tb.sv : output-saturated flag reads zero after reset
// ============================================================================
`timescale 1ns/1ps

module reset_flag_tb;

  localparam real CLK_HALF      = 0.470588;
  localparam real RING_CLK_HALF = 4.0;
  localparam int  RST_CYCLES    = 64;
  localparam int  RING_CYCLES   = 8;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  ANSWER_CYCLES = 40;
  localparam int  WATCH_CYCLES  = 20;

  // Read of STATUS for this slice and its read-data answer
  localparam logic [7:0]  TAG           = 8'h5A;
  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [31:0] READ_HEADER   = {4'h0, 4'h2, TAG, STATUS};
  localparam logic [31:0] ANSWER_HEADER = {4'hF, 4'h9, TAG, STATUS};

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_HALF)      clk      = ~clk;
  always #(RING_CLK_HALF) ring_clk = ~ring_clk;

  logic        rst_n         = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic [63:0] in_data       = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop   = 1'b0;
  logic [31:0] ring_in_data  = '0;
  logic [7:0]  scan_in       = '0;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always @(negedge clk) begin
    in_data <= {$urandom(), $urandom()};
    scan_in <= $urandom();
  end

  // The slice ignores the data word of a read, so it carries random data as
  // an idle word does.
  int words_to_send = 0;

  always @(negedge ring_clk) begin
    ring_in_valid <= words_to_send > 0;
    ring_in_sop   <= words_to_send == 2;
    ring_in_data  <= words_to_send == 2 ? READ_HEADER : $urandom();
    if (words_to_send > 0) words_to_send <= words_to_send - 1;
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
  int errors  = 0;
  int samples = 0;

  // A layout netlist's scan outputs follow the chains' last flops, which
  // hold data and have no reset, so they are checked only where the chains
  // are not stitched (+stitched leaves them out).
  bit stitched = $test$plusargs("stitched");

  task automatic flag(input string text);
    if (errors < 20) $display("%t: %s", $realtime, text);
    errors++;
  endtask

  always @(negedge clk) begin
    if (core_ready) begin
      samples++;
      if ($isunknown(out_valid)) flag("out_valid is unknown");
      if (!stitched && $isunknown(scan_out)) flag($sformatf("scan_out is %b", scan_out));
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

  // ==========================================================================
  // Answer of the read
  // ==========================================================================
  // The first header after the read is its answer, and the next word its data.
  logic        read_sent     = 1'b0;
  logic        header_seen   = 1'b0;
  logic        answered      = 1'b0;
  logic [31:0] answer_header = 'x;
  logic [31:0] answer_data   = 'x;

  always @(negedge ring_clk) begin
    if (header_seen && !answered) begin
      answered    <= 1'b1;
      answer_data <= ring_out_data;
      if (ring_out_valid !== 1'b1 || ring_out_sop !== 1'b0)
        flag($sformatf("answer header not followed by its data word (valid %b, sop %b)", ring_out_valid, ring_out_sop));
    end else if (read_sent && !header_seen && ring_out_valid === 1'b1 && ring_out_sop === 1'b1) begin
      header_seen   <= 1'b1;
      answer_header <= ring_out_data;
    end
  end

  // ==========================================================================
  // Read STATUS and judge
  // ==========================================================================
  string name = "reset_flag";
  int    wait_cycles = 0;

  initial begin
    void'($value$plusargs("name=%s", name));
    wait (core_ready && ring_ready);

    @(posedge ring_clk);
    words_to_send = 2;
    read_sent     = 1'b1;
    while (!answered && wait_cycles < ANSWER_CYCLES) begin
      @(negedge ring_clk);
      wait_cycles++;
    end

    if (!answered) begin
      flag($sformatf("no answer to the STATUS read in %0d ring_clk cycles", ANSWER_CYCLES));
    end else begin
      $display("STATUS read: header %h, data %h, bit 5 %b, %0d ring_clk cycles", answer_header, answer_data, answer_data[5], wait_cycles);
      if (answer_header !== ANSWER_HEADER)
        flag($sformatf("answer header %h is not the read data of STATUS (%h)", answer_header, ANSWER_HEADER));
      if (answer_data[5] !== 1'b0)
        flag($sformatf("STATUS bit 5 is %b, STATUS %h", answer_data[5], answer_data));
    end

    repeat (WATCH_CYCLES) @(negedge ring_clk);
    if (errors != 0 || samples < WATCH_CYCLES) begin
      $display("FAIL %s: %0d errors in %0d samples after both resets, STATUS %h", name, errors, samples, answer_data);
      $fatal(1);
    end
    $display("PASS %s: STATUS %h with bit 5 zero, answered in %0d ring_clk cycles; control outputs known and out_data zero while idle, %0d samples after both resets",
             name, answer_data, wait_cycles, samples);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(2.0 * RING_CLK_HALF * (RING_CYCLES + SETTLE_CYCLES + ANSWER_CYCLES + WATCH_CYCLES + 10));
    $display("FAIL %s: time-out", name);
    $fatal(1);
  end

endmodule
