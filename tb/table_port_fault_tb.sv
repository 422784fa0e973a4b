// =============================================================================
// table_port_fault_tb.sv : table-port assertion against a late opening
// =============================================================================
`timescale 1ns/1ps

// The engine is modelled at its ports: engine busy rises in the cycle after
// the plan-change pulse and a run sets kernel-ready 40 cycles later.
// +fault=busy_late clears engine busy one cycle after kernel-ready is set,
// after an applied reset, which the assertion must catch.
// +fault=before_reset does the same before any reset and after a three-cycle
// pulse of rst, then runs clean after a full reset, and must pass.
// +fault=clean runs the clean sequence alone, which passes on cfr_config and
// must fail on a copy whose port opens early.
// +fault=failed_run ends the run with engine busy clearing and kernel-ready
// clear after a failed engine read, which must pass.
// +fault=ready_missing does the same without the failed read, which the
// assertion must catch.
module table_port_fault_tb;

  localparam int RUN_CYCLES = 40;

  logic        clk = 1'b0;
  logic        rst = 1'b0;
  logic        rst_q = 1'b0;

  logic [63:0] commands [16];
  int          head = 0;
  int          tail = 0;
  wire         cmd_pop;
  wire         cmd_empty;
  wire  [63:0] cmd_data;

  wire         rsp_push;
  wire  [33:0] rsp_data;
  wire         plan_change;
  wire         table_req;
  logic [3:0]  table_pending = 4'd0;
  logic        engine_busy = 1'b0;
  logic        kernel_ready = 1'b0;
  logic        busy_late = 1'b0;
  logic        fail_run = 1'b0;
  logic        fail_reported = 1'b1;
  logic [1:0]  check_fail = 2'b00;
  int          run_left = 0;
  int          executed = 0;
  int          refused = 0;

  always #0.5 clk = ~clk;

  assign cmd_empty = head == tail;
  assign cmd_data  = commands[head % 16];

  cfr_config #(
    .NUM_GENERATORS (3)
  ) u_config (
    .clk                  (clk),
    .rst                  (rst),
    .ring_in_reset        (1'b0),
    .cmd_pop              (cmd_pop),
    .cmd_data             (cmd_data),
    .cmd_empty            (cmd_empty),
    .rsp_push             (rsp_push),
    .rsp_data             (rsp_data),
    .rsp_full             (1'b0),
    .threshold            (),
    .gain_req             (),
    .gain_write           (),
    .gain_addr            (),
    .gain_wdata           (),
    .gain_done            (1'b0),
    .gain_rdata           (32'h0),
    .peak_cancelled       (1'b0),
    .peak_dropped         (1'b0),
    .peak_blocked         (1'b0),
    .plan_change          (plan_change),
    .window_a0            (),
    .window_a1            (),
    .out_shift            (),
    .table_req            (table_req),
    .table_write          (),
    .table_twiddle        (),
    .table_addr           (),
    .table_wdata          (),
    .table_done           (table_pending[3]),
    .table_rdata          (32'h0),
    .engine_busy          (engine_busy),
    .kernel_ready         (kernel_ready),
    .kernel_valid         (1'b0),
    .swap_count           (8'h0),
    .regen_done           (1'b0),
    .out_saturated        (1'b0),
    .write_parity         (),
    .parity_enable        (),
    .parity_invert        (),
    .engine_check_fail    (check_fail),
    .engine_check_address (11'h201),
    .engine_check_ring    (1'b0),
    .gain_check_fail      (2'b00),
    .gain_check_address   (8'h00)
  );

  // Command crossing
  always @(posedge clk) begin
    if (cmd_pop) head <= head + 1;
  end

  // Engine at its ports, reset from the same depth as the unit
  always @(posedge clk) begin
    rst_q         <= rst;
    table_pending <= {table_pending[2:0], table_req};
    check_fail    <= (fail_run && fail_reported && run_left == RUN_CYCLES / 2) ? 2'b01 : 2'b00;
    if (rst_q) begin
      engine_busy  <= 1'b0;
      kernel_ready <= 1'b0;
      run_left     <= 0;
    end else if (plan_change) begin
      engine_busy  <= 1'b1;
      kernel_ready <= 1'b0;
      run_left     <= RUN_CYCLES;
    end else if (run_left > 1) begin
      run_left <= run_left - 1;
    end else if (run_left == 1) begin
      kernel_ready <= ~fail_run;
      engine_busy  <= busy_late;
      run_left     <= 0;
    end else begin
      engine_busy <= 1'b0;
    end
  end

  // Answers
  always @(posedge clk) begin
    if (rsp_push && rsp_data[33:32] == 2'd2) refused <= refused + 1;
    else if (rsp_push) executed <= executed + 1;
  end

  task push(input logic [3:0] opcode, input logic [15:0] address, input logic [31:0] data);
    commands[tail % 16] = {4'h0, opcode, 8'h00, address, data};
    tail = tail + 1;
  endtask

  // A plan change, a spectrum write right behind it and one after the run
  task plan_and_access();
    push(4'h1, 16'h0000, 32'h0);
    push(4'h1, 16'h1005, 32'h1234_5678);
    repeat (RUN_CYCLES + 20) @(posedge clk);
    push(4'h1, 16'h1006, 32'h8765_4321);
    repeat (20) @(posedge clk);
  endtask

  task reset_for(input int cycles);
    @(posedge clk);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);
  endtask

  initial begin
    string fault;
    if (!$value$plusargs("fault=%s", fault)) fault = "busy_late";
    case (fault)
      "before_reset": begin
        busy_late = 1'b1;
        plan_and_access();
        reset_for(3);
        plan_and_access();
        busy_late = 1'b0;
        reset_for(64);
        executed = 0;
        refused = 0;
        plan_and_access();
        if (executed != 2 || refused != 1) begin
          $display("table port fault %s: %0d executed and %0d refused, expected 2 and 1", fault, executed, refused);
          $stop;
        end
      end
      "clean": begin
        reset_for(64);
        plan_and_access();
      end
      "failed_run", "ready_missing": begin
        reset_for(64);
        executed      = 0;
        refused       = 0;
        fail_run      = 1'b1;
        fail_reported = fault == "failed_run";
        plan_and_access();
        if (executed != 2 || refused != 1) begin
          $display("table port fault %s: %0d executed and %0d refused, expected 2 and 1", fault, executed, refused);
          $stop;
        end
      end
      default: begin
        busy_late = 1'b1;
        reset_for(64);
        plan_and_access();
      end
    endcase
    $display("table port fault %s: no assertion failed", fault);
    $finish;
  end

endmodule
