// ============================================================================
// cfr_config.sv : ring command execution, registers and counters
// ============================================================================
module cfr_config #(
  parameter int NUM_GENERATORS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_reset,

  output logic        cmd_pop,
  input  logic [63:0] cmd_data,
  input  logic        cmd_empty,
  output logic        rsp_push,
  output logic [33:0] rsp_data,
  input  logic        rsp_full,

  output logic [31:0] threshold,
  output logic        gain_req,
  output logic        gain_write,
  output logic [7:0]  gain_addr,
  output logic [31:0] gain_wdata,
  input  logic        gain_done,
  input  logic [31:0] gain_rdata,
  input  logic        peak_cancelled,
  input  logic        peak_dropped,
  input  logic        peak_blocked,

  output logic        plan_change,
  output logic [15:0] window_a0,
  output logic [15:0] window_a1,
  output logic [3:0]  out_shift,
  output logic        table_req,
  output logic        table_write,
  output logic        table_twiddle,
  output logic [9:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata,
  input  logic        engine_busy,
  input  logic        kernel_ready,
  input  logic        kernel_valid,
  input  logic [7:0]  swap_count,
  input  logic        regen_done,
  input  logic        out_saturated,

  output logic [1:0]  write_parity,
  output logic        parity_enable,
  output logic [1:0]  parity_invert,
  input  logic [1:0]  engine_check_fail,
  input  logic [10:0] engine_check_address,
  input  logic        engine_check_ring,
  input  logic [1:0]  gain_check_fail,
  input  logic [7:0]  gain_check_address
);

  localparam logic [3:0]  OPCODE_WRITE    = 4'h1;

  localparam logic [1:0]  KIND_ACK        = 2'd0;
  localparam logic [1:0]  KIND_READ_DATA  = 2'd1;
  localparam logic [1:0]  KIND_REFUSED    = 2'd2;

  localparam int          REGISTER_COUNT  = 12;
  localparam int          PLAN_CHANGE     = 0;
  localparam int          THRESHOLD       = 1;
  localparam int          WINDOW          = 2;
  localparam int          OUT_SHIFT       = 3;
  localparam int          STATUS          = 4;
  localparam int          PEAKS_CANCELLED = 5;
  localparam int          PEAKS_DROPPED   = 6;
  localparam int          PEAKS_BLOCKED   = 7;
  localparam int          REGEN_CYCLES    = 8;
  localparam int          CONFIG          = 9;
  localparam int          PARITY_CONTROL  = 10;
  localparam int          PARITY_ERROR    = 11;

  localparam logic [31:0] CONFIG_VALUE    = {16'd0, 8'd80, 4'd1, 4'(NUM_GENERATORS)};

  localparam logic [1:0]  READER_RING     = 2'd0;
  localparam logic [1:0]  READER_DETECTOR = 2'd1;
  localparam logic [1:0]  READER_ENGINE   = 2'd2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_TABLE,
    STATE_GAIN
  } state_t;

  logic                      rst_q;
  logic                      ring_in_reset_q;
  logic                      cancel;

  state_t                    state;
  logic [3:0]                command_opcode;
  logic [15:0]               command_address;
  logic [31:0]               command_data;
  logic                      command_write;
  logic [REGISTER_COUNT-1:0] register_select;
  logic                      register_hit;
  logic                      table_access;
  logic                      gain_access;
  logic                      table_issue;
  logic                      table_refuse;

  logic                      response_valid;
  logic [1:0]                response_kind;
  logic [31:0]               response_data;
  logic [31:0]               read_value;

  logic                      table_refused;
  logic                      peak_missed;
  logic                      output_saturated;
  logic                      table_parity_error;
  logic [2:0]                parity_control;
  logic [19:0]               parity_error;
  logic [31:0]               status_value;
  logic                      peak_cancelled_q;
  logic                      peak_dropped_q;
  logic                      peak_blocked_q;
  logic [31:0]               peaks_cancelled;
  logic [31:0]               peaks_dropped;
  logic [31:0]               peaks_blocked;
  logic [31:0]               regen_count;
  logic [31:0]               regen_cycles;

  // ==========================================================================
  // Local reset and ring reset copy
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_q           <= rst;
    ring_in_reset_q <= ring_in_reset;
  end

  assign cancel = rst_q | ring_in_reset_q;

  // ==========================================================================
  // Command sequence
  // ==========================================================================

  // One command at a time, and only once the previous answer has left
  assign cmd_pop = (state == STATE_IDLE) & ~response_valid & ~cmd_empty & ~cancel;

  // A plan change answers and passes IDLE and DECODE before the next table
  // request, so at least three cycles separate them and engine_busy has
  // risen by the time it is sampled.
  assign table_issue  = (state == STATE_EXECUTE) & table_access & ~engine_busy & ~cancel;
  assign table_refuse = (state == STATE_EXECUTE) & table_access & engine_busy & ~cancel;

  always_ff @(posedge clk) begin
    if (cancel) begin
      state <= STATE_IDLE;
    end else if (cmd_pop) begin
      state <= STATE_DECODE;
    end else if (state == STATE_DECODE) begin
      state <= STATE_EXECUTE;
    end else if (table_issue) begin
      state <= STATE_TABLE;
    end else if ((state == STATE_EXECUTE) & gain_access) begin
      state <= STATE_GAIN;
    end else if (state == STATE_EXECUTE) begin
      state <= STATE_IDLE;
    end else if ((state == STATE_TABLE) & table_done) begin
      state <= STATE_IDLE;
    end else if ((state == STATE_GAIN) & gain_done) begin
      state <= STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      command_opcode  <= cmd_data[59:56];
      command_address <= cmd_data[47:32];
      command_data    <= cmd_data[31:0];
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      command_write   <= command_opcode == OPCODE_WRITE;
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        register_select[i] <= command_address == 16'(i);
      end
      table_access    <= (command_address[15:10] == 6'b000100) | (command_address[15:8] == 8'h14);
      table_twiddle   <= command_address[15:8] == 8'h14;
      gain_access     <= command_address[15:8] == 8'h18;
    end
  end

  assign register_hit = register_select != '0;

  assign table_write = command_write;
  assign table_addr  = command_address[9:0];
  assign table_wdata = command_data;
  assign gain_write  = command_write;
  assign gain_addr   = command_address[7:0];
  assign gain_wdata  = command_data;

  // Even parity of each half of a table write, ahead of the table registers
  assign write_parity = {^command_data[31:16], ^command_data[15:0]};

  // ==========================================================================
  // Table and gain requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_req <= 1'b0;
    end else begin
      table_req <= table_issue;
    end
  end

  // The table port is open outside a run: from the cycle in which the run
  // sets kernel-ready, with engine busy clearing in that cycle, until two
  // cycles after the next plan-change command executes. A run that fails on
  // a counted engine read may instead open it with kernel-ready clear, in
  // the cycle in which engine busy clears. The check arms as the pulse
  // generator's does, at the fifth edge in a row with rst_q high.
