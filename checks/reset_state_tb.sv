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
  localparam int  ANSWER_CYCLES = 40;
  localparam int  WATCH_CYCLES  = 20;

  localparam logic [15:0] STATUS         = 16'h0004;
  localparam logic [15:0] PARITY_CONTROL = 16'h000A;
  localparam logic [15:0] PARITY_ERROR   = 16'h000B;

  localparam logic [3:0] WRITE       = 4'h1;
  localparam logic [3:0] READ        = 4'h2;
  localparam logic [3:0] ACKNOWLEDGE = 4'h8;
  localparam logic [3:0] READ_DATA   = 4'h9;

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

  // Data inputs carry known random words while their valids are low.
  always @(negedge clk) begin
    in_data <= {$urandom(), $urandom()};
    scan_in <= $urandom();
  end

  // One command at a time: its header, then its data word. Idle words
  // carry random data.
  int          words_to_send = 0;
  logic [31:0] command_header;
  logic [31:0] command_data;

  always @(negedge ring_clk) begin
    ring_in_valid <= words_to_send > 0;
    ring_in_sop   <= words_to_send == 2;
    ring_in_data  <= words_to_send == 2 ? command_header : words_to_send == 1 ? command_data : $urandom();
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
  // Each clock's outputs are checked at its falling edges, from the tenth
  // cycle after both resets have ended.
  int errors  = 0;
  int samples = 0;

  // A layout netlist's scan outputs follow the chains' last flops, which
  // hold data and have no reset, so +stitched leaves them out.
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
  // Answers
  // ==========================================================================
  // The first header after a command is its answer, and the next word its
  // data.
  logic        waiting       = 1'b0;
  logic        header_seen   = 1'b0;
  logic        answered      = 1'b0;
  logic [31:0] answer_header = 'x;
  logic [31:0] answer_data   = 'x;

  always @(negedge ring_clk) begin
    if (waiting && header_seen && !answered) begin
      answered    <= 1'b1;
      answer_data <= ring_out_data;
      if (ring_out_valid !== 1'b1 || ring_out_sop !== 1'b0)
        flag($sformatf("answer header not followed by its data word (valid %b, sop %b)", ring_out_valid, ring_out_sop));
    end else if (waiting && !header_seen && ring_out_valid === 1'b1 && ring_out_sop === 1'b1) begin
      header_seen   <= 1'b1;
      answer_header <= ring_out_data;
    end
  end

  // Sends one command and waits for its answer, which must carry the
  // expected opcode, tag and address and a known data word.
  task automatic command(input logic [3:0] opcode, input logic [15:0] address, input logic [31:0] data,
                         input logic [7:0] tag, output logic [31:0] answer);
    int cycles = 0;
    logic [31:0] expected;
    expected = {4'hF, opcode == WRITE ? ACKNOWLEDGE : READ_DATA, tag, address};
    @(posedge ring_clk);
    command_header = {4'h0, opcode, tag, address};
    command_data   = data;
    header_seen    = 1'b0;
    answered       = 1'b0;
    waiting        = 1'b1;
    words_to_send  = 2;
    while (!answered && cycles < ANSWER_CYCLES) begin
      @(negedge ring_clk);
      cycles++;
    end
    waiting = 1'b0;
    answer  = answer_data;
    if (!answered) begin
      flag($sformatf("no answer to the command for %h in %0d ring_clk cycles", address, ANSWER_CYCLES));
      answer = 'x;
    end else begin
      $display("answer for %h: header %h, data %h, %0d ring_clk cycles", address, answer_header, answer_data, cycles);
      if (answer_header !== expected)
        flag($sformatf("answer header %h for %h, expected %h", answer_header, address, expected));
      if ($isunknown(answer_data))
        flag($sformatf("answer data %h for %h is unknown", answer_data, address));
    end
  endtask

  // ==========================================================================
  // Parity control, status and capture after the resets
  // ==========================================================================
  // +parity_control=N writes N to PARITY_CONTROL, which enables the table
  // check when bit 0 is set. No table is read, so STATUS bits 5 and 6 and
  // the capture must stay zero while the tables hold unknown words.
  string       name           = "reset_state";
  int unsigned parity_control = 0;
  logic [31:0] control_read;
  logic [31:0] status_read;
  logic [31:0] error_read;
  logic [31:0] unused;

  initial begin
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("parity_control=%d", parity_control));
    wait (core_ready && ring_ready);

    command(WRITE, PARITY_CONTROL, parity_control, 8'h51, unused);
    command(READ, PARITY_CONTROL, $urandom(), 8'h52, control_read);
    command(READ, STATUS, $urandom(), 8'h53, status_read);
    command(READ, PARITY_ERROR, $urandom(), 8'h54, error_read);

    if (control_read !== 32'(parity_control[2:0]))
      flag($sformatf("PARITY_CONTROL reads %h after a write of %h", control_read, parity_control));
    if (status_read[6:5] !== 2'b00)
      flag($sformatf("STATUS bits 6:5 are %b, STATUS %h", status_read[6:5], status_read));
    if (error_read !== 32'd0)
      flag($sformatf("PARITY_ERROR is %h", error_read));

    repeat (WATCH_CYCLES) @(negedge ring_clk);
    if (errors != 0 || samples < WATCH_CYCLES) begin
      $display("FAIL %s: %0d unknown or unexpected outputs in %0d samples after both resets, PARITY_CONTROL %h, STATUS %h, PARITY_ERROR %h",
               name, errors, samples, control_read, status_read, error_read);
      $fatal(1);
    end
    $display("PASS %s: control outputs known and out_data zero while idle, %0d samples after both resets; PARITY_CONTROL %h, STATUS %h, PARITY_ERROR %h",
             name, samples, control_read, status_read, error_read);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(2.0 * RING_CLK_HALF * (RING_CYCLES + SETTLE_CYCLES + 4 * (ANSWER_CYCLES + 2) + WATCH_CYCLES + 10));
    $display("FAIL %s: time-out", name);
    $fatal(1);
  end

endmodule
