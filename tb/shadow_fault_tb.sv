// =============================================================================
// shadow_fault_tb.sv : shadow-write assertion against a forced overlap
// =============================================================================
`timescale 1ns/1ps

// +fault=after_reset drives a pulse read and a shadow write of one macro
// together after an applied reset, which the assertion must catch.
// +fault=before_reset drives the same overlap before any reset and after a
// three-cycle pulse of rst, then runs clean after a full reset, and must pass.
module shadow_fault_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b0;
  logic        grant = 1'b0;
  logic        grant_sel = 1'b0;
  logic        active_sel = 1'b1;
  logic        shadow_we = 1'b0;
  logic [6:0]  shadow_addr = 7'd0;
  wire  [71:0] contribution;
  wire         contribution_valid;

  always #0.5 clk = ~clk;

  cfr_pulse_gen u_pulse_gen (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .grant              (grant),
    .grant_lane         (1'b0),
    .grant_sel          (grant_sel),
    .peak_error         (32'h0100_0100),
    .active_sel         (active_sel),
    .shadow_we          (shadow_we),
    .shadow_addr        (shadow_addr),
    .shadow_wdata       (64'h0),
    .contribution       (contribution),
    .contribution_valid (contribution_valid)
  );

  // A pulse on macro 0 while the engine writes macro 0 (active_sel 1)
  task overlap(input int cycles);
    @(posedge clk);
    grant     <= 1'b1;
    grant_sel <= 1'b0;
    @(posedge clk);
    grant     <= 1'b0;
    shadow_we <= 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      shadow_addr <= shadow_addr + 7'd1;
    end
    shadow_we <= 1'b0;
    repeat (140) @(posedge clk);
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
    if (!$value$plusargs("fault=%s", fault)) fault = "after_reset";
    case (fault)
      "before_reset": begin
        overlap(20);
        reset_for(3);
        overlap(20);
        reset_for(64);
        active_sel <= 1'b0;
        overlap(20);
      end
      default: begin
        reset_for(64);
        overlap(20);
      end
    endcase
    $display("shadow fault %s: no assertion failed", fault);
    $finish;
  end

endmodule