`ifndef SYNTHESIS
  int unsigned reset_edges   = 0;
  bit          reset_applied = 1'b0;
  bit          plan_change_seen;
  bit          kernel_ready_seen;
  bit          port_open_q;
  bit          engine_busy_seen;
  bit          engine_failure_seen;
  logic        port_open;
  logic        port_decision;

  always @(posedge clk) begin
    if (rst_q === 1'b1) begin
      reset_edges <= (reset_edges < 5) ? reset_edges + 1 : reset_edges;
      if (reset_edges >= 4) begin
        reset_applied <= 1'b1;
      end
    end else begin
      reset_edges <= 0;
    end
  end

  assign port_open     = (port_open_q | (kernel_ready & ~kernel_ready_seen) | (engine_failure_seen & engine_busy_seen & ~engine_busy))
                         & ~plan_change_seen;
  assign port_decision = (state == STATE_EXECUTE) & table_access & ~cancel;

  always @(posedge clk) begin
    plan_change_seen  <= plan_change;
    kernel_ready_seen <= kernel_ready;
    port_open_q       <= (rst_q === 1'b1) | port_open;
    engine_busy_seen  <= engine_busy;
    if (rst_q === 1'b1 || port_open) begin
      engine_failure_seen <= 1'b0;
    end else if (engine_check_fail != 2'b00 && !engine_check_ring) begin
      engine_failure_seen <= 1'b1;
    end
  end

  table_port_opens_with_ready : assert property (
    @(posedge clk) disable iff (!reset_applied || rst_q !== 1'b0)
      (engine_busy == ~port_open) && (!port_decision || (table_issue == port_open))
  );
`endif

  always_ff @(posedge clk) begin
    if (cancel) begin
      gain_req <= 1'b0;
    end else if ((state == STATE_EXECUTE) & gain_access) begin
      gain_req <= 1'b1;
    end else if (gain_done) begin
      gain_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_q) begin
      plan_change <= 1'b0;
    end else begin
      plan_change <= (state == STATE_EXECUTE) & command_write & register_select[PLAN_CHANGE] & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      threshold      <= 32'hFFFF_FFFF;
      window_a0      <= 16'h4000;
      window_a1      <= 16'h4000;
      out_shift      <= 4'd0;
      parity_control <= 3'd0;
    end else if ((state == STATE_EXECUTE) & command_write & ~cancel) begin
      if (register_select[THRESHOLD]) begin
        threshold <= command_data;
      end
      if (register_select[WINDOW]) begin
        window_a0 <= command_data[15:0];
        window_a1 <= command_data[31:16];
      end
      if (register_select[OUT_SHIFT]) begin
        out_shift <= command_data[3:0];
      end
      if (register_select[PARITY_CONTROL]) begin
        parity_control <= command_data[2:0];
      end
    end
  end

  assign parity_enable = parity_control[0];
  assign parity_invert = parity_control[2:1];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_refused <= 1'b0;
    end else if (table_refuse) begin
      table_refused <= 1'b1;
    end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[3] & ~cancel) begin
      table_refused <= 1'b0;
    end
  end

  // Peak missed (STATUS bit 4, added in release 1.2): set in each cycle in
  // which PEAKS_DROPPED or PEAKS_BLOCKED advances, cleared by a STATUS write
  // with bit 4 set; an event in the clearing write's cycle leaves it set.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      peak_missed <= 1'b0;
    end else if (peak_dropped_q | peak_blocked_q) begin
      peak_missed <= 1'b1;
    end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[4] & ~cancel) begin
      peak_missed <= 1'b0;
    end
  end

  // Output saturated (STATUS bit 5, added in release 4.1): set at each edge
  // at which the output stage registers a clipped component, cleared by a
  // STATUS write with bit 5 set; an event in the clearing write's cycle wins.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      output_saturated <= 1'b0;
    end else if (out_saturated) begin
      output_saturated <= 1'b1;
    end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[5] & ~cancel) begin
      output_saturated <= 1'b0;
    end
  end

  // The flag is checked here against the counters it reports on, because the
  // ports can't place a clearing write and an event in one cycle. The check
  // arms as table_port_opens_with_ready does.
`ifndef SYNTHESIS
  logic [31:0] dropped_seen;
  logic [31:0] blocked_seen;
  logic        missed_seen;
  logic        clear_seen;
  logic        rst_seen;
  logic        missed_event;
  logic        missed_expected;

  always @(posedge clk) begin
    dropped_seen <= peaks_dropped;
    blocked_seen <= peaks_blocked;
    missed_seen  <= peak_missed;
    clear_seen   <= (state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[4] & ~cancel;
    rst_seen     <= rst_q;
  end

  assign missed_event    = (peaks_dropped != dropped_seen) | (peaks_blocked != blocked_seen);
  assign missed_expected = missed_event | (missed_seen & ~clear_seen);

  peak_missed_event_wins : assert property (
    @(posedge clk) disable iff (!reset_applied || rst_q !== 1'b0 || rst_seen !== 1'b0)
      !(missed_event && clear_seen) || peak_missed
  );

  peak_missed_follows_rule : assert property (
    @(posedge clk) disable iff (!reset_applied || rst_q !== 1'b0 || rst_seen !== 1'b0)
      peak_missed == missed_expected
  );
`endif

  // The output saturated flag against its event and its clear at every
  // edge. The ports meet a clear with an event only while a gain read holds
  // the command crossing.
`ifndef SYNTHESIS
  logic saturated_seen;
  logic saturated_event_seen;
  logic saturated_clear_seen;
  logic saturated_expected;

  always @(posedge clk) begin
    saturated_seen       <= output_saturated;
    saturated_event_seen <= out_saturated;
    saturated_clear_seen <= (state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[5] & ~cancel;
  end

  assign saturated_expected = saturated_event_seen | (saturated_seen & ~saturated_clear_seen);

  output_saturated_event_wins : assert property (
    @(posedge clk) disable iff (!reset_applied || rst_q !== 1'b0 || rst_seen !== 1'b0)
      !(saturated_event_seen && saturated_clear_seen) || output_saturated
  );

  output_saturated_follows_rule : assert property (
    @(posedge clk) disable iff (!reset_applied || rst_q !== 1'b0 || rst_seen !== 1'b0)
      output_saturated == saturated_expected
  );
`endif

  // ==========================================================================
  // Table parity
  // ==========================================================================

  // The engine's failures lie below the gain table in the ring address map,
  // so the engine's record wins when both arrive in one cycle.
  logic        parity_failure;
  logic        parity_clear;
  logic [1:0]  parity_reader;
  logic [1:0]  parity_halves;
  logic [15:0] parity_address;

  assign parity_failure = (engine_check_fail != 2'b00) | (gain_check_fail != 2'b00);
  assign parity_clear   = (state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[6] & ~cancel;

  // A ring access's word reaches the gain check in the cycle of gain_done
  always_comb begin
    if (engine_check_fail != 2'b00) begin
      parity_reader  = engine_check_ring ? READER_RING : READER_ENGINE;
      parity_halves  = engine_check_fail;
      parity_address = 16'h1000 | 16'(engine_check_address);
    end else begin
      parity_reader  = gain_done ? READER_RING : READER_DETECTOR;
      parity_halves  = gain_check_fail;
      parity_address = {8'h18, gain_check_address};
    end
  end

  // Table parity error (STATUS bit 6): set by every counted failure and
  // cleared by a STATUS write with bit 6 set; a failure in the clearing
  // write's cycle wins.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_parity_error <= 1'b0;
    end else if (parity_failure) begin
      table_parity_error <= 1'b1;
    end else if (parity_clear) begin
      table_parity_error <= 1'b0;
    end
  end

  // PARITY_ERROR holds the failure that set the flag, or the one that met
  // the clearing write, until the next of these.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      parity_error <= '0;
    end else if (parity_failure & (~table_parity_error | parity_clear)) begin
      parity_error <= {parity_reader, parity_halves, parity_address};
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The pulses come from the far side of the sample path and are registered
  // here first, so each counter sees its event one cycle later.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      peak_cancelled_q <= 1'b0;
      peak_dropped_q   <= 1'b0;
      peak_blocked_q   <= 1'b0;
    end else begin
      peak_cancelled_q <= peak_cancelled;
      peak_dropped_q   <= peak_dropped;
      peak_blocked_q   <= peak_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      peaks_cancelled <= '0;
    end else if (peak_cancelled_q) begin
      peaks_cancelled <= peaks_cancelled + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      peaks_dropped <= '0;
    end else if (peak_dropped_q) begin
      peaks_dropped <= peaks_dropped + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      peaks_blocked <= '0;
    end else if (peak_blocked_q) begin
      peaks_blocked <= peaks_blocked + 1'b1;
    end
  end

  // The running count is one in the cycle after the plan_change pulse, so
  // it holds the distance from that pulse to a regen_done seen with it.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      regen_count <= '0;
    end else if (plan_change) begin
      regen_count <= 32'd1;
    end else begin
      regen_count <= regen_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      regen_cycles <= '0;
    end else if (regen_done) begin
      regen_cycles <= regen_count;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  assign status_value = {16'd0, swap_count, 1'd0, table_parity_error, output_saturated, peak_missed, table_refused, engine_busy,
                         kernel_ready, kernel_valid};

  always_comb begin
    read_value = '0;
    if (register_select[THRESHOLD]) begin
      read_value = read_value | threshold;
    end
    if (register_select[WINDOW]) begin
      read_value = read_value | {window_a1, window_a0};
    end
    if (register_select[OUT_SHIFT]) begin
      read_value = read_value | {28'd0, out_shift};
    end
    if (register_select[STATUS]) begin
      read_value = read_value | status_value;
    end
    if (register_select[PEAKS_CANCELLED]) begin
      read_value = read_value | peaks_cancelled;
    end
    if (register_select[PEAKS_DROPPED]) begin
      read_value = read_value | peaks_dropped;
    end
    if (register_select[PEAKS_BLOCKED]) begin
      read_value = read_value | peaks_blocked;
    end
    if (register_select[REGEN_CYCLES]) begin
      read_value = read_value | regen_cycles;
    end
    if (register_select[CONFIG]) begin
      read_value = read_value | CONFIG_VALUE;
    end
    if (register_select[PARITY_CONTROL]) begin
      read_value = read_value | {29'd0, parity_control};
    end
    if (register_select[PARITY_ERROR]) begin
      read_value = read_value | {12'd0, parity_error};
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (cancel) begin
      response_valid <= 1'b0;
    end else if ((state == STATE_EXECUTE) & ~table_issue & ~gain_access) begin
      response_valid <= 1'b1;
    end else if ((state == STATE_TABLE) & table_done) begin
      response_valid <= 1'b1;
    end else if ((state == STATE_GAIN) & gain_done) begin
      response_valid <= 1'b1;
    end else if (~rsp_full) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      if (register_hit) begin
        if (command_write) begin
          response_kind <= KIND_ACK;
          response_data <= '0;
        end else begin
          response_kind <= KIND_READ_DATA;
          response_data <= read_value;
        end
      end else begin
        response_kind <= KIND_REFUSED;
        response_data <= '0;
      end
    end else if ((state == STATE_TABLE) | (state == STATE_GAIN)) begin
      if (command_write) begin
        response_kind <= KIND_ACK;
        response_data <= '0;
      end else if (state == STATE_TABLE) begin
        response_kind <= KIND_READ_DATA;
        response_data <= table_rdata;
      end else begin
        response_kind <= KIND_READ_DATA;
        response_data <= gain_rdata;
      end
    end
  end

  assign rsp_push = response_valid;
  assign rsp_data = {response_kind, response_data};

endmodule
