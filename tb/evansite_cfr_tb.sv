// =============================================================================
// evansite_cfr_tb.sv : self-checking top-level testbench of Evansite-CFR
// =============================================================================
`timescale 1ns/1ps

// =============================================================================
// Runs
// =============================================================================
package cfr_tests_pkg;

  import cfr_tb_pkg::*;
  import cfr_scoreboard_pkg::*;
  import cfr_stimulus_pkg::*;
  import cfr_ring_pkg::*;

  class cfr_tests;

    localparam int KIND_PLAIN     = 0;
    localparam int KIND_GAIN      = 1;
    localparam int KIND_COUNTER   = 2;
    localparam int KIND_THRESHOLD = 3;
    localparam int KIND_PLAN      = 4;
    localparam int KIND_STATUS    = 5;

    // =========================================================================
    // What the bench knows of the block's registers and tables
    // =========================================================================
    int          spectrum_loaded = -1;
    bit          twiddles_loaded = 0;
    logic [31:0] window_reg = 32'h4000_4000;
    logic [31:0] shift_reg = 32'h0;
    bit          refused_sticky = 0;
    int          regen_figure = -1;
    real         samples_figure = -1.0;
    bit          heartbeat_on = 0;
    int          heartbeat_period = 150;
    longint      heartbeat_next = 0;
    int          states_hit [string];
    string       test_name = "workload";
    int          missed_watch [int];
    int          saturated_watch [int];
    // STATUS bit 6, the table parity flag: the bench's account of it. While
    // parity_known is set the flag is parity_flag; each change of the account
    // advances parity_epoch, and a read is judged only if the account stayed
    // the same from its queueing to its answer.
    bit          parity_flag = 0;
    bit          parity_known = 1;
    int          parity_epoch = 0;
    int          parity_watch [int];
    int          parity_reads = 0;
    int          parity_reads_set = 0;
    int          parity_reads_free = 0;

    cfr_scoreboard model;
    cfr_stimulus   stim;
    cfr_ring_host  ring;

    function new(cfr_scoreboard model_handle, cfr_stimulus stim_handle, cfr_ring_host ring_handle);
      model = model_handle;
      stim  = stim_handle;
      ring  = ring_handle;
    endfunction

    // =========================================================================
    // Answers to the scoreboard
    // =========================================================================
    function void dispatch(int id);
      int          kind;
      int          aux;
      bit          dropped;
      logic [3:0]  op;
      logic [31:0] rdata;
      kind    = ring.commands[id].kind;
      aux     = ring.commands[id].aux;
      dropped = ring.commands[id].dropped;
      op      = ring.commands[id].op;
      rdata   = ring.commands[id].rdata;
      if (missed_watch.exists(id)) begin
        if (ring.commands[id].write) model.missed_clear_end(missed_watch[id], !dropped && op == OP_ACK);
        else if (!dropped && op == OP_RDATA) model.missed_read_end(missed_watch[id], rdata);
        else model.missed_cancel(missed_watch[id]);
        missed_watch.delete(id);
      end
      if (saturated_watch.exists(id)) begin
        if (ring.commands[id].write) model.saturated_clear_end(saturated_watch[id], !dropped && op == OP_ACK);
        else if (!dropped && op == OP_RDATA) model.saturated_read_end(saturated_watch[id], rdata);
        else model.saturated_cancel(saturated_watch[id]);
        saturated_watch.delete(id);
      end
      if (parity_watch.exists(id)) begin
        if (!dropped && op == OP_RDATA) begin
          if (parity_watch[id] == parity_epoch && parity_known) begin
            parity_reads++;
            if (rdata[6]) parity_reads_set++;
            if (rdata[6] !== parity_flag) begin
              fail($sformatf("STATUS %08h: table parity bit 6 should be %0d", rdata, parity_flag));
            end
          end else begin
            parity_reads_free++;
          end
        end
        parity_watch.delete(id);
      end
      case (kind)
        KIND_GAIN: begin
          if (dropped) model.gain_access_dropped(aux);
          else model.gain_access_end(aux, op);
        end
        KIND_COUNTER: begin
          if (!dropped && op == OP_RDATA) begin
            model.counter_read_end(aux, rdata, counter_name(ring.commands[id].addr));
          end else begin
            model.counter_read_cancel(aux);
          end
        end
        KIND_THRESHOLD: model.threshold_write_end(dropped ? OP_NACK : op);
        KIND_PLAN: if (!dropped) model.plan_change_answered(op);
        KIND_STATUS: begin
          if (!dropped && op == OP_RDATA) begin
            model.status_observed(rdata);
            if (rdata[3] != refused_sticky) begin
              fail($sformatf("STATUS %08h: table-refused bit should be %0d", rdata, refused_sticky));
            end
          end
        end
        default: ;
      endcase
    endfunction

    // Every STATUS read, and every STATUS write with data bit 4 or 5 set, is
    // placed against the model's missed peaks and saturated pairs from the
    // time it is queued
    function void note_queued(int id);
      if (ring.commands[id].addr != ADDR_STATUS) return;
      if (!ring.commands[id].write || ring.commands[id].wdata[4]) missed_watch[id] = model.missed_begin();
      if (!ring.commands[id].write || ring.commands[id].wdata[5]) saturated_watch[id] = model.saturated_begin();
      if (!ring.commands[id].write) parity_watch[id] = parity_epoch;
    endfunction

    // Sets the bench's account of STATUS bit 6: known and its value, or free
    function void parity_account(bit known, bit value);
      parity_known = known;
      parity_flag  = value;
      parity_epoch++;
    endfunction

    function void dispatch_pending();
      while (ring.queued.size() > 0) note_queued(ring.queued.pop_front());
      while (ring.completed.size() > 0) begin
        int id;
        id = ring.completed.pop_front();
        dispatch(id);
      end
    endfunction

    function string counter_name(logic [15:0] addr);
      case (addr)
        ADDR_PEAKS_CANCELLED: return "PEAKS_CANCELLED";
        ADDR_PEAKS_DROPPED:   return "PEAKS_DROPPED";
        ADDR_PEAKS_BLOCKED:   return "PEAKS_BLOCKED";
        default:              return "counter";
      endcase
    endfunction

    // Peaks at a steady rate, so that every kernel in service shows at the output
    function void heartbeat();
      if (heartbeat_on && clk_cycle >= heartbeat_next) begin
        stim.schedule_peak(stim.next_edge() + 4, $urandom_range(1));
        heartbeat_next = clk_cycle + heartbeat_period + $urandom_range(40);
      end
    endfunction

    // =========================================================================
    // Small helpers
    // =========================================================================
    task cycles(input int count);
      repeat (count) @(clk_tick);
    endtask

    task ring_cycles(input int count);
      repeat (count) @(ring_tick);
    endtask

    task until_cycle(input longint target);
      while (clk_cycle < target) @(clk_tick);
    endtask

    task command(input bit write, input logic [15:0] addr, input logic [31:0] data,
                           input int expect_answer, input int kind, input int aux,
                           output logic [3:0] op, output logic [31:0] rdata, output int id);
      ring.send(write, addr, data, expect_answer, kind, aux, id);
      ring.wait_done(id);
      dispatch_pending();
      op    = ring.commands[id].op;
      rdata = ring.commands[id].rdata;
    endtask

    task write_reg(input logic [15:0] addr, input logic [31:0] data);
      logic [3:0]  op;
      logic [31:0] rdata;
      int          id;
      command(1, addr, data, EXPECT_ACCEPT, KIND_PLAIN, 0, op, rdata, id);
    endtask

    task read_reg(input logic [15:0] addr, output logic [31:0] value);
      logic [3:0] op;
      int         id;
      command(0, addr, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, op, value, id);
    endtask

    // STATUS bit 5 is judged against the model's saturated pairs in every
    // read, so a fixed STATUS value leaves it out.
    task expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string name);
      logic [31:0] value;
      logic [31:0] compared;
      read_reg(addr, value);
      compared = (addr == ADDR_STATUS) ? 32'hFFFF_FFDF : 32'hFFFF_FFFF;
      if ((value & compared) !== (expected & compared)) fail($sformatf("%s read %08h, expected %08h", name, value, expected));
    endtask

    task expect_refused(input bit write, input logic [15:0] addr, input logic [31:0] data);
      logic [3:0]  op;
      logic [31:0] rdata;
      int          id;
      command(write, addr, data, EXPECT_REFUSE, KIND_PLAIN, 0, op, rdata, id);
    endtask

    // The model treats a threshold change as exact, so no sample near it may
    // be in the pipeline while the write is in flight.
    task write_threshold(input logic [31:0] value);
      logic [3:0]  op;
      logic [31:0] rdata;
      int          id;
      int          saved_mode;
      saved_mode = int'(stim.mode);
      stim.mode = MODE_ZERO;
      cycles(12);
      model.threshold_write_begin(value);
      command(1, ADDR_THRESHOLD, value, EXPECT_ACCEPT, KIND_THRESHOLD, 0, op, rdata, id);
      stim.set_threshold(value);
      cycles(12);
      stim.mode = stim_mode_t'(saved_mode);
    endtask

    task write_window(input logic [31:0] value);
      write_reg(ADDR_WINDOW, value);
      window_reg = value;
    endtask

    task write_shift(input logic [31:0] value);
      write_reg(ADDR_OUT_SHIFT, value);
      shift_reg = {28'h0, value[3:0]};
    endtask

    task read_status(output logic [31:0] value);
      logic [3:0] op;
      int         id;
      command(0, ADDR_STATUS, 0, EXPECT_ACCEPT, KIND_STATUS, 0, op, value, id);
    endtask

    task read_status_timed(output logic [31:0] value, output longint sent, output longint answered);
      logic [3:0] op;
      int         id;
      command(0, ADDR_STATUS, 0, EXPECT_ACCEPT, KIND_STATUS, 0, op, value, id);
      sent     = ring.commands[id].send_clk;
      answered = ring.commands[id].answer_clk;
    endtask

    task clear_refused();
      write_reg(ADDR_STATUS, 32'h0000_0008);
      refused_sticky = 0;
    endtask

    task expect_missed(input bit expected, input string when);
      logic [31:0] value;
      read_reg(ADDR_STATUS, value);
      if (value[4] !== expected) fail($sformatf("STATUS %08h %s: peak-missed bit should be %0d", value, when, expected));
    endtask

    task clear_missed();
      write_reg(ADDR_STATUS, 32'h0000_0010);
    endtask

    task read_counter(input int counter, output logic [31:0] value);
      logic [3:0] op;
      int         id;
      int         read_id;
      read_id = model.counter_read_begin(counter);
      command(0, ADDR_PEAKS_CANCELLED + 16'(counter), 0, EXPECT_ACCEPT, KIND_COUNTER, read_id, op, value, id);
    endtask

    task check_counters();
      logic [31:0] value;
      for (int c = 0; c < 3; c++) read_counter(c, value);
    endtask

    task gain_write(input int index, input logic [31:0] data);
      logic [3:0]  op;
      logic [31:0] rdata;
      int          id;
      int          seq;
      seq = model.gain_access_begin(1, index, data);
      command(1, ADDR_GAIN + 16'(index), data, EXPECT_ACCEPT, KIND_GAIN, seq, op, rdata, id);
    endtask

    task gain_read(input int index, output logic [31:0] value);
      logic [3:0] op;
      int         id;
      int         seq;
      seq = model.gain_access_begin(0, index, 0);
      command(0, ADDR_GAIN + 16'(index), 0, EXPECT_ACCEPT, KIND_GAIN, seq, op, value, id);
      if (op == OP_RDATA && !model.gain_read_ok(index, value)) begin
        fail($sformatf("gain entry %0d read %08h, expected %08h", index, value, model.gain_base[index]));
      end
    endtask

    // -------------------------------------------------------------------------
    // Commands held behind a gain read
    // -------------------------------------------------------------------------
    // A read of gain entry 255 waits while a lane-1 peak arrives in every
    // pair, and the commands sent behind it wait in the command crossing, so
    // that they execute at clk edges fixed by the last peak pair.
    task held_gain_read(output int gain_id);
      int seq;
      seq = model.gain_access_begin(0, 255, 0);
      ring.send(0, ADDR_GAIN + 16'd255, 0, EXPECT_ACCEPT, KIND_GAIN, seq, gain_id);
    endtask

    // The gain read sent eight pairs before the dense peaks start at d0
    task hold_before(input longint d0, output int gain_id);
      while (stim.next_edge() < d0 - 8) @(clk_tick);
      held_gain_read(gain_id);
    endtask

    task dense_from(input longint d0, input int level);
      stim.dense_i = level;
      stim.dense_q = level;
      while (stim.next_edge() < d0) @(clk_tick);
      stim.mode = MODE_DENSE_FIXED;
    endtask

    task dense_until(input longint last);
      while (stim.next_edge() <= last) @(clk_tick);
      stim.mode = MODE_ZERO;
    endtask

    function void expect_crossed(int id, string what);
      if (ring_cycle < ring.commands[id].send_edge + 2) fail($sformatf("testbench: %s had not crossed when the peaks ended", what));
    endfunction

    task wait_both(input int first_id, input int second_id);
      ring.wait_done(first_id);
      ring.wait_done(second_id);
      dispatch_pending();
    endtask

    // =========================================================================
    // Table loading, four commands in flight
    // =========================================================================
    // Waits for the table writes of ids; ok when every one was acknowledged.
    // The model takes each acknowledged gain entry.
    task wait_loaded(ref int ids [$], input bit gains, output bit ok);
      ok = 1;
      foreach (ids[n]) begin
        ring.wait_done(ids[n]);
        if (ring.commands[ids[n]].op != OP_ACK) ok = 0;
        else if (gains) model.set_gain(ring.commands[ids[n]].aux, ring.commands[ids[n]].wdata);
      end
      dispatch_pending();
    endtask

    task load_gains(input int case_index);
      int ids [$];
      int id;
      int first;
      bit ok;
      if (model.kernel_in_service() != KERNEL_NONE) fail("testbench: bulk gain load with a kernel in service");
      first = gain_index(longint'(case_threshold[case_index]));
      for (int i = first; i < 256; i++) begin
        ring.send(1, ADDR_GAIN + 16'(i), case_gain[case_index][i], EXPECT_ACCEPT, KIND_PLAIN, i, id);
        ids.push_back(id);
      end
      wait_loaded(ids, 1, ok);
    endtask

    task load_twiddles();
      int ids [$];
      int id;
      bit ok;
      for (int k = 0; k < 256; k++) begin
        ring.send(1, ADDR_TWIDDLE + 16'(k), twiddles[k], EXPECT_ACCEPT, KIND_PLAIN, k, id);
        ids.push_back(id);
      end
      wait_loaded(ids, 0, ok);
      twiddles_loaded = ok;
    endtask

    task load_spectrum(input int which);
      int ids [$];
      int id;
      bit ok;
      spectrum_loaded = -1;
      for (int f = 0; f < 1024; f++) begin
        ring.send(1, ADDR_SPECTRUM + 16'(f), which == 0 ? spectrum_a[f] : spectrum_b[f],
                    EXPECT_ACCEPT, KIND_PLAIN, f, id);
        ids.push_back(id);
      end
      wait_loaded(ids, 0, ok);
      if (ok) spectrum_loaded = which;
    endtask

    task load_settings(input int case_index);
      write_threshold(case_threshold[case_index]);
      write_window(case_window[case_index]);
      write_shift(case_shift[case_index]);
    endtask

    task load_case(input int case_index);
      load_gains(case_index);
      load_twiddles();
      load_spectrum(case_index / 2);
      load_settings(case_index);
    endtask

    // =========================================================================
    // Kernel engine
    // =========================================================================
    function int expected_kernel();
      if (!twiddles_loaded || spectrum_loaded < 0) return KERNEL_UNKNOWN;
      for (int c = 0; c < NUM_CASES; c++) begin
        if (case_spectrum[c] == spectrum_loaded && case_window[c] == window_reg && case_shift[c] == shift_reg) return c;
      end
      return KERNEL_UNKNOWN;
    endfunction

    function string kernel_name(int kernel);
      if (kernel >= 0) return case_name[kernel];
      if (kernel == KERNEL_NONE) return "none";
      return "unknown";
    endfunction

    task plan_change_send(output int id);
      model.plan_change_sent(expected_kernel());
      ring.send(1, ADDR_PLAN_CHANGE, $urandom(), EXPECT_ACCEPT, KIND_PLAN, 0, id);
    endtask

    // A STATUS read sent right ahead of the command executes just before it,
    // so it shows whether the command meets a waiting kernel.
    task plan_change_probed(output int id, output bit found_ready, output longint probe_answer);
      int probe;
      ring.send(0, ADDR_STATUS, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, probe);
      plan_change_send(id);
      ring.wait_done(probe);
      ring.wait_done(id);
      dispatch_pending();
      found_ready  = ring.commands[probe].rdata[1];
      probe_answer = ring.commands[probe].answer_clk;
    endtask

    task plan_change(output int id);
      plan_change_send(id);
      ring.wait_done(id);
      dispatch_pending();
    endtask

    // Polls STATUS until kernel-ready. The bound from above runs from the
    // command's send to the answer that shows ready, the bound from below from
    // the command's answer to the send of the last poll that did not.
    task wait_ready(input int plan_id, output longint upper, output longint lower, input bit check_limit = 1);
      logic [31:0] value;
      longint      sent;
      longint      answered;
      longint      previous_sent;
      bit          first;
      previous_sent = -1;
      upper = -1;
      lower = 0;
      first = 1;
      ring.wait_done(plan_id);
      dispatch_pending();
      forever begin
        read_status_timed(value, sent, answered);
        if (value[1]) begin
          upper = answered - ring.commands[plan_id].send_clk;
          if (previous_sent >= 0) lower = previous_sent - ring.commands[plan_id].answer_clk;
          break;
        end
        if (first && !value[2]) begin
          fail($sformatf("STATUS %08h right after a plan-change command: engine not busy", value));
        end
        first = 0;
        previous_sent = sent;
        if (clk_cycle - ring.commands[plan_id].send_clk > REGEN_LIMIT + 2000) begin
          fail("kernel-ready never set after a plan-change command");
          break;
        end
      end
      if (check_limit && upper > REGEN_LIMIT) begin
        fail($sformatf("regeneration took up to %0d cycles from the command, limit %0d", upper, REGEN_LIMIT));
      end
      read_reg(ADDR_REGEN_CYCLES, value);
      if (upper >= 0 && (longint'(value) > upper || longint'(value) < lower)) begin
        fail($sformatf("REGEN_CYCLES %0d outside the measured %0d to %0d", value, lower, upper));
      end
    endtask

    task swap_kernel();
      logic [31:0] value;
      stim.pulse_sync(1);
      cycles(10);
      read_status(value);
    endtask

    task build_and_swap(output longint upper);
      int     id;
      longint lower;
      plan_change(id);
      wait_ready(id, upper, lower);
      swap_kernel();
      if (model.kernel_in_service() != expected_kernel()) begin
        fail($sformatf("model holds kernel %s in service, expected %s",
                       kernel_name(model.kernel_in_service()), kernel_name(expected_kernel())));
      end
    endtask

    // =========================================================================
    // Start and end of every run
    // =========================================================================
    task start_run();
      logic [31:0] value;
      load_cases();

      // both resets held from time zero at their minimum lengths
      while (stim.rst_n !== 1'b1 || ring.ring_rst_n !== 1'b1) @(ring_tick);
      ring_cycles(6);

      read_reg(ADDR_CONFIG, value);
      if (value !== CONFIG_VALUE) begin
        fail($sformatf("CONFIG read %08h, expected NUM_GENERATORS %0d, table parity and latency 80", value, RELEASE_GENERATORS));
      end
      if (value[3:0] >= 1 && value[3:0] <= 3) model.set_generators(int'(value[3:0]));

      // a short burst measures the latency
      stim.mode = MODE_NOISE;
      cycles(120);
      stim.mode = MODE_IDLE;
      cycles(100);
    endtask

    task finish_run();
      stim.mode = MODE_IDLE;
      heartbeat_on = 0;
      cycles(200);
      ring_cycles(10);
      dispatch_pending();
      if (ring.outstanding_count() != 0) fail("commands still unanswered at the end of the run");
      if (model.latency_measured == 0) fail("latency was never measured");
      else $display("FIGURE latency_cycles %0d", model.latency_figure);
      if (samples_figure >= 0.0) $display("FIGURE samples_per_cycle %0.3f", samples_figure);
      if (regen_figure >= 0) $display("FIGURE regen_cycles %0d", regen_figure);
      $display("run %s: %0d output pairs checked, %0d grants modelled, %0d ring answers, %0d words forwarded",
               test_name, model.checked_pairs, model.grants_seen, ring.answer_words, ring.forwarded_words);
      $display("ring: %0d free pairs passed an answer not yet due, the closest %s, %s and %s edges before due (register, table, gain)",
               ring.pairs_checked, ring.closest_text(0), ring.closest_text(1), ring.closest_text(2));
      $display("model counters: %0d cancelled, %0d dropped, %0d blocked; at most %0d open hypotheses",
               model.count_of(CNT_CANCELLED), model.count_of(CNT_DROPPED), model.count_of(CNT_BLOCKED),
               model.most_hypotheses);
      $display("peak missed: %0d STATUS reads judged, %0d with the flag set", model.missed_reads, model.missed_reads_set);
      $display("output saturated: %0d STATUS reads judged, %0d with the flag set, %0d saturated pairs taken by out_data",
               model.saturated_reads, model.saturated_reads_set, model.saturated_pairs);
      $display("table parity: %0d STATUS reads judged, %0d with bit 6 set, %0d read while either value was allowed",
               parity_reads, parity_reads_set, parity_reads_free);
      if (parity_checks > 0) $display("table parity: %0d checks of bit 6 and PARITY_ERROR, %0d with bit 6 set", parity_checks, parity_checks_set);
      foreach (states_hit[s]) $display("engine state %s reached by %0d commands", s, states_hit[s]);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    // =========================================================================
    // Run: workload
    // =========================================================================
    // Reads the counters while no peak is in flight and compares what a
    // reference stream added with its file
    task stream_counts_check(input int which, input logic [31:0] start_counts [2]);
      logic [31:0] end_counts [2];
      read_counter(CNT_CANCELLED, end_counts[0]);
      read_counter(CNT_DROPPED, end_counts[1]);
      if (end_counts[0] - start_counts[0] !== stream_counts[which][0] || end_counts[1] - start_counts[1] !== stream_counts[which][1]) begin
        fail($sformatf("reference stream %0d: %0d cancelled and %0d dropped, the case file gives %0d and %0d",
                       which, end_counts[0] - start_counts[0], end_counts[1] - start_counts[1], stream_counts[which][0], stream_counts[which][1]));
      end
    endtask

    task run_stream(input int which);
      logic [31:0] start_counts [2];
      stim.mode = MODE_ZERO;
      cycles(150);
      read_counter(CNT_CANCELLED, start_counts[0]);
      read_counter(CNT_DROPPED, start_counts[1]);
      stim.mode_after_stream = MODE_ZERO;
      stim.start_stream();
      cycles(4);
      model.stream_begin(stim.stream_first_edge, 4000, which);
      until_cycle(stim.stream_first_edge + 4000 + LATENCY + 80);
      stream_counts_check(which, start_counts);
    endtask

    task load_gains_live(input int case_index);
      int ids [$];
      int id;
      int seq;
      for (int i = gain_index(longint'(case_threshold[case_index])); i < 256; i++) begin
        seq = model.gain_access_begin(1, i, case_gain[case_index][i]);
        ring.send(1, ADDR_GAIN + 16'(i), case_gain[case_index][i], EXPECT_ACCEPT, KIND_GAIN, seq, id);
        ids.push_back(id);
      end
      foreach (ids[n]) ring.wait_done(ids[n]);
      dispatch_pending();
    endtask

    task test_workload();
      longint upper;
      longint lower;
      int     id;
      logic [31:0] value;
      start_run();
      load_case(0);
      // every table word written, then the parity check enabled for the
      // rest of the run (release 5.0)
      load_low_gains(0);
      set_parity_control(3'b001);
      build_and_swap(upper);
      cycles(200);

      // sustained traffic from here to the end: the a_hann reference stream
      model.measure_begin();
      run_stream(0);

      // the next plan loaded while the engine is idle and the traffic runs,
      // then a live plan change
      stim.mode = MODE_PEAKY;
      stim.peak_rate = 8;
      load_spectrum(1);
      set_case_settings(3);
      plan_change(id);
      wait_ready(id, upper, lower);
      regen_figure = int'(upper);

      // threshold and gains of plan b, then the swap and its reference stream
      write_threshold(case_threshold[3]);
      stim.mode = MODE_ZERO;
      load_gains_live(3);
      swap_kernel();
      if (model.kernel_in_service() != 3) fail("model did not take b_hamming into service");
      run_stream(1);

      stim.mode = MODE_PEAKY;
      cycles(1500);
      model.measure_end();
      samples_figure = model.samples_per_cycle();
      if (samples_figure < 2.0) fail($sformatf("sustained traffic gave %0.3f samples a cycle", samples_figure));
      stim.mode = MODE_IDLE;
      cycles(300);
      check_counters();
      read_status(value);
      expect_parity(0, 32'h0, "after the workload with the check enabled");
      expect_reg(ADDR_PARITY_CONTROL, 32'h1, "PARITY_CONTROL after the workload");
      finish_run();
    endtask

    // =========================================================================
    // Run: peaks
    // =========================================================================
    // A negative count is not checked
    task peak_sequence(input int offsets [$], input int lanes [$], input int cancelled, input int dropped);
      longint base;
      longint start_cancelled;
      longint start_dropped;
      start_cancelled = model.count_of(CNT_CANCELLED);
      start_dropped = model.count_of(CNT_DROPPED);
      base = stim.next_edge() + 20;
      foreach (offsets[k]) stim.schedule_peak(base + offsets[k], lanes[k]);
      until_cycle(base + offsets[offsets.size() - 1] + 220);
      if (cancelled >= 0 && model.count_of(CNT_CANCELLED) - start_cancelled != cancelled) begin
        fail($sformatf("peak sequence: %0d cancelled, the sequence is built for %0d",
                       model.count_of(CNT_CANCELLED) - start_cancelled, cancelled));
      end
      if (dropped >= 0 && model.count_of(CNT_DROPPED) - start_dropped != dropped) begin
        fail($sformatf("peak sequence: %0d dropped, the sequence is built for %0d",
                       model.count_of(CNT_DROPPED) - start_dropped, dropped));
      end
      check_counters();
    endtask

    task test_peaks();
      longint upper;
      int offsets [$];
      int lanes [$];
      int generators;
      int transitions [6];
      start_run();
      load_case(3);
      build_and_swap(upper);
      generators = model.num_generators;
      stim.mode = MODE_NOISE;
      cycles(300);

      for (int round = 0; round < 2; round++) begin
        // lane-1, then lane-0, peaks every 64 pairs
        for (int lane = 1; lane >= 0; lane--) begin
          offsets.delete(); lanes.delete();
          for (int k = 0; k < 8; k++) begin
            offsets.push_back(64 * k);
            lanes.push_back(lane);
          end
          peak_sequence(offsets, lanes, 8, 0);
        end

        // every generator taken again exactly 128 pairs after its grant,
        // with each order of lanes: 1-0, 0-1, 1-1, 0-0
        transitions = '{1, 0, 1, 1, 0, 0};
        offsets.delete(); lanes.delete();
        for (int k = 0; k < 6 * generators; k++) begin
          offsets.push_back((128 * k) / generators);
          lanes.push_back(transitions[k / generators] ^ (round == 1 && k % generators == 1));
        end
        peak_sequence(offsets, lanes, 6 * generators, 0);

        // every generator busy: one peak more than there are generators,
        // twice, 128 pairs apart
        offsets.delete(); lanes.delete();
        for (int cluster = 0; cluster < 2; cluster++) begin
          for (int k = 0; k <= generators; k++) begin
            offsets.push_back(128 * cluster + 3 * k);
            lanes.push_back($urandom_range(1));
          end
        end
        offsets.push_back(128 * 2 - 1);
        lanes.push_back($urandom_range(1));
        if (round == 0) expect_missed(0, "before the first dropped peak");
        peak_sequence(offsets, lanes, 2 * generators, 3);
        if (round == 0) begin
          expect_missed(1, "after dropped peaks");
          clear_missed();
          expect_missed(0, "after its own clear");
        end

        // spacings around a span shared out between the generators
        offsets.delete(); lanes.delete();
        begin
          int at;
          at = 0;
          for (int k = 0; k < 14; k++) begin
            offsets.push_back(at);
            lanes.push_back($urandom_range(1));
            at += 128 / generators - 4 + $urandom_range(8);
          end
        end
        peak_sequence(offsets, lanes, -1, -1);
      end

      // random peaks with saturation, counters read while they advance
      stim.mode = MODE_PEAKY;
      stim.peak_rate = 30;
      for (int k = 0; k < 4; k++) begin
        cycles(400);
        check_counters();
      end
      finish_run();
    endtask

    // =========================================================================
    // Run: gain
    // =========================================================================
    function int peak_gain_index();
      longint unsigned low;
      low = longint'(stim.peak_floor) * longint'(stim.peak_floor);
      return gain_index(low) + $urandom_range(255 - gain_index(low));
    endfunction

    // Distinct gains, with entries 128 apart (leading-one positions 16 apart)
    // about half the scale apart, so that a wrong top bit of the index
    // changes the error even of a small peak.
    function logic [31:0] synthetic_gain(int index);
      return {8'h00, 8'(index), 16'(65535 - 255 * index)};
    endfunction

    task load_synthetic_gains();
      int ids [$];
      int id;
      int seq;
      for (int i = 0; i < 256; i++) begin
        seq = model.gain_access_begin(1, i, synthetic_gain(i));
        ring.send(1, ADDR_GAIN + 16'(i), synthetic_gain(i), EXPECT_ACCEPT, KIND_GAIN, seq, id);
        ids.push_back(id);
      end
      foreach (ids[n]) ring.wait_done(ids[n]);
      dispatch_pending();
    endtask

    // One peak at every leading-one position from 2 to 31 in each lane, on a
    // zero background, spaced so that a generator is always free. A sample
    // equal to the threshold goes first and must not qualify.
    task low_threshold_peaks(input longint unsigned threshold);
      longint base;
      longint start_cancelled;
      longint start_dropped;
      int     spacing;
      int     count;
      int     i;
      int     q;
      spacing = 128 / model.num_generators + 4;
      start_cancelled = model.count_of(CNT_CANCELLED);
      start_dropped = model.count_of(CNT_DROPPED);
      base = stim.next_edge() + 20;
      stim.schedule_sample(base, 1, 2, 0);
      count = 0;
      for (int round = 0; round < 2; round++) begin
        for (int position = 2; position < 32; position++) begin
          for (int lane = 0; lane < 2; lane++) begin
            if (!stim.sized_sample(position, threshold, i, q)) begin
              fail($sformatf("testbench: no sample found with its leading one at bit %0d", position));
              continue;
            end
            count++;
            stim.schedule_sample(base + spacing * count, lane ^ round, i, q);
          end
        end
      end
      until_cycle(base + spacing * count + 220);
      if (model.count_of(CNT_CANCELLED) - start_cancelled != count ||
          model.count_of(CNT_DROPPED) != start_dropped) begin
        fail($sformatf("low threshold: %0d cancelled and %0d dropped, the sequence is built for %0d and none",
                       model.count_of(CNT_CANCELLED) - start_cancelled,
                       model.count_of(CNT_DROPPED) - start_dropped, count));
      end
      check_counters();
    endtask

    task test_gain();
      longint      upper;
      logic [31:0] value;
      int          index;
      start_run();
      load_case(0);
      build_and_swap(upper);

      // sparse peaks: an access finds a free lookup at once
      stim.mode = MODE_NOISE;
      heartbeat_period = 30;
      heartbeat_on = 1;
      for (int k = 0; k < 6; k++) begin
        index = peak_gain_index();
        gain_write(index, {16'($urandom()), 16'($urandom_range(20000, 60000))});
        gain_read(index, value);
        cycles(40);
      end
      check_counters();
      heartbeat_on = 0;

      // a peak in every pair: each access blocks at most one peak
      stim.dense_gap_period = 0;
      stim.mode = MODE_DENSE_LANE1;
      cycles(100);
      for (int k = 0; k < 5; k++) begin
        index = peak_gain_index();
        gain_write(index, {16'($urandom()), 16'($urandom_range(20000, 60000))});
        check_counters();
        cycles($urandom_range(200));
      end
      gain_read(peak_gain_index(), value);
      check_counters();

      // lane 0 dense, with one free pair every 100: no access blocks
      stim.mode = MODE_DENSE_LANE0;
      stim.dense_gap_period = 100;
      cycles(100);
      for (int k = 0; k < 4; k++) begin
        gain_write(peak_gain_index(), {16'($urandom()), 16'($urandom_range(20000, 60000))});
        cycles($urandom_range(100));
      end
      check_counters();

      // runs of 128 and 129 peak pairs
      for (int period = 129; period <= 130; period++) begin
        stim.mode = MODE_DENSE_LANE1;
        stim.dense_gap_period = period;
        cycles(50);
        for (int k = 0; k < 4; k++) begin
          gain_write(peak_gain_index(), {16'($urandom()), 16'($urandom_range(20000, 60000))});
          cycles($urandom_range(150));
        end
        check_counters();
      end

      stim.mode = MODE_NOISE;
      stim.dense_gap_period = 0;
      cycles(300);
      check_counters();

      // low threshold and a table of distinct gains: small peaks reach the
      // low entries, and every leading-one position selects its own gains
      stim.mode = MODE_ZERO;
      write_threshold(32'd4);
      load_synthetic_gains();
      cycles(100);
      expect_missed(1, "after blocked and dropped peaks");
      clear_missed();
      low_threshold_peaks(4);
      expect_missed(0, "after peaks that were all granted");
      finish_run();
    endtask

    // =========================================================================
    // Run: ring
    // =========================================================================
    // A random word written to a table entry and read right behind, the read
    // and the word kept for the later check
    task write_read_pair(input logic [15:0] addr, ref int ids [$], ref logic [31:0] expected [$], output logic [31:0] data);
      int id;
      data = $urandom();
      ring.send(1, addr, data, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      ring.send(0, addr, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      ids.push_back(id);
      expected.push_back(data);
    endtask

    task test_ring();
      logic [31:0] value;
      logic [31:0] data;
      int          id;
      int          ids [$];
      logic [31:0] expected [$];
      int          index;
      longint      upper;
      longint      lower;
      int          spectrum_addr;
      logic [31:0] spectrum_value;
      int          first;
      int          fifth;
      start_run();

      // values after reset
      expect_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF, "THRESHOLD");
      expect_reg(ADDR_WINDOW, 32'h4000_4000, "WINDOW");
      expect_reg(ADDR_OUT_SHIFT, 32'h0, "OUT_SHIFT");
      expect_reg(ADDR_STATUS, 32'h0, "STATUS");
      expect_reg(ADDR_PEAKS_CANCELLED, 32'h0, "PEAKS_CANCELLED");
      expect_reg(ADDR_PEAKS_DROPPED, 32'h0, "PEAKS_DROPPED");
      expect_reg(ADDR_PEAKS_BLOCKED, 32'h0, "PEAKS_BLOCKED");
      expect_reg(ADDR_REGEN_CYCLES, 32'h0, "REGEN_CYCLES");
      expect_reg(ADDR_PLAN_CHANGE, 32'h0, "PLAN_CHANGE");
      expect_reg(ADDR_PARITY_CONTROL, 32'h0, "PARITY_CONTROL");
      expect_reg(ADDR_PARITY_ERROR, 32'h0, "PARITY_ERROR");
      cycles(100);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after a read of PLAN_CHANGE");

      // read-write registers, a read right behind each write
      for (int k = 0; k < 4; k++) begin
        data = $urandom();
        ring.send(1, ADDR_WINDOW, data, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.send(0, ADDR_WINDOW, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.wait_done(id);
        if (ring.commands[id].rdata !== data) fail($sformatf("WINDOW read %08h right after writing %08h", ring.commands[id].rdata, data));
        data = $urandom();
        ring.send(1, ADDR_OUT_SHIFT, data, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.send(0, ADDR_OUT_SHIFT, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.wait_done(id);
        if (ring.commands[id].rdata !== {28'h0, data[3:0]}) fail($sformatf("OUT_SHIFT read %08h after writing %08h", ring.commands[id].rdata, data));
        data = $urandom() | 32'h8000_0000;
        model.threshold_write_begin(data);
        ring.send(1, ADDR_THRESHOLD, data, EXPECT_ACCEPT, KIND_THRESHOLD, 0, id);
        ring.send(0, ADDR_THRESHOLD, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.wait_done(id);
        dispatch_pending();
        if (ring.commands[id].rdata !== data) fail($sformatf("THRESHOLD read %08h right after writing %08h", ring.commands[id].rdata, data));
      end
      // PARITY_CONTROL keeps bits 2:0, each value with a read right behind;
      // with the tables unloaded and no table read, enabling the check sets
      // nothing
      for (int k = 0; k < 8; k++) begin
        data = ($urandom() & 32'hFFFF_FFF8) | 32'(k ^ 3);
        ring.send(1, ADDR_PARITY_CONTROL, data, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.send(0, ADDR_PARITY_CONTROL, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.wait_done(id);
        if (ring.commands[id].rdata !== {29'h0, data[2:0]}) begin
          fail($sformatf("PARITY_CONTROL read %08h right after writing %08h", ring.commands[id].rdata, data));
        end
      end
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after PARITY_CONTROL writes");
      expect_reg(ADDR_PARITY_ERROR, 32'h0, "PARITY_ERROR after PARITY_CONTROL writes");
      write_reg(ADDR_PARITY_CONTROL, 32'h0);
      write_window(32'h4000_4000);
      write_shift(32'h0);
      write_threshold(32'hFFFF_FFFF);

      // read-only registers take writes without effect
      write_reg(ADDR_PEAKS_CANCELLED, 32'h1234_5678);
      write_reg(ADDR_PEAKS_DROPPED, 32'h1234_5678);
      write_reg(ADDR_PEAKS_BLOCKED, 32'h1234_5678);
      write_reg(ADDR_REGEN_CYCLES, 32'h1234_5678);
      write_reg(ADDR_CONFIG, 32'h1234_5678);
      write_reg(ADDR_STATUS, 32'hFFFF_FFF7);
      write_reg(ADDR_PARITY_ERROR, 32'h1234_5678);
      expect_reg(ADDR_PARITY_ERROR, 32'h0, "PARITY_ERROR after a write");
      expect_reg(ADDR_PEAKS_CANCELLED, 32'h0, "PEAKS_CANCELLED after a write");
      expect_reg(ADDR_PEAKS_DROPPED, 32'h0, "PEAKS_DROPPED after a write");
      expect_reg(ADDR_PEAKS_BLOCKED, 32'h0, "PEAKS_BLOCKED after a write");
      expect_reg(ADDR_REGEN_CYCLES, 32'h0, "REGEN_CYCLES after a write");
      expect_reg(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after a write");

      // every table in IDLE, write then read, pipelined
      ids.delete(); expected.delete();
      for (int k = 0; k < 48; k++) begin
        if (k < 8) index = k;
        else if (k < 16) index = 1016 + (k - 8);
        else index = $urandom_range(1023);
        write_read_pair(ADDR_SPECTRUM + 16'(index), ids, expected, data);
        if (k == 20) begin
          spectrum_addr = index;
          spectrum_value = data;
        end
      end
      for (int k = 0; k < 24; k++) begin
        index = (k < 4) ? k : (k < 8) ? 248 + k : $urandom_range(255);
        write_read_pair(ADDR_TWIDDLE + 16'(index), ids, expected, data);
      end
      for (int k = 0; k < 24; k++) begin
        index = (k < 4) ? k : (k < 8) ? 248 + k : $urandom_range(255);
        write_read_pair(ADDR_GAIN + 16'(index), ids, expected, data);
        model.set_gain(index, data);
      end
      foreach (ids[n]) begin
        ring.wait_done(ids[n]);
        if (ring.commands[ids[n]].rdata !== expected[n]) begin
          fail($sformatf("table address %04h read %08h right after writing %08h",
                         ring.commands[ids[n]].addr, ring.commands[ids[n]].rdata, expected[n]));
        end
      end

      // unmapped addresses
      begin
        logic [15:0] unmapped [11];
        unmapped = '{16'h000C, 16'h000F, 16'h0010, 16'h0FFF, 16'h1500, 16'h17FF,
                     16'h1900, 16'h1FFF, 16'h2000, 16'h8004, 16'hFFFF};
        foreach (unmapped[a]) begin
          expect_refused(0, unmapped[a], 0);
          expect_refused(1, unmapped[a], $urandom());
        end
      end
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after unmapped accesses");

      // forwarding and answers at every spacing of idle words
      for (int gap = 0; gap <= 3; gap++) begin
        ids.delete();
        for (int k = 0; k < 12; k++) begin
          ring.queue_foreign(4'($urandom_range(1, 15)), 4'($urandom_range(15)), $urandom());
          ring.queue_idle(gap);
          if (k % 3 == 0) begin
            ring.queue_foreign(4'h0, 4'(OP_ACK + $urandom_range(2)), $urandom());
            ring.queue_idle(gap);
          end
          if (k % 2 == 0) begin
            ring.send(0, ADDR_CONFIG, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
            ids.push_back(id);
            ring.queue_idle(gap);
          end
        end
        foreach (ids[n]) begin
          ring.wait_done(ids[n]);
          if (ring.commands[ids[n]].rdata !== CONFIG_VALUE) fail("CONFIG read wrong among forwarded packets");
        end
      end

      // an answer held back by a stream with no idle slot
      ring.send(0, ADDR_WINDOW, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      for (int k = 0; k < 30; k++) ring.queue_foreign(4'($urandom_range(1, 15)), OP_WRITE, $urandom());
      ring.wait_done(id);
      ring.drain();
      ring_cycles(8);

      // four commands outstanding, the fifth refused: a gain read waits behind
      // a peak in every pair, so none is answered before the fifth arrives
      write_threshold(case_threshold[0]);
      stim.dense_gap_period = 0;
      stim.mode = MODE_DENSE_LANE1;
      cycles(40);
      begin
        int seq;
        seq = model.gain_access_begin(0, 250, 0);
        ring.send(0, ADDR_GAIN + 16'd250, 0, EXPECT_ACCEPT, KIND_GAIN, seq, first);
      end
      for (int k = 0; k < 3; k++) ring.send(0, ADDR_WINDOW, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      fifth = ring.queue_command(0, ADDR_WINDOW, 0, EXPECT_REFUSE, KIND_PLAIN, 0);
      ring.wait_done(fifth);
      if (ring.commands[first].answer_edge < ring.commands[fifth].send_edge) begin
        fail("the first of four commands was answered before the fifth arrived, so the limit was not exercised");
      end
      expect_reg(ADDR_WINDOW, 32'h4000_4000, "WINDOW after a refused command");
      stim.mode = MODE_IDLE;
      write_threshold(32'hFFFF_FFFF);

      // spectrum and twiddles refused while the engine runs
      plan_change(id);
      read_status(value);
      if (!value[2]) fail($sformatf("STATUS %08h: engine not busy after a plan-change command", value));
      expect_refused(1, ADDR_SPECTRUM + 16'(spectrum_addr), ~spectrum_value);
      refused_sticky = 1;
      read_status(value);
      expect_refused(0, ADDR_TWIDDLE + 16'd7, 0);
      gain_write(3, 32'h0000_1234);
      write_window(32'h4000_4000);
      clear_refused();
      read_status(value);
      expect_refused(0, ADDR_SPECTRUM + 16'd1023, 0);
      expect_refused(1, ADDR_TWIDDLE + 16'd255, 32'h1);
      refused_sticky = 1;
      read_status(value);
      wait_ready(id, upper, lower);

      // accepted in READY, and the refused write left no trace
      begin
        logic [31:0] readback;
        read_reg(ADDR_SPECTRUM + 16'(spectrum_addr), readback);
        if (readback !== spectrum_value) fail($sformatf("spectrum entry %0d read %08h after a refused write, expected %08h",
                                                        spectrum_addr, readback, spectrum_value));
      end
      write_reg(ADDR_SPECTRUM + 16'd5, 32'hA5A5_5A5A);
      expect_reg(ADDR_SPECTRUM + 16'd5, 32'hA5A5_5A5A, "spectrum entry 5 in READY");
      write_reg(ADDR_TWIDDLE + 16'd9, 32'h0123_4567);
      expect_reg(ADDR_TWIDDLE + 16'd9, 32'h0123_4567, "twiddle entry 9 in READY");
      read_status(value);
      clear_refused();
      read_status(value);
      finish_run();
    endtask

    // =========================================================================
    // Run: core reset
    // =========================================================================
    // rst_n, and the bench's copies of the registers at their reset values
    function void core_reset_start(input int length);
      stim.core_reset(length);
      window_reg = 32'h4000_4000;
      shift_reg = 32'h0;
      refused_sticky = 0;
      stim.set_threshold(32'hFFFF_FFFF);
    endfunction

    task core_reset_now(input int length);
      core_reset_start(length);
      while (stim.in_reset()) @(clk_tick);
      cycles(4);
    endtask

    // rst_n with a kernel waiting for frame_sync, then frame_sync pulses:
    // STATUS stays zero, so no kernel is swapped in
    task reset_kernel_waiting(input int sync_cycles, input int settle);
      core_reset_now(CORE_RESET_MIN);
      ring_cycles(8);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after core reset with a kernel waiting");
      stim.pulse_sync(sync_cycles);
      cycles(settle);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after frame_sync following core reset");
      write_threshold(case_threshold[0]);
    endtask

    task expect_core_defaults();
      expect_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF, "THRESHOLD after core reset");
      expect_reg(ADDR_WINDOW, 32'h4000_4000, "WINDOW after core reset");
      expect_reg(ADDR_OUT_SHIFT, 32'h0, "OUT_SHIFT after core reset");
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after core reset");
      expect_reg(ADDR_PEAKS_CANCELLED, 32'h0, "PEAKS_CANCELLED after core reset");
      expect_reg(ADDR_PEAKS_DROPPED, 32'h0, "PEAKS_DROPPED after core reset");
      expect_reg(ADDR_PEAKS_BLOCKED, 32'h0, "PEAKS_BLOCKED after core reset");
      expect_reg(ADDR_REGEN_CYCLES, 32'h0, "REGEN_CYCLES after core reset");
    endtask

    task test_reset_core();
      logic [31:0] value;
      logic [3:0]  op;
      int          id;
      int          ids [$];
      int          write_id;
      int          read_id;
      logic [31:0] old_value;
      logic [31:0] new_value;
      longint      upper;
      longint      lower;
      start_run();

      // mid-traffic at the minimum length, pairs valid straight after
      stim.garbage_when_invalid = 1;
      for (int k = 0; k < 4; k++) begin
        write_window($urandom());
        write_shift($urandom());
        stim.mode = MODE_NOISE;
        stim.valid_percent = (k % 2 == 0) ? 100 : 70;
        cycles(150 + $urandom_range(60));
        core_reset_now(CORE_RESET_MIN);
        stim.valid_percent = 100;
        cycles(100);
        expect_core_defaults();
      end

      // commands while the core is in reset, and in the first ring cycle after
      stim.core_reset(1500);
      ring_cycles(5);
      for (int k = 0; k < 4; k++) begin
        logic [31:0] ignored;
        command(0, ADDR_CONFIG, 0, EXPECT_REFUSE, KIND_PLAIN, 0, op, ignored, id);
      end
      command(1, ADDR_WINDOW, 32'h1111_2222, EXPECT_REFUSE, KIND_PLAIN, 0, op, value, id);
      while (stim.in_reset()) @(ring_tick);
      ring.send(0, ADDR_CONFIG, 0, EXPECT_EITHER, KIND_PLAIN, 0, id);
      ring.wait_done(id);
      if (ring.commands[id].op == OP_RDATA && ring.commands[id].rdata !== CONFIG_VALUE) begin
        fail("CONFIG read wrong in the first ring cycle after core reset");
      end
      ring_cycles(8);
      expect_core_defaults();

      // core reset in each ring cycle of a command in flight
      for (int d = 0; d < 14; d++) begin
        int index;
        logic [31:0] readback;
        index = 16 + d;
        gain_read(index, old_value);
        new_value = $urandom();
        ring.send(1, ADDR_GAIN + 16'(index), new_value, EXPECT_ACCEPT, KIND_PLAIN, 0, write_id);
        ring.send(0, ADDR_CONFIG, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, read_id);
        while (ring.commands[write_id].send_edge > ring_cycle) @(ring_tick);
        ring_cycles(d);
        cycles($urandom_range(7));
        stim.core_reset(CORE_RESET_MIN);
        while (stim.in_reset()) @(clk_tick);
        ring.wait_done(write_id);
        ring.wait_done(read_id);
        ring_cycles(8);
        if (ring.commands[read_id].op == OP_RDATA && ring.commands[read_id].rdata !== CONFIG_VALUE) begin
          fail("CONFIG read wrong around a core reset");
        end
        read_reg(ADDR_GAIN + 16'(index), readback);
        if (ring.commands[write_id].op == OP_ACK) begin
          if (readback !== new_value) fail($sformatf("gain entry %0d: write acknowledged before core reset, read %08h", index, readback));
        end else if (readback !== new_value && readback !== old_value) begin
          fail($sformatf("gain entry %0d read %08h, neither the old %08h nor the new %08h", index, readback, old_value, new_value));
        end
        model.set_gain(index, readback);
      end
      window_reg = 32'h4000_4000;
      shift_reg = 32'h0;
      expect_core_defaults();

      // core reset while the engine runs
      plan_change(id);
      cycles(600);
      core_reset_now(CORE_RESET_MIN);
      ring_cycles(8);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after core reset during a regeneration");
      cycles(3000);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS long after core reset during a regeneration");

      // core reset while a swap is pending: nothing is swapped in afterwards
      plan_change(id);
      wait_ready(id, upper, lower);
      reset_kernel_waiting(3, 20);
      stim.mode = MODE_PEAKY;
      stim.peak_rate = 30;
      cycles(800);
      expect_reg(ADDR_PEAKS_CANCELLED, 32'h0, "PEAKS_CANCELLED with no kernel in service");
      expect_reg(ADDR_PEAKS_DROPPED, 32'h0, "PEAKS_DROPPED with no kernel in service");
      stim.pulse_sync(1);
      cycles(300);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after a second frame_sync");

      // mid-traffic once more, with peaks
      core_reset_now(CORE_RESET_MIN);
      cycles(200);
      finish_run();
    endtask

    // =========================================================================
    // Run: ring reset
    // =========================================================================
    task ring_reset_now(input int length);
      ring.ring_reset(length);
      ring_cycles(1);
      while (ring.in_reset()) @(ring_tick);
    endtask

    // Foreign words in the three ignored slots, then a command in the first
    // slot the slice takes and a foreign packet after it
    task after_ring_reset(output int id);
      ring.idle_after_reset(1);
      ring.foreign_after_reset(4'h3, OP_WRITE, $urandom());
      ring.idle_after_reset(1);
      id = ring.queue_command_after_reset(0, ADDR_THRESHOLD, 0, EXPECT_ACCEPT, KIND_PLAIN, 0);
      ring.foreign_after_reset(4'h5, OP_READ, $urandom());
    endtask

    task reset_ring_steps();
      logic [31:0] value;
      int          id;
      int          ids [$];
      int          gain_id;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          seq;
      write_threshold(32'hF000_0000);

      // mid-traffic on both sides, at the minimum length
      stim.mode = MODE_NOISE;
      for (int k = 0; k < 5; k++) begin
        for (int p = 0; p < 6; p++) begin
          ring.queue_foreign(4'($urandom_range(1, 15)), 4'($urandom_range(15)), $urandom());
          ring.queue_idle($urandom_range(3));
          ring.send(0, ADDR_WINDOW, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        end
        ring_cycles($urandom_range(4, 12));
        after_ring_reset(id);
        ring_reset_now(RING_RESET_MIN);
        ring.wait_done(id);
        if (ring.commands[id].dropped) fail("command in the first slot after ring reset was not taken");
        else if (ring.commands[id].rdata !== 32'hF000_0000) fail("THRESHOLD changed by a ring reset");
        ring_cycles(10);
      end

      // ring reset in each ring cycle of a command in flight
      for (int d = 0; d < 14; d++) begin
        read_reg(ADDR_OUT_SHIFT, old_value);
        new_value = {28'h0, 4'(old_value[3:0] + 4'd1)};
        ring.send(1, ADDR_OUT_SHIFT, new_value, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        while (ring.commands[id].send_edge > ring_cycle) @(ring_tick);
        ring_cycles(d);
        after_ring_reset(gain_id);
        ring_reset_now(RING_RESET_MIN);
        ring.wait_done(gain_id);
        read_reg(ADDR_OUT_SHIFT, value);
        if (ring.commands[id].op == OP_ACK && !ring.commands[id].dropped && value !== new_value) begin
          fail($sformatf("OUT_SHIFT read %08h after an acknowledged write of %08h", value, new_value));
        end else if (value !== new_value && value !== old_value) begin
          fail($sformatf("OUT_SHIFT read %08h, neither the old %08h nor the new %08h", value, old_value, new_value));
        end
      end

      // ring reset while a gain write waits behind a peak in every pair
      write_threshold(case_threshold[0]);
      stim.dense_gap_period = 0;
      for (int d = 0; d < 16; d++) begin
        int index;
        index = 200 + d;
        stim.mode = MODE_IDLE;
        gain_read(index, old_value);
        stim.mode = MODE_DENSE_LANE1;
        cycles(40);
        new_value = $urandom();
        seq = model.gain_access_begin(1, index, new_value);
        ring.send(1, ADDR_GAIN + 16'(index), new_value, EXPECT_ACCEPT, KIND_GAIN, seq, id);
        while (ring.commands[id].send_edge > ring_cycle) @(ring_tick);
        ring_cycles(d);
        after_ring_reset(gain_id);
        ring_reset_now(RING_RESET_MIN);
        ring.wait_done(gain_id);
        ring.wait_done(id);
        dispatch_pending();
        stim.mode = MODE_IDLE;
        cycles(20);
        gain_read(index, value);
        if (value !== old_value && value !== new_value) begin
          fail($sformatf("gain entry %0d read %08h, neither the old %08h nor the new %08h", index, value, old_value, new_value));
        end
        if (!ring.commands[id].dropped && ring.commands[id].op == OP_ACK && value !== new_value) begin
          fail($sformatf("gain entry %0d read %08h after an acknowledged write", index, value));
        end
      end
    endtask

    task test_reset_ring();
      start_run();
      reset_ring_steps();
      finish_run();
    endtask

    // =========================================================================
    // Run: both resets
    // =========================================================================
    task reset_both_steps();
      int id;
      int ids [$];
      stim.garbage_when_invalid = 1;
      for (int k = 0; k < 6; k++) begin
        write_window($urandom());
        stim.mode = MODE_NOISE;
        stim.valid_percent = 100;
        for (int p = 0; p < 4; p++) begin
          ring.queue_foreign(4'($urandom_range(1, 15)), 4'($urandom_range(15)), $urandom());
          ring.send(0, ADDR_CONFIG, 0, EXPECT_EITHER, KIND_PLAIN, 0, id);
        end
        ring_cycles($urandom_range(2, 9));
        after_ring_reset(id);
        case (k % 3)
          0: begin
            stim.core_reset(CORE_RESET_MIN);
            ring.ring_reset(RING_RESET_MIN);
          end
          1: begin
            ring.ring_reset(RING_RESET_MIN);
            cycles($urandom_range(1, 40));
            stim.core_reset(CORE_RESET_MIN);
          end
          default: begin
            stim.core_reset(CORE_RESET_MIN + 20);
            cycles($urandom_range(1, 30));
            ring.ring_reset(RING_RESET_MIN);
          end
        endcase
        window_reg = 32'h4000_4000;
        shift_reg = 32'h0;
        while (stim.in_reset() || ring.in_reset()) @(clk_tick);
        ring.wait_done(id);
        if (ring.commands[id].dropped) fail("command in the first slot after both resets was not taken");
        else if (ring.commands[id].op == OP_RDATA && ring.commands[id].rdata !== 32'hFFFF_FFFF) begin
          fail("THRESHOLD not at its reset value after both resets");
        end
        cycles(150);
        expect_core_defaults();
      end
    endtask

    task test_reset_both();
      start_run();
      reset_both_steps();
      finish_run();
    endtask

    // =========================================================================
    // Run: engine states
    // =========================================================================
    task note_state(input string state);
      if (states_hit.exists(state)) states_hit[state]++;
      else states_hit[state] = 1;
    endtask

    task set_case_settings(input int case_index);
      write_window(case_window[case_index]);
      write_shift(case_shift[case_index]);
    endtask

    // Three plan changes a given spacing apart, polling STATUS in between.
    // A command is complete at the first kernel-ready seen after its send.
    task timed_commands(input int spacing, input bit every_one);
      int     ids [3];
      longint sends [3];
      longint completes [3];
      longint upper;
      longint lower;
      for (int k = 0; k < 3; k++) completes[k] = -1;
      for (int k = 0; k < 3; k++) begin
        bit     found_ready;
        longint probe_answer;
        set_case_settings(k % 2 == 0 ? 1 : 0);
        if (k > 0) until_cycle(sends[0] + spacing * k);
        if (k == 0) plan_change(ids[k]);
        else plan_change_probed(ids[k], found_ready, probe_answer);
        sends[k] = ring.commands[ids[k]].send_clk;
        for (int j = 0; j < k; j++) begin
          if (found_ready && completes[j] < 0) completes[j] = probe_answer;
        end
        while (k < 2 && clk_cycle < sends[0] + spacing * (k + 1) - 150) begin
          logic [31:0] status;
          longint sent;
          longint answered;
          read_status_timed(status, sent, answered);
          for (int j = 0; j <= k; j++) begin
            if (status[1] && completes[j] < 0) completes[j] = answered;
          end
        end
      end
      wait_ready(ids[2], upper, lower);
      completes[2] = sends[2] + upper;
      for (int k = 0; k < 2; k++) if (completes[k] < 0) completes[k] = completes[2];
      for (int k = 0; k < 3; k++) begin
        $display("commands %0d cycles apart: command %0d complete %0d cycles after it was sent", spacing, k, completes[k] - sends[k]);
        if ((every_one || k == 2) && completes[k] - sends[k] > REGEN_LIMIT) begin
          fail($sformatf("command %0d of three, %0d cycles apart, was complete only %0d cycles after it was sent",
                         k, spacing, completes[k] - sends[k]));
        end
      end
      swap_kernel();
      if (model.kernel_in_service() != 1) fail("three commands left the wrong kernel in service");
      cycles(600);
    endtask

    task engine_states_steps();
      longint upper;
      longint lower;
      longint baseline;
      int     first_id;
      int     second_id;
      int     offsets [5];
      load_case(0);

      // IDLE
      build_and_swap(baseline);
      note_state("IDLE");
      stim.mode = MODE_NOISE;
      heartbeat_period = 150;
      heartbeat_on = 1;
      cycles(400);

      // settings written after the command do not reach its run
      plan_change(first_id);
      cycles(600);
      set_case_settings(1);
      wait_ready(first_id, upper, lower);
      swap_kernel();
      if (model.kernel_in_service() != 0) fail("settings written during a run reached its kernel");
      cycles(600);

      // a command in IFFT: its settings reach the pass
      plan_change(first_id);
      cycles(900);
      set_case_settings(0);
      plan_change(second_id);
      note_state("IFFT");
      wait_ready(second_id, upper, lower);
      $display("commands %0d cycles apart: the first complete %0d cycles after it was sent",
               ring.commands[second_id].send_clk - ring.commands[first_id].send_clk,
               ring.commands[second_id].send_clk + upper - ring.commands[first_id].send_clk);
      swap_kernel();
      if (model.kernel_in_service() != 0) fail("the kernel of a command during the IFFT did not use its settings");
      cycles(600);

      // commands towards the end of a run: WAIT and WINDOW, with frame_sync
      // pulses during any repeated pass
      offsets = '{420, 290, 200, 130, 70};
      for (int k = 0; k < 5; k++) begin
        longint start;
        longint total;
        int     settings_case;
        bit     found_ready;
        longint probe_answer;
        settings_case = (k % 2 == 0) ? 1 : 0;
        plan_change(first_id);
        start = ring.commands[first_id].send_clk;
        set_case_settings(settings_case);
        until_cycle(start + baseline - offsets[k]);
        plan_change_probed(second_id, found_ready, probe_answer);
        for (int f = 0; f < 4; f++) begin
          cycles(60);
          stim.pulse_sync(1);
        end
        cycles(20);

        // poll until kernel-ready, or until a frame_sync has taken the kernel
        begin
          logic [31:0] status;
          longint sent;
          longint answered;
          forever begin
            read_status_timed(status, sent, answered);
            if (status[1] || !status[2]) break;
            if (clk_cycle - start > REGEN_LIMIT + 2000) begin
              fail("no kernel-ready after two close commands");
              break;
            end
          end
          total = answered - start;
          if (answered - ring.commands[second_id].send_clk > REGEN_LIMIT) fail("second command not complete within the limit");
          if (found_ready) total = probe_answer - start;
          if (ring.commands[second_id].send_clk - start >= PLAN_SPACING && total > REGEN_LIMIT) begin
            fail("first command not complete within the limit");
          end
          if (found_ready) note_state("READY");
          else if (total > baseline + 150) note_state("WINDOW (pass repeated)");
          else note_state("IFFT or WAIT (single pass)");
          if (status[1]) swap_kernel();
        end
        cycles(500);
        if (model.kernel_in_service() != settings_case) begin
          fail($sformatf("after two close commands the kernel in service is %s, expected %s",
                         kernel_name(model.kernel_in_service()), kernel_name(settings_case)));
        end
      end
      if (!states_hit.exists("WINDOW (pass repeated)")) fail("no command reached the engine during a window pass");

      // three commands at the specified spacing, each complete within the
      // limit, then three closer together, of which the last is
      timed_commands(PLAN_SPACING, 1);
      timed_commands(2500, 0);
      cycles(600);
    endtask

    task test_engine_states();
      start_run();
      engine_states_steps();
      finish_run();
    endtask

    // =========================================================================
    // Run: engine swap and READY cases
    // =========================================================================
    task test_engine_swap();
      longint upper;
      longint lower;
      longint baseline;
      int     id;
      start_run();

      // first kernel from reset with no traffic, so every gate stays closed
      stim.mode = MODE_IDLE;
      load_case(0);
      plan_change(id);
      wait_ready(id, baseline, lower);
      swap_kernel();
      expect_reg(ADDR_STATUS, 32'h0000_0101, "STATUS after the first swap");
      stim.mode = MODE_NOISE;
      heartbeat_period = 150;
      heartbeat_on = 1;
      cycles(1200);
      check_counters();

      // core reset while a swap is pending
      set_case_settings(1);
      plan_change(id);
      wait_ready(id, upper, lower);
      heartbeat_on = 0;
      reset_kernel_waiting(1, 12);
      heartbeat_on = 1;
      cycles(900);
      expect_reg(ADDR_PEAKS_CANCELLED, 32'h0, "PEAKS_CANCELLED with no kernel in service");

      // the tables survive, so a plan-change command alone rebuilds
      if (expected_kernel() == KERNEL_UNKNOWN) set_case_settings(0);
      build_and_swap(upper);
      cycles(900);
      check_counters();

      // READY: a command and frame_sync close together, then a new spectrum
      set_case_settings(1);
      plan_change(id);
      wait_ready(id, upper, lower);
      set_case_settings(0);
      plan_change_send(id);
      ring_cycles(3);
      stim.pulse_sync(1);
      ring.wait_done(id);
      dispatch_pending();
      wait_ready(id, upper, lower);
      cycles(300);
      load_spectrum(1);
      set_case_settings(3);
      plan_change(id);
      note_state("READY");
      wait_ready(id, upper, lower);
      swap_kernel();
      if (model.kernel_in_service() != 3) fail("a spectrum loaded in READY did not reach the kernel");
      cycles(900);

      // frame_sync pulses around the end of a regeneration
      for (int k = 0; k < 2; k++) begin
        logic [31:0] status;
        set_case_settings(k == 0 ? 2 : 3);
        plan_change(id);
        until_cycle(ring.commands[id].send_clk + baseline - 300);
        for (int f = 0; f < 12; f++) begin
          stim.pulse_sync(1);
          cycles(45);
        end
        cycles(20);
        read_status(status);
        if (status[2]) begin
          wait_ready(id, upper, lower);
          swap_kernel();
        end else if (status[1]) begin
          swap_kernel();
        end
        cycles(700);
        if (model.kernel_in_service() != (k == 0 ? 2 : 3)) fail("frame_sync near the end of a regeneration left the wrong kernel");
        check_counters();
      end
      finish_run();
    endtask

    // =========================================================================
    // Run: spectrum and twiddle access behind a plan-change command
    // =========================================================================
    logic [31:0] table_known [int];

    function void note_tables();
      table_known.delete();
      for (int f = 0; f < 1024; f++) table_known[int'(ADDR_SPECTRUM) + f] = spectrum_a[f];
      for (int k = 0; k < 256; k++) table_known[int'(ADDR_TWIDDLE) + k] = twiddles[k];
    endfunction

    // Spectrum write, spectrum read, twiddle write, twiddle read in turn
    function void access_of(int turn, output bit write, output logic [15:0] addr, output logic [31:0] data);
      write = (turn % 2 == 0);
      if ((turn / 2) % 2 == 0) addr = ADDR_SPECTRUM + 16'($urandom_range(1023));
      else addr = ADDR_TWIDDLE + 16'($urandom_range(255));
      data = $urandom();
    endfunction

    function string outcome_name(bit accepted);
      if (accepted) return "executed";
      return "refused";
    endfunction

    // An accepted access must return or leave the word the bench knows of
    function void access_taken(int id);
      int addr;
      addr = int'(ring.commands[id].addr);
      if (ring.commands[id].write) begin
        table_known[addr] = ring.commands[id].wdata;
      end else if (ring.commands[id].rdata !== table_known[addr]) begin
        fail($sformatf("table address %04h read %08h, expected %08h", addr, ring.commands[id].rdata, table_known[addr]));
      end
    endfunction

    task check_tables_touched(input int addrs [$]);
      logic [31:0] value;
      foreach (addrs[a]) begin
        read_reg(16'(addrs[a]), value);
        if (value !== table_known[addrs[a]]) begin
          fail($sformatf("table address %04h read %08h after the accesses, expected %08h",
                         addrs[a], value, table_known[addrs[a]]));
        end
      end
    endtask

    // The command and the access in one packet stream, gap idle words apart
    task access_behind(input int gap, input int turn, output int plan_id, output int id);
      bit          write;
      logic [15:0] addr;
      logic [31:0] data;
      access_of(turn, write, addr, data);
      ring.drain();
      while (ring.in_flight > 2) @(ring_tick);
      plan_change_send(plan_id);
      ring.queue_idle(gap);
      id = ring.queue_command(write, addr, data, EXPECT_REFUSE, KIND_PLAIN, 0);
    endtask

    // An access whose order against kernel-ready is free, with a STATUS
    // read right behind it. Returns whether it was executed.
    task access_judged(input int turn, input int plan_id, output bit accepted, output int id);
      bit          write;
      logic [15:0] access_addr;
      logic [31:0] data;
      int          status_id;
      logic [31:0] status;
      access_of(turn, write, access_addr, data);
      if (refused_sticky) begin
        ring.send(1, ADDR_STATUS, 32'h0000_0008, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        refused_sticky = 0;
      end
      ring.send(write, access_addr, data, EXPECT_EITHER, KIND_PLAIN, 0, id);
      ring.send(0, ADDR_STATUS, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, status_id);
      ring.wait_done(id);
      ring.wait_done(status_id);
      dispatch_pending();
      status = ring.commands[status_id].rdata;
      model.status_observed(status);
      accepted = (ring.commands[id].op != OP_NACK);
      if (accepted) begin
        access_taken(id);
        if (!status[1] || status[2] || status[3]) begin
          fail($sformatf("STATUS %08h right behind an executed table access, expected kernel-ready set, busy and refused clear", status));
        end
        if (ring.commands[id].answer_clk < ring.commands[plan_id].send_clk + cfr_scoreboard::REGEN_MINIMUM) begin
          fail($sformatf("table access executed %0d cycles after a plan-change command, before the run can end",
                         ring.commands[id].answer_clk - ring.commands[plan_id].send_clk));
        end
      end else begin
        if (!status[3]) fail($sformatf("STATUS %08h right behind a refused table access, expected bit 3 set", status));
        refused_sticky = 1;
      end
    endtask

    task engine_access_steps();
      logic [31:0] value;
      longint      upper;
      longint      lower;
      longint      baseline;
      int          plan_id;
      int          second_id;
      int          id;
      int          gaps [10];
      int          touched [$];
      int          refused_count;
      int          accepted_count;
      load_twiddles();
      load_spectrum(0);
      note_tables();
      stim.mode = MODE_NOISE;

      // behind the command at 0 to 250 idle ring words, from IDLE and then
      // from READY: refused, no effect, the engine busy
      gaps = '{0, 1, 2, 3, 5, 8, 16, 40, 120, 250};
      foreach (gaps[g]) begin
        access_behind(gaps[g], g, plan_id, id);
        ring.wait_done(id);
        dispatch_pending();
        touched.push_back(int'(ring.commands[id].addr));
        if (ring.commands[id].answer_clk >= ring.commands[plan_id].send_clk + cfr_scoreboard::REGEN_MINIMUM) begin
          fail("testbench: an access behind the command was answered too late to be judged");
        end
        refused_sticky = 1;
        read_status(value);
        if (!value[2]) fail($sformatf("STATUS %08h behind a plan-change command and a table access: engine not busy", value));
        wait_ready(plan_id, upper, lower);
        if (g == 0) baseline = upper;
        clear_refused();
      end
      check_tables_touched(touched);

      // the command and the access wait in the command crossing behind a
      // gain read that holds the core, so they execute back to back
      write_threshold(case_threshold[0]);
      stim.dense_gap_period = 0;
      for (int k = 0; k < 4; k++) begin
        int seq;
        int gain_id;
        stim.mode = MODE_DENSE_LANE1;
        cycles(40);
        seq = model.gain_access_begin(0, 100 + k, 0);
        ring.send(0, ADDR_GAIN + 16'(100 + k), 0, EXPECT_ACCEPT, KIND_GAIN, seq, gain_id);
        access_behind(0, k, plan_id, id);
        ring.wait_done(id);
        dispatch_pending();
        touched.push_back(int'(ring.commands[id].addr));
        if (ring.commands[gain_id].answer_clk < ring.commands[id].send_clk + 60) begin
          fail("testbench: the gain read did not hold the core until the access had arrived");
        end
        stim.mode = MODE_NOISE;
        refused_sticky = 1;
        read_status(value);
        wait_ready(plan_id, upper, lower);
        clear_refused();
      end
      check_tables_touched(touched);

      // behind a second command while the IFFT runs
      plan_change(plan_id);
      cycles(500);
      access_behind(0, 1, second_id, id);
      ring.wait_done(id);
      dispatch_pending();
      touched.push_back(int'(ring.commands[id].addr));
      refused_sticky = 1;
      wait_ready(second_id, upper, lower);
      clear_refused();

      // towards the end of a run, at shifted starts: each access refused
      // or executed, never refused after one was executed
      refused_count = 0;
      accepted_count = 0;
      for (int k = 0; k < 6; k++) begin
        bit     accepted;
        bit     seen_accepted;
        int     access_id;
        int     turn;
        longint start;
        plan_change(plan_id);
        start = ring.commands[plan_id].send_clk;
        until_cycle(start + baseline - 250 + 37 * k);
        seen_accepted = 0;
        turn = k;
        forever begin
          access_judged(turn, plan_id, accepted, access_id);
          touched.push_back(int'(ring.commands[access_id].addr));
          turn++;
          if (accepted) accepted_count++;
          else refused_count++;
          if (seen_accepted && !accepted) fail("table access refused after an earlier one was executed");
          $display("run end %0d: table access answered %0d cycles after the command, %s", k,
                   ring.commands[access_id].answer_clk - start, outcome_name(accepted));
          if (seen_accepted && accepted) break;
          seen_accepted = seen_accepted | accepted;
          if (clk_cycle - start > REGEN_LIMIT + 1000) begin
            fail("table accesses still refused long after a plan-change command");
            break;
          end
        end
        cycles(200);
      end
      $display("table accesses near the end of a run: %0d refused, %0d executed", refused_count, accepted_count);
      if (refused_count == 0 || accepted_count == 0) fail("the accesses near the end of a run did not meet both outcomes");
      check_tables_touched(touched);
      read_status(value);
    endtask

    task test_engine_access();
      start_run();
      engine_access_steps();
      finish_run();
    endtask

    // =========================================================================
    // Run: resets around table writes and busy generators
    // =========================================================================
    // Spectrum entries for even steps, twiddle entries for odd ones
    function logic [15:0] table_address(int step);
      if (step % 2 == 0) return ADDR_SPECTRUM + 16'(17 * step % 1024);
      return ADDR_TWIDDLE + 16'(29 * step % 256);
    endfunction

    int write_outcomes [string];

    task expect_old_or_new(input int id, input logic [15:0] addr, input logic [31:0] old_value,
                           input logic [31:0] new_value, input string reset_name);
      logic [31:0] value;
      string       outcome;
      read_reg(addr, value);
      if (ring.commands[id].dropped) outcome = "no answer";
      else if (ring.commands[id].op == OP_ACK) outcome = "acknowledged";
      else outcome = "not accepted";
      outcome = $sformatf("%s: %s, %s word", reset_name, outcome, (value === new_value) ? "new" : "old");
      if (write_outcomes.exists(outcome)) write_outcomes[outcome]++;
      else write_outcomes[outcome] = 1;
      if (!ring.commands[id].dropped && ring.commands[id].op == OP_ACK && value !== new_value) begin
        fail($sformatf("table address %04h read %08h after a write acknowledged around a %s, expected %08h",
                       addr, value, reset_name, new_value));
      end else if (value !== new_value && value !== old_value) begin
        fail($sformatf("table address %04h read %08h after a %s, neither the old %08h nor the new %08h",
                       addr, value, reset_name, old_value, new_value));
      end
    endtask

    task test_reset_tables();
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [15:0] addr;
      int          id;
      int          first_id;
      longint      upper;
      longint      base;
      int          generators;
      int          offsets [$];
      int          lanes [$];
      start_run();

      // ring reset in each ring cycle of a table write in flight, from four
      // cycles before the slice samples its header
      for (int d = 0; d < 18; d++) begin
        addr = table_address(d);
        read_reg(addr, old_value);
        new_value = ~old_value ^ $urandom();
        ring.queue_idle(4);
        ring.send(1, addr, new_value, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        while (ring.commands[id].send_edge > ring_cycle + 4) @(ring_tick);
        ring_cycles(d);
        after_ring_reset(first_id);
        ring_reset_now(RING_RESET_MIN);
        ring.wait_done(first_id);
        expect_old_or_new(id, addr, old_value, new_value, "ring reset");
      end

      // core reset at each clk cycle of a table write's passage, from the
      // send of its header to its answer
      for (int c = 0; c < 128; c++) begin
        addr = table_address(c + 18);
        read_reg(addr, old_value);
        new_value = ~old_value ^ $urandom();
        ring.send(1, addr, new_value, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        while (ring.commands[id].send_edge > ring_cycle) @(ring_tick);
        until_cycle(ring.commands[id].send_clk + c);
        core_reset_now(CORE_RESET_MIN);
        ring.wait_done(id);
        ring_cycles(8);
        expect_old_or_new(id, addr, old_value, new_value, "core reset");
      end

      foreach (write_outcomes[o]) $display("table write around a %s in %0d cases", o, write_outcomes[o]);

      // every generator busy when the core reset comes, then the first peaks
      // from the pair that swaps the rebuilt kernel in
      load_case(0);
      build_and_swap(upper);
      generators = model.num_generators;
      stim.mode = MODE_NOISE;
      cycles(200);
      base = stim.next_edge() + 20;
      for (int k = 0; k <= generators; k++) stim.schedule_peak(base + 3 * k, $urandom_range(1));
      until_cycle(base + 3 * generators + 40);
      if (model.count_of(CNT_CANCELLED) != generators || model.count_of(CNT_DROPPED) != 1) begin
        fail($sformatf("before the core reset: %0d cancelled and %0d dropped, the sequence is built for %0d and 1",
                       model.count_of(CNT_CANCELLED), model.count_of(CNT_DROPPED), generators));
      end
      core_reset_now(CORE_RESET_MIN);
      ring_cycles(8);
      write_threshold(case_threshold[0]);
      set_case_settings(0);
      plan_change(id);
      wait_ready(id, upper, upper);
      base = stim.next_edge();
      stim.pulse_sync(1);
      for (int k = 0; k <= generators; k++) stim.schedule_peak(base + 3 * k, $urandom_range(1));
      until_cycle(base + 3 * generators + 220);
      if (model.kernel_in_service() != 0) fail("the kernel rebuilt after the core reset is not in service");
      if (model.count_of(CNT_CANCELLED) != generators || model.count_of(CNT_DROPPED) != 1) begin
        fail($sformatf("first peaks after the core reset: %0d cancelled and %0d dropped, the sequence is built for %0d and 1",
                       model.count_of(CNT_CANCELLED), model.count_of(CNT_DROPPED), generators));
      end
      check_counters();
      finish_run();
    endtask

    // =========================================================================
    // Run: peak missed
    // =========================================================================
    // One peak more than there are generators, 3 pairs apart: the last one is
    // dropped. Every generator must be free.
    task drop_one_peak();
      longint base;
      base = stim.next_edge() + 20;
      for (int k = 0; k <= model.num_generators; k++) stim.schedule_peak(base + 3 * k, $urandom_range(1));
      until_cycle(base + 3 * model.num_generators + 40);
    endtask

    // A kernel waits with none in service, a lane-1 peak fills every pair and
    // a gain read waits for a pair without one. frame_sync swaps the kernel in
    // at pair P and the peaks end with pair P + 2, so only those three can be
    // counted, and all are granted unless the read takes its lookup among
    // them after 128 peak pairs. Each trial starts from a core reset and moves
    // P three pairs later, until the counters show one blocked peak and no
    // dropped one.
    task blocked_peak_alone();
      int          plan_id;
      int          gain_id;
      int          offset;
      longint      upper;
      longint      lower;
      longint      swap_pair;
      logic [31:0] blocked;
      logic [31:0] dropped;
      bit          found;
      found = 0;
      offset = SPAN - 1;
      for (int trial = 0; trial < 40 && !found; trial++) begin
        if (trial > 0) begin
          core_reset_now(CORE_RESET_MIN);
          ring_cycles(8);
          write_threshold(case_threshold[0]);
          set_case_settings(0);
        end
        stim.mode = MODE_ZERO;
        plan_change(plan_id);
        wait_ready(plan_id, upper, lower);

        stim.dense_gap_period = 0;
        stim.mode = MODE_DENSE_LANE1;
        cycles(20);
        held_gain_read(gain_id);
        while (ring.commands[gain_id].send_edge > ring_cycle) @(ring_tick);
        swap_pair = ring.commands[gain_id].send_clk + offset;
        while (stim.next_edge() < swap_pair) @(clk_tick);
        stim.pulse_sync(1);
        while (stim.next_edge() < swap_pair + 3) @(clk_tick);
        stim.mode = MODE_ZERO;
        ring.wait_done(gain_id);
        dispatch_pending();
        if (ring.commands[gain_id].op == OP_RDATA && !model.gain_read_ok(255, ring.commands[gain_id].rdata)) begin
          fail($sformatf("gain entry 255 read %08h, expected %08h", ring.commands[gain_id].rdata, model.gain_base[255]));
        end
        cycles(150);

        read_counter(CNT_BLOCKED, blocked);
        read_counter(CNT_DROPPED, dropped);
        found = (blocked == 1 && dropped == 0);
        if (found) begin
          $display("peak missed: trial %0d swapped %0d pairs after the gain read's send and met a blocked peak alone",
                   trial, offset);
          expect_missed(1, "after a blocked peak alone");
        end else begin
          expect_missed(blocked != 0 || dropped != 0, $sformatf("after trial %0d with %0d blocked and %0d dropped",
                                                                trial, blocked, dropped));
        end
        offset += 3;
      end
      if (!found) fail("peak missed: no trial met a blocked peak without a dropped one");
    endtask

    task test_peak_missed();
      start_run();
      peak_missed_steps();
      finish_run();
    endtask

    task peak_missed_steps();
      load_case(0);
      expect_missed(0, "after rst_n");

      // set by a blocked peak alone, then held until its own clear
      blocked_peak_alone();
      expect_missed(1, "read a second time");
      write_reg(ADDR_PEAKS_DROPPED, 32'hFFFF_FFFF);
      expect_missed(1, "after a write of all ones to PEAKS_DROPPED");
      clear_refused();
      expect_missed(1, "after a write of bit 3 alone");
      clear_missed();
      expect_missed(0, "after its own clear");

      // a dropped peak right behind a clear, with no command between
      stim.mode = MODE_NOISE;
      cycles(150);
      clear_missed();
      drop_one_peak();
      expect_missed(1, "after a dropped peak");

      // clears among peaks dropped in every cycle
      stim.mode = MODE_DENSE_LANE1;
      cycles(150);
      for (int k = 0; k < 3; k++) begin
        clear_missed();
        cycles(20);
      end
      stim.mode = MODE_NOISE;
      cycles(150);
      check_counters();
      expect_missed(1, "after clears among dropped peaks");

      // kept through a ring reset alone, and set by a peak dropped during one
      ring_reset_now(RING_RESET_MIN);
      ring_cycles(8);
      expect_missed(1, "after a ring reset");
      clear_missed();
      expect_missed(0, "after its own clear");
      cycles(150);
      ring.ring_reset(RING_RESET_MIN);
      drop_one_peak();
      while (ring.in_reset()) @(ring_tick);
      ring_cycles(8);
      expect_missed(1, "after a peak dropped during a ring reset");

      // cleared by rst_n
      core_reset_now(CORE_RESET_MIN);
      ring_cycles(8);
      expect_missed(0, "after rst_n");
      expect_core_defaults();
    endtask

    // =========================================================================
    // Run: output saturated
    // =========================================================================
    localparam int SATURATING_PEAK = 30000;
    localparam int SWEEP_PEAK      = 20000;
    localparam int SWEEP_GAIN      = 3277;
    localparam int DENSE_LEVEL     = 32000;
    localparam int OVERDRIVE_PEAK  = 32000;

    string component_name [4] = '{"lane 0 I", "lane 0 Q", "lane 1 I", "lane 1 Q"};

    task expect_saturated(input bit expected, input string when);
      logic [31:0] value;
      read_reg(ADDR_STATUS, value);
      if (value[5] !== expected) fail($sformatf("STATUS %08h %s: output-saturated bit should be %0d", value, when, expected));
    endtask

    // Bits 5, 4 and 3 after a write of one of them
    task expect_sticky(input logic [2:0] expected, input string when);
      logic [31:0] value;
      read_reg(ADDR_STATUS, value);
      if (value[5] !== expected[2]) fail($sformatf("STATUS %08h %s: output-saturated bit should be %0d", value, when, expected[2]));
      if (value[4:3] !== expected[1:0]) fail($sformatf("STATUS %08h %s: bits 4 and 3 should be %02b", value, when, expected[1:0]));
    endtask

    task clear_saturated();
      write_reg(ADDR_STATUS, 32'h0000_0020);
    endtask

    // The I component of the pulse that a peak on the kernel in service adds
    // at a sample this many samples after it, as the scoreboard computes it
    function int pulse_i(int peak_i, int peak_q, int offset);
      int          kernel;
      logic [31:0] entry;
      int          ei;
      int          eq;
      kernel = model.kernel_in_service();
      if (kernel < 0 || offset < -127 || offset > 127) begin
        fail($sformatf("testbench: no pulse of kernel %s at offset %0d", kernel_name(kernel), offset));
        return 0;
      end
      entry = model.gain_base[gain_index(magnitude(peak_i, peak_q))];
      ei = peak_error(entry, peak_i);
      eq = peak_error(entry, peak_q);
      return product_i(ei, eq, kernel_i[kernel][128 + offset], kernel_q[kernel][128 + offset]);
    endfunction

    // A value of the given lane 0 I sample that takes its exact difference
    // just past full scale once a pulse of the given size is subtracted
    function int past_full_scale(int pulse);
      if (pulse == 0) fail("testbench: a pulse of zero cannot saturate a sample");
      return (pulse < 0) ? 32768 + pulse : -32769 + pulse;
    endfunction

    // A lane-1 peak and, right after it, a lane 0 I sample whose exact
    // difference passes full scale: out_data takes that pair at the given
    // edge. The peak needs a free generator and no other pulse nearby.
    task saturate_at(input longint event_edge);
      longint pair;
      int     value;
      pair = event_edge - LATENCY;
      value = past_full_scale(pulse_i(-SATURATING_PEAK, -SATURATING_PEAK, 1));
      stim.schedule_sample(pair - 1, 1, -SATURATING_PEAK, -SATURATING_PEAK);
      stim.schedule_sample(pair, 0, value, 0);
    endtask

    task saturate_now();
      longint event_edge;
      longint earlier;
      earlier = model.saturated_count();
      event_edge = stim.next_edge() + 4 + LATENCY;
      saturate_at(event_edge);
      until_cycle(event_edge + 4);
      if (model.saturated_count() != earlier + 1) begin
        fail($sformatf("testbench: %0d saturated pairs where one was built", model.saturated_count() - earlier));
      end
    endtask

    // -------------------------------------------------------------------------
    // Each component and sign, at and past full scale
    // -------------------------------------------------------------------------
    task saturating_cases();
      longint first;
      longint start_cancelled;
      longint start_dropped;
      stim.mode = MODE_ZERO;
      cycles(150);
      start_cancelled = model.count_of(CNT_CANCELLED);
      start_dropped = model.count_of(CNT_DROPPED);
      stim.stream_saturating = 1;
      stim.mode_after_stream = MODE_ZERO;
      stim.start_stream();
      cycles(4);
      first = stim.stream_first_edge;
      model.stream_begin(first, SATURATING_PAIRS, 2);
      for (int k = 0; k < SATURATING_CASES; k++) begin
        longint pair;
        int     component;
        int     target;
        bit     past;
        string  when;
        cfr_scoreboard::saturation_note_t note;
        pair      = first + longint'(saturating_plan[3 * k]);
        component = int'(saturating_plan[3 * k + 1]);
        target    = int'(saturating_plan[3 * k + 2]);
        past      = (target > 32767) || (target < -32768);
        until_cycle(pair + LATENCY + 2);
        if (!model.saturation_note_of(pair, note) || note.difference[component] != target) begin
          fail($sformatf("testbench: case %0d does not reach %0d on %s", k, target, component_name[component]));
        end
        when = $sformatf("after %s at %0d", component_name[component], target);
        expect_saturated(past, when);
        if (past) begin
          if (k == 1) expect_saturated(1, "read a second time");
          clear_saturated();
          expect_saturated(0, "after its own clear");
        end
        if (k + 1 < SATURATING_CASES && clk_cycle >= first + longint'(saturating_plan[3 * k + 3]) + LATENCY) begin
          fail($sformatf("testbench: the commands of case %0d ran into the next case", k));
        end
      end
      until_cycle(first + SATURATING_PAIRS + LATENCY + 10);
      stim.stream_saturating = 0;
      if (model.count_of(CNT_CANCELLED) - start_cancelled != saturating_counts[0] ||
          model.count_of(CNT_DROPPED) - start_dropped != saturating_counts[1]) begin
        fail($sformatf("saturating stream: %0d cancelled and %0d dropped, the case file gives %0d and %0d",
                       model.count_of(CNT_CANCELLED) - start_cancelled, model.count_of(CNT_DROPPED) - start_dropped,
                       saturating_counts[0], saturating_counts[1]));
      end
    endtask

    // -------------------------------------------------------------------------
    // Clearing writes behind a gain read
    // -------------------------------------------------------------------------
    // A gain read waits while a lane-1 peak arrives in every pair, and the
    // commands behind it wait in the command crossing, so they execute at
    // clk edges fixed by the last peak pair. The peaks take a gain entry of
    // zero, so their pulses are zero, and a small earlier peak's pulse lifts
    // one lane 0 I sample among them past full scale.
    function longint sweep_event_value(longint peak_pair, longint event_pair);
      return longint'(past_full_scale(pulse_i(SWEEP_PEAK, 0, int'(2 * (event_pair - peak_pair) - 1))));
    endfunction

    // Peak at d0 - 2, dense peaks from d0 and the event in pair event_pair
    task sweep_start(input longint d0, input longint event_pair);
      stim.schedule_sample(d0 - 2, 1, SWEEP_PEAK, 0);
      stim.schedule_sample(event_pair, 0, int'(sweep_event_value(d0 - 2, event_pair)), 0);
      dense_from(d0, DENSE_LEVEL);
    endtask

    // The dense peaks end with pair last; false if a command had not yet
    // crossed, so the trial proves nothing
    task sweep_release(input longint last, input int last_id, output bit arrived);
      dense_until(last);
      arrived = (ring_cycle >= ring.commands[last_id].send_edge + 2);
    endtask

    // A write of 0x20 and a read right behind it wait behind the gain read.
    // The read executes four clk edges after the write (interface section
    // 2.3), so it reads 1 exactly when the event falls at the clearing edge
    // or in the three edges after it.
    task set_clear_trial(input int offset, output bit used, output bit read_set, output bit flag_set);
      longint d0;
      longint event_pair;
      longint earlier;
      int     gain_id;
      int     clear_id;
      int     read_id;
      logic [31:0] value;
      stim.mode = MODE_ZERO;
      cycles(200);
      earlier = model.saturated_count();
      d0 = stim.next_edge() + 20;
      event_pair = d0 + 24;
      hold_before(d0, gain_id);
      ring.send(1, ADDR_STATUS, 32'h0000_0020, EXPECT_ACCEPT, KIND_PLAIN, 0, clear_id);
      ring.send(0, ADDR_STATUS, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, read_id);
      sweep_start(d0, event_pair);
      sweep_release(event_pair + offset, read_id, used);
      ring.wait_done(gain_id);
      ring.wait_done(clear_id);
      ring.wait_done(read_id);
      dispatch_pending();
      until_cycle(event_pair + LATENCY + 10);
      read_reg(ADDR_STATUS, value);
      read_set = ring.commands[read_id].rdata[5];
      flag_set = value[5];
      if (model.saturated_count() != earlier + 1) begin
        fail($sformatf("testbench: %0d saturated pairs in a clearing trial, one was built", model.saturated_count() - earlier));
      end
    endtask

    // As the last peak pair moves later, the clearing edge moves past the
    // event: the flag ends set while the event is at or after the clearing
    // edge, and the read behind reads 1 in exactly the last four of those.
    task set_and_clear_sweep();
      int offsets [$];
      bit reads [$];
      bit flags [$];
      int first_clear;
      int read_count;
      int misplaced;
      int offset;
      offset = 48;
      first_clear = -1;
      for (int trial = 0; trial < 60; trial++) begin
        bit used;
        bit read_set;
        bit flag_set;
        set_clear_trial(offset, used, read_set, flag_set);
        if (used) begin
          offsets.push_back(offset);
          reads.push_back(read_set);
          flags.push_back(flag_set);
          if (!flag_set && first_clear < 0) first_clear = flags.size() - 1;
          if (first_clear >= 0 && flags.size() - 1 >= first_clear + 2) break;
        end
        offset++;
      end
      foreach (offsets[t]) $display("output saturated: last peak pair %0d after the event's, read behind the clear %0d, flag %0d",
                                    offsets[t], reads[t], flags[t]);
      if (first_clear < 0) begin
        fail("testbench: no clearing trial left the flag clear");
        return;
      end
      read_count = 0;
      misplaced = 0;
      foreach (offsets[t]) begin
        if (t >= first_clear && flags[t]) fail("output saturated: a clear that came later than another one left the flag set");
        if (reads[t] && !flags[t]) fail("output saturated: the read behind a clear saw bit 5 set, a later read clear");
        if (reads[t]) begin
          read_count++;
          if (t < first_clear - 4) misplaced++;
        end
      end
      if (first_clear < 6 || !(reads[0] == 0 && flags[0] == 1)) begin
        fail("testbench: the clearing trials started too late to see a read before the event");
      end
      if (misplaced != 0) begin
        fail($sformatf("read in the cycle of an event: the read behind a clear saw bit 5 set in %0d trials before the last four", misplaced));
      end
      if (read_count < 4) begin
        fail($sformatf("set and clear in one cycle: the read four edges behind a clearing write saw bit 5 set in %0d trials, the rules give 4",
                       read_count));
      end
      if (read_count > 4) begin
        fail($sformatf("read in the cycle of an event: the read four edges behind a clearing write saw bit 5 set in %0d trials, the rules give 4",
                       read_count));
      end
    endtask

    // A write of 0x70 clears bits 4, 5 and 6 together or none. A ring reset
    // cancels it at a clk edge that the bench does not know, so the last peak
    // pair is moved one edge at a time across that edge, and then again
    // around it from other clk phases. Bit 6 is set before each trial by a
    // ring read of a spectrum word planted with a failing low half.
    localparam logic [15:0] CANCEL_WORD = ADDR_SPECTRUM + 16'd5;

    task cancel_trial(input int offset, input int phase, output bit used, output bit cleared);
      longint d0;
      longint start;
      longint earlier;
      int     gain_id;
      int     clear_id;
      logic [31:0] value;
      stim.mode = MODE_ZERO;
      parity_account(0, 0);
      table_read(CANCEL_WORD, value);
      read_reg(ADDR_STATUS, value);
      if (value[6] !== 1'b1) fail($sformatf("STATUS %08h after a ring read of a failing spectrum word: table parity bit 6 should be 1", value));
      cycles(200 + phase);
      earlier = model.saturated_count();
      d0 = stim.next_edge() + 12;
      sweep_start(d0, d0);
      hold_before(d0 + 52, gain_id);
      ring.send(1, ADDR_STATUS, 32'h0000_0070, EXPECT_ACCEPT, KIND_PLAIN, 0, clear_id);
      while (ring_cycle < ring.commands[clear_id].send_edge + 1) @(ring_tick);
      ring.ring_reset(RING_RESET_MIN);
      start = clk_cycle;
      sweep_release(start + offset, clear_id, used);

      // the event and every missed peak come before the last pair's lookup
      used = used && (d0 + LATENCY < start + offset + 4);
      while (ring.in_reset()) @(ring_tick);
      ring_cycles(4);
      ring.wait_done(gain_id);
      ring.wait_done(clear_id);
      dispatch_pending();
      cycles(20);
      read_reg(ADDR_STATUS, value);
      cleared = !value[5];
      if (used && value[5] !== value[4]) begin
        fail($sformatf("STATUS %08h after a write of 0x70 cut by a ring reset: bits 4 and 5 should be cleared together or kept together",
                       value));
      end
      if (used && value[6] !== value[5]) begin
        fail($sformatf("STATUS %08h after a write of 0x70 cut by a ring reset: bits 5 and 6 should be cleared together or kept together",
                       value));
      end
      if (model.saturated_count() != earlier + 1) begin
        fail($sformatf("testbench: %0d saturated pairs in a cancel trial, one was built", model.saturated_count() - earlier));
      end
    endtask

    task cancel_sweep();
      int cleared_count;
      int kept_count;
      int first_kept;
      int kept_after;
      logic [2:0]  control;
      logic [31:0] word;
      logic [31:0] stored;
      control = parity_control;
      set_parity_control(3'b001);
      table_read(CANCEL_WORD, word);
      plant(CANCEL_WORD, word, HALF_LOW, 0, 0, stored);
      first_kept = -1;
      cleared_count = 0;
      kept_count = 0;
      kept_after = 0;
      for (int offset = 6; offset < 60 && kept_after < 3; offset++) begin
        bit used;
        bit cleared;
        cancel_trial(offset, 0, used, cleared);
        if (!used) continue;
        if (cleared) cleared_count++;
        else kept_count++;
        if (!cleared && cleared_count > 0 && first_kept < 0) first_kept = offset;
        if (first_kept >= 0) kept_after++;
      end
      if (first_kept < 0) begin
        fail("testbench: the ring reset never met a clearing write between its execution and its drop");
        return;
      end
      for (int round = 0; round < 3; round++) begin
        for (int offset = first_kept - 2; offset <= first_kept + 1; offset++) begin
          bit used;
          bit cleared;
          cancel_trial(offset, $urandom_range(1, 16), used, cleared);
          if (!used) continue;
          if (cleared) cleared_count++;
          else kept_count++;
        end
      end
      $display("output saturated: writes of 0x70 cut by a ring reset, %0d cleared the bits and %0d kept them, first kept %0d edges after the reset",
               cleared_count, kept_count, first_kept);
      table_write(CANCEL_WORD, word);
      clear_parity();
      set_parity_control(control);
    endtask

    // -------------------------------------------------------------------------
    // Ring reset in each ring cycle of a clearing write (EC-3)
    // -------------------------------------------------------------------------
    // A write of data to STATUS, with ring_rst_n from d ring cycles after the
    // slice samples its header; the write's outcome by the given STATUS bit
    task clear_cut_by_ring_reset(input logic [31:0] data, input int d, input int flag_bit, input bit parity_free,
                                 output logic [31:0] value, output string outcome);
      int id;
      ring.queue_idle(4);
      ring.send(1, ADDR_STATUS, data, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      if (parity_free) parity_account(0, 0);
      while (ring.commands[id].send_edge + d > ring_cycle) @(ring_tick);
      ring_reset_now(RING_RESET_MIN);
      ring_cycles(4);
      ring.wait_done(id);
      dispatch_pending();
      read_reg(ADDR_STATUS, value);
      if (!ring.commands[id].dropped && ring.commands[id].op == OP_ACK) outcome = "acknowledged";
      else outcome = value[flag_bit] ? "no answer, kept" : "no answer, cleared";
    endtask

    function void count_outcome(ref int outcomes [string], input string outcome);
      if (outcomes.exists(outcome)) outcomes[outcome]++;
      else outcomes[outcome] = 1;
    endfunction

    // From four ring cycles before the slice samples the write's header
    task ring_reset_clear_sweep();
      int outcomes [string];
      for (int d = -4; d < 14; d++) begin
        logic [31:0] value;
        string       outcome;
        stim.mode = MODE_ZERO;
        cycles(150);
        drop_one_peak();
        cycles(150);
        saturate_now();
        cycles(20);
        clear_cut_by_ring_reset(32'h0000_0030, d, 5, 0, value, outcome);
        if (outcome == "acknowledged") begin
          if (value[5] !== 1'b0) fail($sformatf("STATUS %08h after an acknowledged write of 0x30: output-saturated bit should be 0", value));
        end else if (value[5] !== value[4]) begin
          fail($sformatf("STATUS %08h after a write of 0x30 cut by a ring reset: bits 4 and 5 should be cleared together or kept together",
                         value));
        end
        count_outcome(outcomes, outcome);
        clear_saturated();
        clear_missed();
      end
      foreach (outcomes[o]) $display("output saturated: write of 0x30 around a ring reset, %s in %0d cases", o, outcomes[o]);
      if (!outcomes.exists("no answer, cleared")) fail("testbench: no ring reset cut a clearing write after it executed");
    endtask

    // -------------------------------------------------------------------------
    // Overdriven kernel
    // -------------------------------------------------------------------------
    // Peaks in lane 1 of one pair and lane 0 of the pair after next, of
    // opposite signs: the clipped centre taps add their pulses past full
    // scale in the pair between, which leaves with out_valid high or low.
    task overdrive_pair(input bit between_valid);
      longint base;
      longint earlier;
      cfr_scoreboard::saturation_note_t note;
      stim.mode = between_valid ? MODE_ZERO : MODE_IDLE;
      cycles(200);
      earlier = model.saturated_count();
      base = stim.next_edge() + 20;
      stim.schedule_sample(base, 1, OVERDRIVE_PEAK, OVERDRIVE_PEAK);
      stim.schedule_sample(base + 2, 0, -OVERDRIVE_PEAK, -OVERDRIVE_PEAK);
      until_cycle(base + 2 + LATENCY + 10);
      if (!model.saturation_note_of(base + 1, note) || note.mask == 0 || note.valid != between_valid) begin
        fail("testbench: the overdriven pulses did not take the pair between them past full scale");
      end
      if (model.saturated_count() - earlier != longint'(between_valid)) begin
        fail($sformatf("testbench: %0d saturated pairs with out_valid high around the overdriven pair", model.saturated_count() - earlier));
      end
      stim.mode = MODE_ZERO;
    endtask

    task test_output_saturated();
      start_run();
      output_saturated_steps();
      finish_run();
    endtask

    // Runs folded together, so that the design file keeps twelve runs with
    // the two of table parity
    task test_reset_ring_both();
      start_run();
      reset_ring_steps();
      reset_both_steps();
      finish_run();
    endtask

    task test_engine_states_access();
      start_run();
      engine_access_steps();
      engine_states_steps();
      finish_run();
    endtask

    // Both sticky flags in one run, so that the design file keeps twelve runs
    task test_status_flags();
      start_run();
      peak_missed_steps();
      output_saturated_steps();
      finish_run();
    endtask

    task output_saturated_steps();
      longint upper;
      longint lower;
      int     id;
      logic [31:0] saved [2];
      int     gain_entries [2];
      expect_saturated(0, "after power-up and rst_n");
      load_case(0);
      build_and_swap(upper);
      stim.peak_ceiling = 24000;

      // one component at a time, at and past full scale
      saturating_cases();

      // sticky, and cleared by its own bit alone
      saturate_now();
      expect_saturated(1, "after a saturated pair");
      plan_change(id);
      expect_refused(1, ADDR_SPECTRUM + 16'd5, spectrum_a[5]);
      refused_sticky = 1;
      wait_ready(id, upper, lower);
      swap_kernel();
      drop_one_peak();
      expect_sticky(3'b111, "with bits 3, 4 and 5 set");
      write_reg(ADDR_STATUS, 32'h0000_0020);
      expect_sticky(3'b011, "after a write of 0x20");
      saturate_now();
      write_reg(ADDR_STATUS, 32'h0000_0010);
      expect_sticky(3'b101, "after a write of 0x10");
      write_reg(ADDR_STATUS, 32'h0000_0008);
      refused_sticky = 0;
      expect_sticky(3'b100, "after a write of 0x08");
      write_reg(ADDR_PEAKS_DROPPED, 32'hFFFF_FFFF);
      expect_saturated(1, "after a write of all ones to PEAKS_DROPPED");
      write_reg(ADDR_STATUS, 32'hFFFF_FFDF);
      expect_saturated(1, "after a write of all bits but bit 5");
      clear_saturated();
      expect_saturated(0, "after its own clear");

      // an event right behind a clear, with no command between
      clear_saturated();
      saturate_now();
      expect_saturated(1, "after an event right behind its clear");
      clear_saturated();

      // a workload whose outputs never reach full scale
      begin
        longint earlier;
        earlier = model.saturated_count();
        stim.peak_ceiling = 16000;
        stim.mode = MODE_PEAKY;
        stim.peak_rate = 30;
        for (int k = 0; k < 4; k++) begin
          cycles(600);
          expect_saturated(0, "during a workload that never saturates");
        end
        stim.mode = MODE_ZERO;
        cycles(300);
        stim.peak_ceiling = 24000;
        if (model.saturated_count() != earlier) begin
          fail($sformatf("testbench: the workload meant never to saturate saturated %0d pairs", model.saturated_count() - earlier));
        end
      end

      // clears behind a gain read: an event at the clearing edge and a read
      // at the event's edge, then a ring reset on the clearing write
      gain_entries[0] = gain_index(magnitude(SWEEP_PEAK, 0));
      gain_entries[1] = gain_index(magnitude(DENSE_LEVEL, DENSE_LEVEL));
      saved[0] = model.gain_base[gain_entries[0]];
      saved[1] = model.gain_base[gain_entries[1]];
      stim.mode = MODE_ZERO;
      cycles(150);
      gain_write(gain_entries[0], SWEEP_GAIN);
      gain_write(gain_entries[1], 32'h0);
      set_and_clear_sweep();
      cancel_sweep();
      stim.mode = MODE_ZERO;
      cycles(200);
      gain_write(gain_entries[0], saved[0]);
      gain_write(gain_entries[1], saved[1]);
      clear_saturated();
      clear_missed();

      // a ring reset in each ring cycle of a clearing write
      ring_reset_clear_sweep();

      // kept through a ring reset alone, and set by an event during one
      saturate_now();
      ring_reset_now(RING_RESET_MIN);
      ring_cycles(8);
      expect_saturated(1, "after a ring reset");
      clear_saturated();
      expect_saturated(0, "after its own clear");
      begin
        longint event_edge;
        event_edge = stim.next_edge() + 20 + LATENCY;
        saturate_at(event_edge);
        until_cycle(event_edge - 60);
        ring.ring_reset(RING_RESET_MIN);
        while (ring.in_reset()) @(ring_tick);
        if (clk_cycle < event_edge) fail("testbench: the ring reset ended before the event");
        ring_cycles(8);
        expect_saturated(1, "after an event during a ring reset");
      end
      clear_saturated();

      // an overdriven kernel: a saturated difference in a pair with out_valid
      // low is no event
      set_case_settings(KERNEL_OVERDRIVE);
      build_and_swap(upper);
      overdrive_pair(0);
      expect_saturated(0, "after a pair with out_valid low and a difference past full scale");
      overdrive_pair(1);
      expect_saturated(1, "after an overdriven pair");

      // cleared by rst_n in mid-traffic, read in the first ring cycle after it
      stim.mode = MODE_NOISE;
      cycles(200);
      core_reset_start(CORE_RESET_MIN);
      while (stim.in_reset()) @(ring_tick);
      ring.send(0, ADDR_STATUS, 0, EXPECT_EITHER, KIND_PLAIN, 0, id);
      ring.wait_done(id);
      dispatch_pending();
      $display("output saturated: STATUS read in the first ring cycle after rst_n answered %h", ring.commands[id].op);
      if (!ring.commands[id].dropped && ring.commands[id].op == OP_RDATA && ring.commands[id].rdata[5] !== 1'b0) begin
        fail($sformatf("STATUS %08h in the first ring cycle after rst_n: output-saturated bit should be 0", ring.commands[id].rdata));
      end
      ring_cycles(8);
      expect_saturated(0, "after rst_n");
      expect_core_defaults();
    endtask

    // =========================================================================
    // Table parity (release 5.0)
    // =========================================================================
    // Readers as PARITY_ERROR codes them, and the bench's copies of
    // PARITY_CONTROL and of the capture that PARITY_ERROR must hold
    localparam int READER_RING     = 0;
    localparam int READER_DETECTOR = 1;
    localparam int READER_ENGINE   = 2;
    localparam logic [31:0] PARITY_CLEAR = 32'h0000_0040;
    localparam logic [1:0]  HALF_LOW  = 2'b01;
    localparam logic [1:0]  HALF_HIGH = 2'b10;
    localparam logic [1:0]  HALF_BOTH = 2'b11;

    logic [2:0]  parity_control = 3'b000;
    logic [31:0] parity_capture = 32'h0;
    int          parity_checks = 0;
    int          parity_checks_set = 0;

    function string half_name(logic [1:0] halves);
      case (halves)
        HALF_LOW:  return "low half";
        HALF_HIGH: return "high half";
        HALF_BOTH: return "both halves";
        default:   return "no half";
      endcase
    endfunction

    function string reader_name(int reader);
      case (reader)
        READER_RING:     return "ring";
        READER_DETECTOR: return "detector";
        READER_ENGINE:   return "engine";
        default:         return "unknown reader";
      endcase
    endfunction

    // Macro instance and row of a table word (Evansite-CFR specification,
    // section 3.1: spectrum point f in bank (sum of its 2-bit digits) mod 4,
    // row f[9:2])
    function void table_place(logic [15:0] addr, output string name, output int row);
      int f;
      if (addr >= ADDR_GAIN) begin
        name = "u_gain_table";
        row  = int'(addr - ADDR_GAIN);
      end else if (addr >= ADDR_TWIDDLE) begin
        name = "u_twiddle";
        row  = int'(addr - ADDR_TWIDDLE);
      end else begin
        f    = int'(addr - ADDR_SPECTRUM);
        name = $sformatf("u_spectrum_%0d", spectrum_bank(f));
        row  = f >> 2;
      end
    endfunction

    function int spectrum_bank(int f);
      return ((f & 3) + ((f >> 2) & 3) + ((f >> 4) & 3) + ((f >> 6) & 3) + ((f >> 8) & 3)) % 4;
    endfunction

    // The stored word of a table write: bit 32 the even parity of bits 15:0,
    // bit 33 that of bits 31:16, each inverted by PARITY_CONTROL bit 1 or 2
    function logic [33:0] stored_code(logic [31:0] data, logic [2:0] control);
      return {(^data[31:16]) ^ control[2], (^data[15:0]) ^ control[1], data};
    endfunction

    function logic [31:0] capture_of(logic [15:0] addr, logic [1:0] halves, int reader);
      return {12'h0, 2'(reader), halves, addr};
    endfunction

    // Flips one stored bit of a table word in the macro model. Exactly one
    // macro must take the request.
    function void macro_target(logic [15:0] addr, output string name, output int row);
      table_place(addr, name, row);
      fakeram7_256x34_flip::name = name;
      fakeram7_256x34_flip::addr = row;
    endfunction

    task flip_stored(input logic [15:0] addr, input int bit_index);
      string name;
      int    row;
      int    earlier;
      earlier = fakeram7_256x34_flip::hits;
      macro_target(addr, name, row);
      fakeram7_256x34_flip::bit_index = bit_index;
      fakeram7_256x34_flip::request++;
      #0;
      if (fakeram7_256x34_flip::hits != earlier + 1) begin
        fail($sformatf("testbench: the flip of bit %0d of %s row %0d reached %0d macros", bit_index, name, row,
                       fakeram7_256x34_flip::hits - earlier));
      end
    endtask

    task peek_stored(input logic [15:0] addr, output logic [33:0] word);
      string name;
      int    row;
      int    earlier;
      earlier = fakeram7_256x34_flip::peek_hits;
      macro_target(addr, name, row);
      fakeram7_256x34_flip::peek_request++;
      #0;
      word = fakeram7_256x34_flip::peek_word;
      if (fakeram7_256x34_flip::peek_hits != earlier + 1) begin
        fail($sformatf("testbench: the stored word of %s row %0d was found in %0d macros", name, row,
                       fakeram7_256x34_flip::peek_hits - earlier));
      end
    endtask

    // A stored word made to fail in the given halves, and to pass in the
    // other, by flipping its parity bits
    task spoil_stored(input logic [15:0] addr, input logic [1:0] halves);
      logic [33:0] word;
      peek_stored(addr, word);
      if (((^word[15:0]) ^ word[32]) !== halves[0]) flip_stored(addr, 32);
      if (((^word[31:16]) ^ word[33]) !== halves[1]) flip_stored(addr, 33);
    endtask

    task set_parity_control(input logic [2:0] value);
      write_reg(ADDR_PARITY_CONTROL, {29'h0, value});
      parity_control = value;
    endtask

    // A table write, and the stored word checked against the code
    task table_write(input logic [15:0] addr, input logic [31:0] data);
      logic [33:0] word;
      if (addr >= ADDR_GAIN) gain_write(int'(addr - ADDR_GAIN), data);
      else write_reg(addr, data);
      peek_stored(addr, word);
      if (word !== stored_code(data, parity_control)) begin
        fail($sformatf("table address %04h written %08h with PARITY_CONTROL %0d stored %09h, expected %09h",
                       addr, data, parity_control, word, stored_code(data, parity_control)));
      end
    endtask

    task table_read(input logic [15:0] addr, output logic [31:0] value);
      if (addr >= ADDR_GAIN) gain_read(int'(addr - ADDR_GAIN), value);
      else read_reg(addr, value);
    endtask

    // The word of a table as the bench loaded it
    function logic [31:0] original_word(logic [15:0] addr);
      if (addr >= ADDR_GAIN) return model.gain_base[int'(addr - ADDR_GAIN)];
      if (addr >= ADDR_TWIDDLE) return twiddles[int'(addr - ADDR_TWIDDLE)];
      return (spectrum_loaded == 1) ? spectrum_b[int'(addr - ADDR_SPECTRUM)] : spectrum_a[int'(addr - ADDR_SPECTRUM)];
    endfunction

    // Plants a failure in the given halves of a table word, by PARITY_CONTROL
    // bits 1 and 2 on its write or by flipping a stored bit of the macro (its
    // parity bit, or a data bit of the half). Returns the word as stored.
    task plant(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] halves, input bit by_flip,
               input bit data_bit, output logic [31:0] stored);
      logic [2:0] saved;
      stored = data;
      saved  = parity_control;
      if (!by_flip) begin
        set_parity_control({halves, saved[0]});
        table_write(addr, data);
        set_parity_control({2'b00, saved[0]});
      end else begin
        table_write(addr, data);
        if (halves[0]) begin
          flip_stored(addr, data_bit ? 14 : 32);
          if (data_bit) stored[14] = ~stored[14];
        end
        if (halves[1]) begin
          flip_stored(addr, data_bit ? 29 : 33);
          if (data_bit) stored[29] = ~stored[29];
        end
      end
      if (addr >= ADDR_GAIN) model.set_gain(int'(addr - ADDR_GAIN), stored);
    endtask

    // STATUS bit 6 and PARITY_ERROR as expected; the account of bit 6 follows
    task expect_parity(input bit flag, input logic [31:0] capture, input string when);
      logic [31:0] value;
      parity_account(0, 0);
      read_reg(ADDR_STATUS, value);
      if (value[6] !== flag) fail($sformatf("STATUS %08h %s: table parity bit 6 should be %0d", value, when, flag));
      read_reg(ADDR_PARITY_ERROR, value);
      if (value !== capture) begin
        fail($sformatf("PARITY_ERROR %08h %s, expected %08h (%s, %s %s)", value, when, capture,
                       reader_name(int'(capture[19:18])), half_name(capture[17:16]), capture[15:0] == 0 ? "none" :
                       $sformatf("address %04h", capture[15:0])));
      end
      parity_capture = capture;
      parity_account(1, flag);
      parity_checks++;
      if (flag) parity_checks_set++;
    endtask

    task clear_parity();
      write_reg(ADDR_STATUS, PARITY_CLEAR);
      parity_account(1, 0);
    endtask

    // -------------------------------------------------------------------------
    // Read log of the 256x34 macros
    // -------------------------------------------------------------------------
    function void log_start();
      fakeram7_256x34_flip::log_path.delete();
      fakeram7_256x34_flip::log_addr.delete();
      fakeram7_256x34_flip::log_time.delete();
      fakeram7_256x34_flip::log_on = 1;
      edge_map.delete();
      edge_map_on = 1;
    endfunction

    function void log_stop();
      fakeram7_256x34_flip::log_on = 0;
      edge_map_on = 0;
    endfunction

    // clk edge of a logged read, from the time of the edge
    function longint log_edge(int n);
      longint key;
      key = longint'($rtoi(fakeram7_256x34_flip::log_time[n] * 1000.0 + 0.5));
      if (!edge_map.exists(key)) begin
        fail($sformatf("testbench: a macro read at %0.3f ns fell on no clk edge", fakeram7_256x34_flip::log_time[n]));
        return -1;
      end
      return edge_map[key];
    endfunction

    function bit log_is(int n, string name, int row);
      return fakeram7_256x34_flip::log_addr[n] == row && fakeram7_256x34_flip::path_has(fakeram7_256x34_flip::log_path[n], name);
    endfunction

    // First logged read of a table word at or after an edge, or -1
    function longint log_find(logic [15:0] addr, longint from_edge);
      string name;
      int    row;
      table_place(addr, name, row);
      for (int n = 0; n < fakeram7_256x34_flip::log_addr.size(); n++) begin
        if (log_is(n, name, row) && log_edge(n) >= from_edge) return log_edge(n);
      end
      return -1;
    endfunction

    // Waits for a read of a table word at or after an edge, searching the log
    // from its start; at most limit cycles
    task wait_logged_read(input logic [15:0] addr, input longint from_edge, input int limit, output longint read_edge);
      string  name;
      int     row;
      int     scanned;
      longint ends;
      table_place(addr, name, row);
      read_edge = -1;
      scanned = 0;
      ends = clk_cycle + limit;
      forever begin
        for (int n = scanned; n < fakeram7_256x34_flip::log_addr.size(); n++) begin
          if (read_edge < 0 && log_is(n, name, row) && log_edge(n) >= from_edge) read_edge = log_edge(n);
        end
        scanned = fakeram7_256x34_flip::log_addr.size();
        if (read_edge >= 0 || clk_cycle >= ends) break;
        @(clk_tick);
      end
    endtask

    // Edges of the reads of one macro in the log, in order
    function void log_edges_of(string name, output longint edges [$], output int rows [$]);
      edges.delete();
      rows.delete();
      for (int n = 0; n < fakeram7_256x34_flip::log_addr.size(); n++) begin
        if (fakeram7_256x34_flip::path_has(fakeram7_256x34_flip::log_path[n], name)) begin
          edges.push_back(log_edge(n));
          rows.push_back(fakeram7_256x34_flip::log_addr[n]);
        end
      end
    endfunction

    // A lane-1 sample alone above the threshold whose gain index is the given
    // one (Q = 0, so the magnitude is I squared)
    function bit sample_for_index(int index, longint unsigned threshold, output int i);
      for (int v = 32767; v > 0; v--) begin
        if (gain_index(magnitude(v, 0)) == index && magnitude(v, 0) > threshold) begin
          i = v;
          return 1;
        end
      end
      i = 0;
      return 0;
    endfunction

    // Schedules a lane-1 peak that reads the given gain entry; returns its edge
    task peak_at_index(input int index, input longint at, output longint pair_edge);
      int i;
      if (!sample_for_index(index, stim_threshold(), i)) fail($sformatf("testbench: no sample reads gain entry %0d", index));
      pair_edge = (at > 0) ? at : stim.next_edge() + 6;
      stim.schedule_sample(pair_edge, 1, ((pair_edge % 2) == 0) ? i : -i, 0);
    endtask

    longint unsigned threshold_now = 64'hFFFF_FFFF;

    function longint unsigned stim_threshold();
      return threshold_now;
    endfunction

    task write_threshold_parity(input logic [31:0] value);
      write_threshold(value);
      threshold_now = value;
    endtask

    // All three tables of a case, every gain entry included (entries below
    // the threshold's index get zero), so that the check may be enabled
    task load_all_tables(input int case_index);
      load_low_gains(case_index);
      load_gains(case_index);
      load_twiddles();
      load_spectrum(case_index / 2);
    endtask

    // Zero in the gain entries below the threshold's index, which no peak reads
    task load_low_gains(input int case_index);
      int ids [$];
      int id;
      int first;
      bit ok;
      first = gain_index(longint'(case_threshold[case_index]));
      for (int i = 0; i < first; i++) begin
        ring.send(1, ADDR_GAIN + 16'(i), 32'h0, EXPECT_ACCEPT, KIND_PLAIN, i, id);
        ids.push_back(id);
      end
      wait_loaded(ids, 1, ok);
    endtask

    // -------------------------------------------------------------------------
    // Power-up, the check off, and the check enabled on loaded tables (PR-1)
    // -------------------------------------------------------------------------
    task parity_power_up();
      logic [31:0] value;
      logic [15:0] spoiled [$];
      longint      pair;
      longint      upper;
      longint      lower;
      int          id;
      int          peak_entry;
      expect_parity(0, 32'h0, "after power-up");
      expect_reg(ADDR_PARITY_CONTROL, 32'h0, "PARITY_CONTROL after power-up");

      // The unloaded tables fail wherever the check could look: the words
      // that the last write of each macro's load will return, and the words
      // that the ring, a peak and the engine read below with the check off
      peak_entry = 215;
      spoiled = '{ADDR_SPECTRUM + 16'd1020, ADDR_SPECTRUM + 16'd1021, ADDR_SPECTRUM + 16'd1022, ADDR_SPECTRUM + 16'd1023,
                  ADDR_TWIDDLE + 16'd255, ADDR_GAIN + 16'd255, ADDR_SPECTRUM + 16'd7, ADDR_TWIDDLE + 16'd3,
                  ADDR_GAIN + 16'(peak_entry)};
      foreach (spoiled[n]) spoil_stored(spoiled[n], HALF_BOTH);
      table_read(ADDR_SPECTRUM + 16'd1021, value);
      table_read(ADDR_TWIDDLE + 16'd255, value);
      table_read(ADDR_GAIN + 16'd255, value);
      write_threshold_parity(case_threshold[0]);
      peak_at_index(peak_entry, 0, pair);
      until_cycle(pair + 40);
      plan_change(id);
      wait_ready(id, upper, lower);
      expect_parity(0, 32'h0, "after ring reads, a peak and a run on unloaded tables with the check off");

      // every word loaded, the check enabled with no peak: the words that
      // the last writes returned are held, and never checked
      stim.mode = MODE_NOISE;
      load_all_tables(0);
      write_window(case_window[0]);
      write_shift(case_shift[0]);
      begin
        logic [33:0] word;
        int          points [6];
        points = '{0, 5, 300, 1020, 1023, 777};
        foreach (points[p]) begin
          peek_stored(ADDR_SPECTRUM + 16'(points[p]), word);
          if (word !== stored_code(spectrum_a[points[p]], 3'b000)) begin
            fail($sformatf("spectrum word %0d stored as %09h, expected %09h", points[p], word, stored_code(spectrum_a[points[p]], 3'b000)));
          end
        end
        for (int k = 0; k < 256; k += 85) begin
          peek_stored(ADDR_TWIDDLE + 16'(k), word);
          if (word !== stored_code(twiddles[k], 3'b000)) fail($sformatf("twiddle %0d stored as %09h", k, word));
          peek_stored(ADDR_GAIN + 16'(k), word);
          if (word !== stored_code(model.gain_base[k], 3'b000)) fail($sformatf("gain entry %0d stored as %09h", k, word));
        end
      end
      set_parity_control(3'b001);
      cycles(300);
      expect_parity(0, 32'h0, "300 cycles after the check was enabled on loaded tables with no peak");

      // a run from READY with every read checked, and the kernel swapped in
      build_and_swap(upper);
      expect_parity(0, 32'h0, "after a run with the check enabled");
      expect_reg(ADDR_PARITY_CONTROL, 32'h1, "PARITY_CONTROL after a run");
    endtask

    // -------------------------------------------------------------------------
    // Ring reads of each table, each half, planted both ways
    // -------------------------------------------------------------------------
    task parity_ring_reads();
      logic [15:0] bases [3];
      int          sizes [3];
      logic [1:0]  patterns [3];
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] stored;
      logic [31:0] capture;
      logic [15:0] addr;
      bases    = '{ADDR_SPECTRUM, ADDR_TWIDDLE, ADDR_GAIN};
      sizes    = '{1024, 256, 256};
      patterns = '{HALF_LOW, HALF_HIGH, HALF_BOTH};
      stim.mode = MODE_NOISE;
      for (int t = 0; t < 3; t++) begin
        for (int by_flip = 0; by_flip < 2; by_flip++) begin
          foreach (patterns[h]) begin
            // gain entries below the threshold's index, so no peak reads them
            addr = bases[t] + 16'($urandom_range(t == 2 ? 150 : sizes[t] - 1));
            data = $urandom();
            plant(addr, data, patterns[h], by_flip, by_flip && h == 1, stored);
            cycles(10);
            expect_parity(0, parity_capture, $sformatf("after the planting write of address %04h", addr));

            // the word a write returns is not checked either
            if (by_flip == 0 && h == 0) begin
              table_write(addr, ~data);
              cycles(10);
              expect_parity(0, parity_capture, $sformatf("after a write on the failing word at %04h", addr));
              plant(addr, data, patterns[h], 0, 0, stored);
            end

            parity_account(0, 0);
            table_read(addr, value);
            if (value !== stored) begin
              fail($sformatf("ring read of the failing word at %04h answered %08h, the word as stored is %08h", addr, value, stored));
            end
            capture = capture_of(addr, patterns[h], READER_RING);
            expect_parity(1, capture, $sformatf("after a ring read of %04h failing in the %s", addr, half_name(patterns[h])));

            // a second failure while bit 6 is set leaves the capture
            if (h == 2) begin
              logic [15:0] other;
              logic [31:0] other_stored;
              other = bases[t] + 16'((int'(addr - bases[t]) + 1) % (t == 2 ? 150 : sizes[t]));
              plant(other, $urandom(), HALF_LOW, by_flip, 0, other_stored);
              table_read(other, value);
              expect_parity(1, capture, $sformatf("after a second failing ring read, of %04h", other));
              table_write(other, original_word(other));
            end

            // writes of the other sticky bits leave bit 6, its own clears it
            // and PARITY_ERROR holds
            if (t == 0 && h == 0) begin
              write_reg(ADDR_STATUS, 32'h0000_0038);
              expect_parity(1, capture, "after a write of 0x38 to STATUS");
            end
            clear_parity();
            expect_parity(0, capture, "after its clear");

            table_write(addr, data);
            table_read(addr, value);
            if (value !== data) fail($sformatf("table address %04h read %08h after its rewrite, expected %08h", addr, value, data));
            cycles(10);
            expect_parity(0, capture, $sformatf("after a read of the rewritten word at %04h", addr));
            table_write(addr, original_word(addr));
          end
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // Detector lookups, each half, planted both ways (PR-1)
    // -------------------------------------------------------------------------
    task parity_detector_reads();
      logic [1:0]  patterns [3];
      logic [31:0] data;
      logic [31:0] stored;
      logic [31:0] capture;
      longint      pair;
      int          index;
      patterns = '{HALF_LOW, HALF_HIGH, HALF_BOTH};
      write_threshold_parity(case_threshold[0]);
      stim.mode = MODE_ZERO;
      cycles(50);
      for (int k = 0; k < 6; k++) begin
        index = 212 + 3 * k;
        data  = model.gain_base[index];
        plant(ADDR_GAIN + 16'(index), data, patterns[k % 3], k >= 3, k == 3, stored);
        cycles(20);
        parity_account(0, 0);
        peak_at_index(index, 0, pair);
        until_cycle(pair + 40);
        capture = capture_of(ADDR_GAIN + 16'(index), patterns[k % 3], READER_DETECTOR);
        expect_parity(1, capture, $sformatf("after a peak's lookup of gain entry %0d failing in the %s", index, half_name(patterns[k % 3])));

        // the held word is not checked again after a clear
        clear_parity();
        cycles(300);
        expect_parity(0, capture, "300 cycles after the clear that followed one failing lookup");
        table_write(ADDR_GAIN + 16'(index), data);
        model.set_gain(index, data);
      end
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // A clearing write and a failure around one edge
    // -------------------------------------------------------------------------
    // A gain read waits while a lane-1 peak arrives in every pair, with a
    // write of 0x40 to STATUS, a STATUS read and a spectrum read behind it, so
    // they execute at clk edges fixed by the last peak pair (as in the
    // output-saturated sweep), four edges apart for the register commands
    // (Evansite-CFR interface, section 2.3). The spectrum read's macro edge,
    // three edges after its execute edge, is in the macro model's read log,
    // which gives the clear's execute edge X. Bit 6 is set by failure A
    // beforehand; failure B is the lookup of another failing gain entry by a
    // peak at pair edge P, j pairs after the first free pair (before it, in
    // place of a dense peak, for j below -1); its macro edge is
    // P + 5 and it sets bit 6 at E = P + 7.
    localparam int PARITY_DENSE = 32000;
    localparam int EDGES_LOOKUP_READ = 5;
    localparam int EDGES_READ_TO_FLAG = 2;
    localparam int EDGES_RING_READ = 3;
    // The first command held behind a gain read executes this many edges
    // after the read's lookup edge (interface section 2.3: the gain access's
    // response, then pop, decode and execute); the sweep checks it
    localparam int EDGES_BEHIND_LOOKUP = 6;

    // Execute edge of the first command behind the gain read held to pair last
    function longint held_execute(longint last);
      return log_find(ADDR_GAIN + 16'd255, last) + EDGES_BEHIND_LOOKUP;
    endfunction

    task parity_clear_trial(input int j, input int entry_a, input int entry_b, input logic [31:0] capture_a,
                            output bit used, output bit read_set, output bit flag_set, output logic [31:0] capture,
                            output longint flag_edge, output longint clear_edge);
      longint d0;
      longint last;
      longint pair;
      longint lookup;
      longint spectrum_read;
      longint held_lookup;
      int     gain_id;
      int     clear_id;
      int     read_id;
      int     spectrum_id;
      logic [31:0] value;
      stim.mode = MODE_ZERO;
      cycles(100);
      // failure A sets bit 6
      parity_account(0, 0);
      peak_at_index(entry_a, 0, pair);
      until_cycle(pair + 40);
      expect_parity(1, capture_a, "after failure A of a clearing trial");
      parity_account(0, 0);
      d0 = stim.next_edge() + 20;
      last = d0 + 100;
      hold_before(d0, gain_id);
      ring.send(1, ADDR_STATUS, PARITY_CLEAR, EXPECT_ACCEPT, KIND_PLAIN, 0, clear_id);
      ring.send(0, ADDR_STATUS, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, read_id);
      ring.send(0, ADDR_SPECTRUM + 16'd100, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, spectrum_id);
      dense_from(d0, PARITY_DENSE);
      log_start();
      peak_at_index(entry_b, last + 2 + j, pair);
      dense_until(last);
      used = (ring_cycle >= ring.commands[spectrum_id].send_edge + 2);
      ring.wait_done(gain_id);
      ring.wait_done(clear_id);
      ring.wait_done(read_id);
      ring.wait_done(spectrum_id);
      dispatch_pending();
      until_cycle(pair + 40);
      log_stop();
      lookup = log_find(ADDR_GAIN + 16'(entry_b), pair);
      spectrum_read = log_find(ADDR_SPECTRUM + 16'd100, last);
      held_lookup = log_find(ADDR_GAIN + 16'd255, last);
      if (held_lookup != last + 1 + EDGES_LOOKUP_READ) begin
        fail($sformatf("the gain read held by the peaks read the table at edge %0d, expected the lookup of the first free pair at %0d",
                       held_lookup, last + 1 + EDGES_LOOKUP_READ));
      end
      if (spectrum_read - EDGES_RING_READ - 8 != held_lookup + EDGES_BEHIND_LOOKUP) begin
        fail($sformatf("testbench: the clear behind the held gain read executed at edge %0d, %0d after its lookup, not %0d",
                       spectrum_read - EDGES_RING_READ - 8, spectrum_read - EDGES_RING_READ - 8 - held_lookup, EDGES_BEHIND_LOOKUP));
      end
      if (lookup != pair + EDGES_LOOKUP_READ) begin
        fail($sformatf("the lookup of the peak at edge %0d read the gain table at edge %0d, expected %0d", pair, lookup,
                       pair + EDGES_LOOKUP_READ));
      end
      if (spectrum_read < 0) fail("testbench: the spectrum read behind the clear is not in the read log");
      if (ring.commands[spectrum_id].rdata !== spectrum_a[100]) fail("spectrum word 100 read wrong behind a clearing write");
      flag_edge  = pair + EDGES_LOOKUP_READ + EDGES_READ_TO_FLAG;
      clear_edge = spectrum_read - EDGES_RING_READ - 8;
      read_set = ring.commands[read_id].rdata[6];
      read_reg(ADDR_STATUS, value);
      flag_set = value[6];
      read_reg(ADDR_PARITY_ERROR, capture);
    endtask

    // Failure B moves from before the clearing edge to after it: bit 6 ends
    // set exactly when B sets it at or after the clearing edge (set wins over
    // a clear in one cycle), PARITY_ERROR then holds B, else A, and the read
    // four edges behind the clear sees bit 6 set exactly when B falls at the
    // clearing edge or in the three edges after it.
    task parity_clear_sweep();
      int          entry_a;
      int          entry_b;
      logic [31:0] capture_a;
      logic [31:0] capture_b;
      logic [31:0] stored;
      int          trials;
      int          same_edge;
      int          ten_before;
      bit          after_seen;
      entry_a = 220;
      entry_b = 226;
      write_threshold_parity(case_threshold[0]);
      plant(ADDR_GAIN + 16'(entry_a), model.gain_base[entry_a], HALF_LOW, 0, 0, stored);
      plant(ADDR_GAIN + 16'(entry_b), model.gain_base[entry_b], HALF_HIGH, 1, 0, stored);
      capture_a = capture_of(ADDR_GAIN + 16'(entry_a), HALF_LOW, READER_DETECTOR);
      capture_b = capture_of(ADDR_GAIN + 16'(entry_b), HALF_HIGH, READER_DETECTOR);
      clear_parity();
      trials = 0;
      same_edge = 0;
      ten_before = 0;
      after_seen = 0;
      for (int j = -14; j < 40 && !(after_seen && same_edge > 0 && ten_before > 0); j++) begin
        bit          used;
        bit          read_set;
        bit          flag_set;
        logic [31:0] capture;
        longint      flag_edge;
        longint      clear_edge;
        bit          want_flag;
        bit          want_read;
        // the pair after the last peak pair must stay free for the gain read
        if (j == -1) continue;
        parity_clear_trial(j, entry_a, entry_b, capture_a, used, read_set, flag_set, capture, flag_edge, clear_edge);
        if (used) begin
          trials++;
          want_flag = (flag_edge >= clear_edge);
          want_read = (flag_edge >= clear_edge) && (flag_edge < clear_edge + 4);
          $display("table parity: failure B at edge %0d, the clear at %0d: read behind %0d, flag %0d, PARITY_ERROR %08h",
                   flag_edge, clear_edge, read_set, flag_set, capture);
          if (flag_set !== want_flag || read_set !== want_read || capture !== (want_flag ? capture_b : capture_a)) begin
            fail($sformatf("failure B at edge %0d, a clearing write at %0d: read behind %0d, flag %0d, PARITY_ERROR %08h; the rules give %0d, %0d, %08h",
                           flag_edge, clear_edge, read_set, flag_set, capture, want_read, want_flag, want_flag ? capture_b : capture_a));
          end
          if (flag_edge == clear_edge) same_edge++;
          if (flag_edge > clear_edge + 4) after_seen = 1;
          if (flag_edge == clear_edge - 10) begin
            // one failing lookup, the clear ten cycles later: the held word
            // is not checked again
            ten_before++;
            cycles(300);
            expect_parity(0, capture_a, "300 cycles after a clear ten cycles behind one failing lookup");
          end
        end
        clear_parity();
      end
      if (same_edge == 0) fail("testbench: no clearing trial put failure B at the clearing edge");
      if (ten_before == 0) fail("testbench: no clearing trial put the clear ten cycles after failure B");
      if (!after_seen) fail("testbench: no clearing trial put failure B after the read behind the clear");
      table_write(ADDR_GAIN + 16'(entry_a), model.gain_base[entry_a]);
      table_write(ADDR_GAIN + 16'(entry_b), model.gain_base[entry_b]);
      parity_capture = capture_b;
      parity_account(1, 0);
    endtask

    // -------------------------------------------------------------------------
    // Commands at exact edges behind a held gain read
    // -------------------------------------------------------------------------
    // A gain read of entry 255 and one more command wait while a lane-1 peak
    // fills every pair up to pair last; the command executes at the held
    // read's lookup edge plus EDGES_BEHIND_LOOKUP. A peak reading gain entry
    // entry_b comes at pair last + 2 + j (in place of a dense peak for j
    // below -1). Returns the command's execute edge and the lookup edge of B.
    task held_trial(input bit write, input logic [15:0] addr, input logic [31:0] data, input int j, input int entry_b,
                    output longint executed, output longint lookup, output int id);
      longint d0;
      longint last;
      longint pair;
      int     gain_id;
      stim.mode = MODE_ZERO;
      cycles(60);
      d0 = stim.next_edge() + 20;
      last = d0 + 60;
      hold_before(d0, gain_id);
      ring.send(write, addr, data, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      dense_from(d0, PARITY_DENSE);
      log_start();
      peak_at_index(entry_b, last + 2 + j, pair);
      dense_until(last);
      expect_crossed(id, "the command behind the held gain read");
      wait_both(gain_id, id);
      until_cycle(pair + 40);
      log_stop();
      executed = held_execute(last);
      lookup = log_find(ADDR_GAIN + 16'(entry_b), pair);
      if (lookup != pair + EDGES_LOOKUP_READ) fail($sformatf("the lookup of the peak at edge %0d read the gain table at edge %0d", pair, lookup));
    endtask

    // PARITY_CONTROL bit 0 decides a read by its value after the read's macro
    // edge M: a write that executes at edge W enables every read with M >= W
    // and disables every read with M >= W (Evansite-CFR interface, section
    // 4.3). A failing lookup moves one edge a trial across the write.
    task parity_enable_sweep();
      int          entry_b;
      logic [31:0] stored;
      logic [31:0] value;
      int          met [4];
      entry_b = 228;
      write_threshold_parity(case_threshold[0]);
      plant(ADDR_GAIN + 16'(entry_b), model.gain_base[entry_b], HALF_LOW, 1, 0, stored);
      foreach (met[m]) met[m] = 0;
      for (int enable = 1; enable >= 0; enable--) begin
        // the lookup's macro edge is at the write's execute edge plus j - 5
        for (int j = 1; j <= 8; j++) begin
          longint executed;
          longint lookup;
          int     id;
          bit     want;
          set_parity_control({2'b00, ~enable[0]});
          clear_parity();
          parity_account(0, 0);
          held_trial(1, ADDR_PARITY_CONTROL, {31'h0, enable[0]}, j, entry_b, executed, lookup, id);
          parity_control = {2'b00, enable[0]};
          want = enable ? (lookup >= executed) : (lookup < executed);
          read_reg(ADDR_STATUS, value);
          $display("table parity: a failing lookup at edge %0d, a write of PARITY_CONTROL %0d at %0d: bit 6 %0d", lookup, enable, executed, value[6]);
          if (value[6] !== want) begin
            fail($sformatf("a failing lookup at edge %0d and a write of PARITY_CONTROL %0d executed at %0d: bit 6 %0d, expected %0d",
                           lookup, enable, executed, value[6], want));
          end
          if (lookup == executed) met[2 * enable] = 1;
          if (lookup == executed - 1) met[2 * enable + 1] = 1;
        end
      end
      foreach (met[m]) if (!met[m]) fail($sformatf("testbench: the enable sweep missed case %0d (a lookup at or one edge before the write)", m));
      set_parity_control(3'b001);
      clear_parity();
      table_write(ADDR_GAIN + 16'(entry_b), model.gain_base[entry_b]);
    endtask

    // A ring read of a spectrum word and a lookup can fail at one edge (the
    // ring read's macro edge is its execute edge plus 3): the spectrum word,
    // the lower address, is captured. One edge apart, the earlier is.
    task parity_ring_lookup_sweep();
      int          entry_b;
      int          f;
      logic [31:0] stored;
      logic [31:0] capture;
      logic [15:0] addrs [$];
      logic [1:0]  halves [$];
      int          readers [$];
      longint      edges [$];
      entry_b = 229;
      f = 300;
      write_threshold_parity(case_threshold[0]);
      plant(ADDR_GAIN + 16'(entry_b), model.gain_base[entry_b], HALF_HIGH, 0, 0, stored);
      plant(ADDR_SPECTRUM + 16'(f), original_word(ADDR_SPECTRUM + 16'(f)), HALF_LOW, 0, 0, stored);
      for (int k = -1; k <= 1; k++) begin
        longint executed;
        longint lookup;
        longint ring_read;
        int     id;
        clear_parity();
        parity_account(0, 0);
        // the lookup's macro edge is at the ring read's plus k
        held_trial(0, ADDR_SPECTRUM + 16'(f), 0, EDGES_BEHIND_LOOKUP + EDGES_RING_READ - 1 + k, entry_b, executed, lookup, id);
        ring_read = log_find(ADDR_SPECTRUM + 16'(f), executed);
        if (ring_read != executed + EDGES_RING_READ) begin
          fail($sformatf("a ring read of spectrum word %0d executed at edge %0d read the macro at edge %0d, expected %0d",
                         f, executed, ring_read, executed + EDGES_RING_READ));
        end
        if (ring.commands[id].rdata !== original_word(ADDR_SPECTRUM + 16'(f))) fail("a failing ring read answered other than the word as stored");
        addrs = '{ADDR_SPECTRUM + 16'(f), ADDR_GAIN + 16'(entry_b)};
        halves = '{HALF_LOW, HALF_HIGH};
        readers = '{READER_RING, READER_DETECTOR};
        edges = '{ring_read, lookup};
        $display("table parity: a failing ring read at edge %0d and a failing lookup at %0d", ring_read, lookup);
        expect_parity(1, first_failure(addrs, halves, readers, edges),
                      $sformatf("after a failing ring read at edge %0d and a failing lookup at %0d", ring_read, lookup));
      end
      clear_parity();
      table_write(ADDR_GAIN + 16'(entry_b), model.gain_base[entry_b]);
      table_write(ADDR_SPECTRUM + 16'(f), original_word(ADDR_SPECTRUM + 16'(f)));
    endtask

    // -------------------------------------------------------------------------
    // Ring reads cut by ring_rst_n
    // -------------------------------------------------------------------------
    // The core acts on a ring reset from clk edge C, three edges after the
    // first clk edge that follows ring edge n + 2, n being the first ring edge
    // that samples ring_rst_n low (Evansite-CFR interface, section 5). The
    // read log maps times to clk edges, so it must run over ring edge n + 2.
    localparam int  EDGES_RESET_TO_CORE = 3;
    localparam real RING_PERIOD_NS = 8.0;
    // A spectrum or twiddle read reads its word at X + 3, a gain-table read
    // that finds the next lookup free at X + 2
    localparam int  EDGES_GAIN_READ = 2;

    longint clk_period_ps;
    int     cut_outcomes [string];
    int     cut_trials;
    int     cut_answered;
    int     cut_unanswered;

    function longint core_reset_edge();
      longint after;
      after = longint'($rtoi((ring.reset_time + 2.0 * RING_PERIOD_NS) * 1000.0 + 0.5));
      foreach (edge_map[key]) if (key > after) return edge_map[key] + EDGES_RESET_TO_CORE;
      fail("testbench: no clk edge in the read log after the ring reset reached the ring side");
      return -1;
    endfunction

    task measure_clk_period();
      realtime earlier;
      @(clk_tick);
      earlier = clk_edge_time;
      @(clk_tick);
      clk_period_ps = longint'($rtoi((clk_edge_time - earlier) * 1000.0 + 0.5));
    endtask

    // clk edge C for a ring reset requested now: ring_rst_n is driven after
    // the next ring edge and sampled low at the one after (n), so ring edge
    // n + 2 comes four ring periods after the latest one. A clk edge at the
    // same time samples the value from before.
    function longint core_edge_ahead();
      longint ring_ps;
      longint clk_ps;
      ring_ps = longint'($rtoi((ring.edge_time + 4.0 * RING_PERIOD_NS) * 1000.0 + 0.5));
      clk_ps = longint'($rtoi(clk_edge_time * 1000.0 + 0.5));
      return clk_cycle + (ring_ps - clk_ps) / clk_period_ps + 1 + EDGES_RESET_TO_CORE;
    endfunction

    // A ring read of addr behind the gain read held to pair last or, with
    // alone set, held itself (a gain-table entry). ring_rst_n is sampled low
    // from the second ring edge after the read's data word, and the peaks
    // end so that C falls target edges after the read's execute edge (its
    // macro edge when alone). With delay above 0 they end 14 cycles after
    // the data word, and the reset follows delay ring cycles later. Returns
    // C and pair last.
    task cut_read_trial(input logic [15:0] addr, input bit alone, input int target, input int delay, output longint core_edge,
                        output longint last, output int id);
      longint d0;
      longint ahead;
      int     gain_id;
      int     seq;
      stim.mode = MODE_ZERO;
      parity_account(0, 0);
      cycles(60);
      d0 = stim.next_edge() + 20;
      while (stim.next_edge() < d0 - 8) @(clk_tick);
      if (!alone) held_gain_read(gain_id);
      if (addr >= ADDR_GAIN) begin
        seq = model.gain_access_begin(0, int'(addr - ADDR_GAIN), 0);
        ring.send(0, addr, 0, EXPECT_ACCEPT, KIND_GAIN, seq, id);
      end else begin
        ring.send(0, addr, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      end
      if (alone) gain_id = id;
      dense_from(d0, PARITY_DENSE);
      log_start();
      while (ring_cycle < ring.commands[id].send_edge + 1) @(ring_tick);
      if (delay == 0) begin
        ahead = core_edge_ahead();
        ring.ring_reset(RING_RESET_MIN);
        last = ahead - target - 1 - EDGES_LOOKUP_READ - (alone ? 0 : EDGES_BEHIND_LOOKUP);
        dense_until(last);
      end else begin
        last = clk_cycle + 14;
        dense_until(last);
        while (ring_cycle < ring.commands[id].send_edge + 1 + delay) @(ring_tick);
        ahead = core_edge_ahead();
        ring.ring_reset(RING_RESET_MIN);
      end
      while (ring.in_reset()) @(ring_tick);
      ring_cycles(4);
      wait_both(gain_id, id);
      cycles(10);
      log_stop();
      core_edge = core_reset_edge();
      if (core_edge != ahead) fail($sformatf("testbench: a ring reset reached the core at edge %0d, foreseen at %0d", core_edge, ahead));
    endtask

    // A failing word of a table cut in each cycle around its execute edge X
    // (or, alone, around the macro edge M of a gain read waiting for a free
    // lookup), then with the reset a ring cycle later at a time until the
    // answer gets out. A spectrum or twiddle read that executed before C, or
    // a gain-table read whose lookup cycle ends at C or before (M <= C + 1),
    // reads its word at its Table 9 edge and sets bit 6 with reader code 0;
    // any later one reads nothing and sets nothing. A read cut before its
    // answer left is never answered.
    task cut_read_sweep(input logic [15:0] words [2], input logic [1:0] halves [2], input bit alone, input int low,
                        input int high, input int delays);
      bit     covered [int];
      string  reference;
      int     word;
      reference = alone ? "M" : "X";
      word = 0;
      cut_trials = 0;
      cut_answered = 0;
      cut_unanswered = 0;
      for (int target = low; target <= high + delays; target++) begin
        longint core_edge;
        longint last;
        longint aimed;
        longint got;
        longint expected;
        longint delta;
        bit     late;
        bit     read;
        int     id;
        string  what;
        late = (target > high);
        cut_trials++;
        cut_read_trial(words[word], alone, target, late ? target - high : 0, core_edge, last, id);
        if (alone) begin
          aimed = last + 1 + EDGES_LOOKUP_READ;
          delta = core_edge - aimed;
          read = (aimed <= core_edge + 1);
        end else begin
          aimed = held_execute(last);
          if (aimed < EDGES_BEHIND_LOOKUP) fail("testbench: the gain read held before a cut read was not logged");
          delta = core_edge - aimed;
          read = (aimed < core_edge);
          aimed += (words[word] >= ADDR_GAIN) ? EDGES_GAIN_READ : EDGES_RING_READ;
        end
        got = log_find(words[word], last);
        expected = read ? aimed : -1;
        what = $sformatf("a ring read of %04h cut by ring_rst_n at C = %s %s %0d", words[word], reference, delta < 0 ? "-" : "+",
                         delta < 0 ? -delta : delta);
        $display("table parity: %s: macro read at %0d, expected %0d, %0s", what, got, expected,
                 ring.commands[id].dropped ? "no answer" : "answered");
        if (got != expected) fail($sformatf("%s: the table was read at edge %0d, the rule gives %0d", what, got, expected));
        if (!ring.commands[id].dropped) begin
          if (!late) fail($sformatf("%s: answered, though cut before its answer", what));
          if (ring.commands[id].op != OP_RDATA || ring.commands[id].rdata !== original_word(words[word])) begin
            fail($sformatf("%s: answered %h with %08h, expected read data %08h as stored", what, ring.commands[id].op,
                           ring.commands[id].rdata, original_word(words[word])));
          end
        end
        if (late && ring.commands[id].dropped) cut_unanswered++;
        if (late && !ring.commands[id].dropped) cut_answered++;
        expect_parity(read, read ? capture_of(words[word], halves[word], READER_RING) : parity_capture, what);
        if (read) clear_parity();
        count_outcome(cut_outcomes, !read ? "not read" : ring.commands[id].dropped ? "read, no answer" : "read, answered");
        if (!late) covered[int'(delta)] = 1;
        word ^= 1;
      end
      cut_sweep_end(words[0], covered, low, high, delays > 0);
    endtask

    // Read after the sweep's loop in the same task, the counters gave their
    // values from before the loop in the simulator, so they are judged here.
    function void cut_sweep_end(logic [15:0] word, bit covered [int], int low, int high, bit later);
      for (int d = low; d <= high; d++) begin
        if (!covered.exists(d)) fail($sformatf("testbench: no cut read of %04h had C %0d edges from its execute or macro edge", word, d));
      end
      if (later && (cut_answered == 0 || cut_unanswered == 0)) begin
        fail($sformatf("testbench: the later resets left %0d cut reads of %04h answered and %0d not", cut_answered, word, cut_unanswered));
      end
      $display("table parity: %0d trials for cut reads of %04h, %0d of them with a later reset answered and %0d not", cut_trials, word,
               cut_answered, cut_unanswered);
    endfunction

    task parity_ring_reset_reads();
      logic [15:0] words [2];
      logic [1:0]  halves [2];
      logic [31:0] stored;
      logic [15:0] bases [3];
      halves = '{HALF_LOW, HALF_HIGH};
      bases = '{ADDR_SPECTRUM + 16'd200, ADDR_TWIDDLE + 16'd30, ADDR_GAIN + 16'd100};
      measure_clk_period();
      for (int t = 0; t < 4; t++) begin
        words[0] = bases[t == 3 ? 2 : t] + 16'(t == 3 ? 2 : 0);
        words[1] = words[0] + 16'd1;
        foreach (words[w]) plant(words[w], original_word(words[w]), halves[w], 1, 0, stored);
        if (t < 3) cut_read_sweep(words, halves, 0, -2, 7, 4);
        else cut_read_sweep(words, halves, 1, -3, 3, 0);
        foreach (words[w]) table_write(words[w], original_word(words[w]));
      end
      foreach (cut_outcomes[o]) $display("table parity: ring reads cut by ring_rst_n, %s in %0d cases", o, cut_outcomes[o]);
    endtask

    // -------------------------------------------------------------------------
    // Failing lookups around a ring write of the gain table
    // -------------------------------------------------------------------------
    // A write of entry target, held by a lane-1 peak in every pair up to pair
    // last, takes the lookup cycle of pair last + 1, and a peak that reads
    // the failing entry comes at pair last + 1 + k (in place of a dense peak
    // for k below 0). For k = 0 the write waits behind a held gain read and
    // then behind 128 more pairs with peaks, so that it takes the lookup
    // cycle of the pair after them and blocks the failing entry's peak there.
    task write_lookup_trial(input int target, input int entry, input int k, output longint pair, output longint lookup,
                            output logic [31:0] blocked);
      longint      d0;
      longint      last;
      longint      forced;
      logic [31:0] blocked_before;
      int          gain_id;
      int          id;
      int          seq;
      stim.mode = MODE_ZERO;
      parity_account(0, 0);
      if (k == 0) read_counter(CNT_BLOCKED, blocked_before);
      cycles(60);
      d0 = stim.next_edge() + 20;
      last = d0 + 60;
      while (stim.next_edge() < d0 - 8) @(clk_tick);
      if (k == 0) held_gain_read(gain_id);
      seq = model.gain_access_begin(1, target, model.gain_base[target]);
      ring.send(1, ADDR_GAIN + 16'(target), model.gain_base[target], EXPECT_ACCEPT, KIND_GAIN, seq, id);
      if (k != 0) gain_id = id;
      dense_from(d0, PARITY_DENSE);
      log_start();
      if (k != 0) begin
        peak_at_index(entry, last + 1 + k, pair);
        dense_until(last);
        expect_crossed(id, "the gain write");
      end else begin
        dense_until(last);
        expect_crossed(id, "the gain write behind the held gain read");
        forced = last + 1 + EDGES_LOOKUP_READ + EDGES_BEHIND_LOOKUP - 3 + GAIN_WAIT;
        dense_from(last + 2, PARITY_DENSE);
        peak_at_index(entry, forced, pair);
        dense_until(forced);
      end
      wait_both(gain_id, id);
      until_cycle(pair + 40);
      log_stop();
      lookup = log_find(ADDR_GAIN + 16'(entry), pair);
      blocked = 0;
      if (k == 0) begin
        if (held_execute(last) - 3 + GAIN_WAIT != forced) fail("testbench: the gain write behind the held read did not execute where aimed");
        read_counter(CNT_BLOCKED, blocked);
        blocked -= blocked_before;
      end
    endtask

    // A lookup of the failing entry fails when it reads the stored word: in
    // a pair before the write's, or in a later pair when the write is to
    // another entry. The write's own pair reads nothing (its peak is blocked),
    // and a later lookup of the rewritten entry reads the new word, which
    // passes.
    task parity_write_lookups();
      int          entry;
      int          other;
      logic [31:0] capture;
      logic [31:0] blocked;
      int          failed;
      entry = 237;
      other = 238;
      write_threshold_parity(case_threshold[0]);
      capture = capture_of(ADDR_GAIN + 16'(entry), HALF_LOW, READER_DETECTOR);
      failed = 0;
      for (int same = 1; same >= 0; same--) begin
        for (int k = -3; k <= 3; k++) begin
          longint      pair;
          longint      lookup;
          logic [33:0] word;
          bit          fails;
          string       blocked_text;
          string       what;
          spoil_stored(ADDR_GAIN + 16'(entry), HALF_LOW);
          write_lookup_trial(same ? entry : other, entry, k, pair, lookup, blocked);
          what = $sformatf("a lookup of failing gain entry %0d %0d pairs from the lookup cycle of a ring write of entry %0d", entry, k,
                           same ? entry : other);
          blocked_text = (k == 0) ? $sformatf(", %0d peak blocked", blocked) : "";
          $display("table parity: %s: lookup read at %0d%s", what, lookup, blocked_text);
          if (lookup != ((k == 0) ? -1 : pair + EDGES_LOOKUP_READ)) begin
            fail($sformatf("%s: the lookup read the gain table at edge %0d, expected %s", what, lookup,
                           k == 0 ? "none (the peak is blocked)" : $sformatf("%0d", pair + EDGES_LOOKUP_READ)));
          end
          if (k == 0 && blocked != 1) fail($sformatf("%s: PEAKS_BLOCKED advanced by %0d, expected 1", what, blocked));
          peek_stored(ADDR_GAIN + 16'(same ? entry : other), word);
          if (same && word !== stored_code(model.gain_base[entry], 3'b000)) begin
            fail($sformatf("%s: the written entry stored as %09h, expected %09h", what, word, stored_code(model.gain_base[entry], 3'b000)));
          end
          fails = (k < 0) || (k > 0 && !same);
          expect_parity(fails, fails ? capture : parity_capture, what);
          if (fails) begin
            failed++;
            clear_parity();
          end
        end
      end
      table_write(ADDR_GAIN + 16'(entry), model.gain_base[entry]);
      $display("table parity: %0d of 14 lookups around a gain write failed", failed);
    endtask

    // A failing lookup whose macro read falls one edge before, at or one edge
    // after the macro edge of a spectrum or twiddle write held behind a gain
    // read: the write stores its word as without the failure, and the
    // failure is captured as any other
    task parity_lookup_table_writes();
      logic [15:0] addrs [2];
      int          entry;
      entry = 239;
      addrs = '{ADDR_SPECTRUM + 16'd230, ADDR_TWIDDLE + 16'd60};
      foreach (addrs[a]) begin
        logic [31:0] original;
        original = original_word(addrs[a]);
        for (int j = -1; j <= 1; j++) begin
          longint      last;
          longint      pair;
          longint      lookup;
          longint      macro_edge;
          logic [33:0] old_word;
          logic [33:0] word;
          logic [31:0] data;
          int          gain_id;
          int          write_id;
          string       what;
          data = original ^ 32'h0101_0101;
          spoil_stored(ADDR_GAIN + 16'(entry), HALF_HIGH);
          peek_stored(addrs[a], old_word);
          parity_account(0, 0);
          held_write(addrs[a], data, EXPECT_ACCEPT, 60, gain_id, write_id, last);
          dense_from(last - 60, PARITY_DENSE);
          log_start();
          peak_at_index(entry, last + 1 + EDGES_BEHIND_LOOKUP + EDGES_RING_READ + j, pair);
          dense_until(last);
          expect_crossed(write_id, "the table write behind the held gain read");
          macro_write_edge(addrs[a], old_word, 40, macro_edge);
          wait_both(gain_id, write_id);
          until_cycle(pair + 40);
          log_stop();
          lookup = log_find(ADDR_GAIN + 16'(entry), pair);
          what = $sformatf("a failing lookup of gain entry %0d %0d edges from the macro edge of a write of %04h", entry,
                           lookup - macro_edge, addrs[a]);
          $display("table parity: %s: lookup read at %0d, macro written at %0d", what, lookup, macro_edge);
          if (macro_edge < 0 || lookup - macro_edge != j) fail($sformatf("testbench: %s, aimed at %0d edges", what, j));
          peek_stored(addrs[a], word);
          if (word !== stored_code(data, 3'b001)) fail($sformatf("%s: stored as %09h, expected %09h", what, word, stored_code(data, 3'b001)));
          expect_parity(1, capture_of(ADDR_GAIN + 16'(entry), HALF_HIGH, READER_DETECTOR), what);
          clear_parity();
          table_write(addrs[a], original);
        end
      end
      table_write(ADDR_GAIN + 16'(entry), model.gain_base[entry]);
    endtask

    // -------------------------------------------------------------------------
    // PARITY_CONTROL bits 1 and 2 next to a table write
    // -------------------------------------------------------------------------
    // Commands execute one at a time, so a write of PARITY_CONTROL comes no
    // nearer a table write's macro edge than the commands' own spacing. Both
    // wait behind a held gain read and execute back to back: the write of
    // PARITY_CONTROL first, at the edge that the held read gives, or the table
    // write first and a table read behind the write of PARITY_CONTROL, whose
    // macro edge gives that write's edge. The table write's macro edge is the
    // first edge after which the stored word has changed.
    localparam int EDGES_BEHIND_REGISTER = 4;
    localparam int EDGES_CONTROL_APART   = 7;
    localparam int EDGES_CONTROL_GAIN    = 6;

    // A write held behind a gain read to pair last, which executes at
    // last + 12
    task held_write(input logic [15:0] addr, input logic [31:0] data, input int expect_answer, input int pairs, output int gain_id,
                    output int write_id, output longint last);
      longint d0;
      int     seq;
      stim.mode = MODE_ZERO;
      cycles(60);
      d0 = stim.next_edge() + 20;
      last = d0 + pairs;
      while (stim.next_edge() < d0 - 8) @(clk_tick);
      seq = model.gain_access_begin(0, 255, 0);
      ring.send(0, ADDR_GAIN + 16'd255, 0, expect_answer, KIND_GAIN, seq, gain_id);
      if (addr >= ADDR_GAIN) begin
        seq = model.gain_access_begin(1, int'(addr - ADDR_GAIN), data);
        ring.send(1, addr, data, expect_answer, KIND_GAIN, seq, write_id);
      end else begin
        ring.send(1, addr, data, expect_answer, KIND_PLAIN, 0, write_id);
      end
    endtask

    // The first edge after which the stored word differs from old_word
    task macro_write_edge(input logic [15:0] addr, input logic [33:0] old_word, input int limit, output longint macro_edge);
      logic [33:0] word;
      macro_edge = -1;
      for (int c = 0; c < limit && macro_edge < 0; c++) begin
        @(clk_tick);
        #0.2;
        peek_stored(addr, word);
        if (word !== old_word) macro_edge = clk_cycle;
      end
    endtask

    task control_trial(input logic [15:0] addr, input logic [31:0] data, input bit control_first, output longint control_edge,
                       output longint macro_edge);
      longint      last;
      logic [33:0] old_word;
      logic [15:0] probe;
      int          gain_id;
      int          control_id;
      int          write_id;
      int          read_id;
      probe = ADDR_SPECTRUM + 16'd100;
      peek_stored(addr, old_word);
      if (control_first) begin
        held_write(ADDR_PARITY_CONTROL, 32'h7, EXPECT_ACCEPT, 110, gain_id, control_id, last);
        if (addr >= ADDR_GAIN) begin
          int seq;
          seq = model.gain_access_begin(1, int'(addr - ADDR_GAIN), data);
          ring.send(1, addr, data, EXPECT_ACCEPT, KIND_GAIN, seq, write_id);
        end else begin
          ring.send(1, addr, data, EXPECT_ACCEPT, KIND_PLAIN, 0, write_id);
        end
      end else begin
        held_write(addr, data, EXPECT_ACCEPT, 110, gain_id, write_id, last);
        ring.send(1, ADDR_PARITY_CONTROL, 32'h7, EXPECT_ACCEPT, KIND_PLAIN, 0, control_id);
        ring.send(0, probe, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, read_id);
      end
      dense_from(last - 110, PARITY_DENSE);
      log_start();
      dense_until(last);
      expect_crossed(control_first ? write_id : read_id, "the last command behind the held gain read");
      macro_write_edge(addr, old_word, 60, macro_edge);
      wait_both(gain_id, write_id);
      ring.wait_done(control_id);
      if (!control_first) ring.wait_done(read_id);
      dispatch_pending();
      cycles(20);
      log_stop();
      parity_control = 3'b111;
      if (control_first) control_edge = held_execute(last);
      else control_edge = log_find(probe, last) - EDGES_RING_READ - EDGES_BEHIND_REGISTER;
    endtask

    // The nearest a write of PARITY_CONTROL can come to a table write's macro
    // edge, on either side: bits 1 and 2 set right before the table write
    // invert its parity, set right behind it leave it, and a ring read of
    // the word then fails or passes
    task parity_control_writes();
      logic [15:0] addrs [3];
      addrs = '{ADDR_SPECTRUM + 16'd210, ADDR_TWIDDLE + 16'd40, ADDR_GAIN + 16'd110};
      foreach (addrs[a]) begin
        logic [31:0] original;
        original = original_word(addrs[a]);
        for (int first = 1; first >= 0; first--) begin
          longint      control_edge;
          longint      macro_edge;
          logic [31:0] data;
          logic [31:0] value;
          logic [33:0] word;
          int          apart;
          string       side;
          string       what;
          side = first ? "behind" : "ahead of";
          data = ~original;
          parity_account(0, 0);
          control_trial(addrs[a], data, first, control_edge, macro_edge);
          apart = first ? int'(macro_edge - control_edge) : int'(control_edge - macro_edge);
          what = $sformatf("a write of %04h %s a write of PARITY_CONTROL 7, %0d edges apart", addrs[a], side, apart);
          $display("table parity: %s: PARITY_CONTROL written at edge %0d, the macro at %0d", what, control_edge, macro_edge);
          if (macro_edge < 0 || apart != (addrs[a] >= ADDR_GAIN ? EDGES_CONTROL_GAIN : EDGES_CONTROL_APART)) begin
            fail($sformatf("%s: the interface gives %0d", what, addrs[a] >= ADDR_GAIN ? EDGES_CONTROL_GAIN : EDGES_CONTROL_APART));
          end
          peek_stored(addrs[a], word);
          if (word !== stored_code(data, first ? 3'b111 : 3'b001)) begin
            fail($sformatf("%s: stored as %09h, expected %09h", what, word, stored_code(data, first ? 3'b111 : 3'b001)));
          end
          set_parity_control(3'b001);
          table_read(addrs[a], value);
          if (value !== data) fail($sformatf("%s: read back %08h, written %08h", what, value, data));
          expect_parity(first, first ? capture_of(addrs[a], HALF_BOTH, READER_RING) : parity_capture, $sformatf("after the read back of %s", what));
          if (first) clear_parity();
          table_write(addrs[a], original);
        end
      end
    endtask

    // rst_n clears bits 1 and 2 at the edge R at which it reaches the
    // registers, four edges after the first edge that samples it low
    // (Evansite-CFR specification, section 4), and cuts a table write whose
    // macro edge M would come later. With bits 1 and 2 set, R moves across M
    // of a write held behind a gain read: the entry keeps its old word for R
    // before M, and takes the new one with both parity bits inverted for R at
    // M or after. A ring read with the check enabled again shows which.
    localparam int EDGES_RESET_REACH = 4;

    task parity_reset_writes();
      logic [15:0] addrs [3];
      int          outcomes [string];
      addrs = '{ADDR_SPECTRUM + 16'd220, ADDR_TWIDDLE + 16'd50, ADDR_GAIN + 16'd120};
      foreach (addrs[a]) begin
        logic [31:0] original;
        original = original_word(addrs[a]);
        for (int offset = -2; offset <= 1; offset++) begin
          longint      last;
          longint      macro_edge;
          longint      reach;
          logic [33:0] old_word;
          logic [33:0] word;
          logic [31:0] value;
          logic [31:0] data;
          int          gain_id;
          int          write_id;
          bit          stored;
          string       answer;
          string       what;
          data = ~original;
          write_threshold_parity(case_threshold[0]);
          set_parity_control(3'b111);
          parity_account(0, 0);
          peek_stored(addrs[a], old_word);
          held_write(addrs[a], data, EXPECT_EITHER, 60, gain_id, write_id, last);
          dense_from(last - 60, PARITY_DENSE);
          log_start();
          macro_edge = last + 1 + EDGES_LOOKUP_READ + EDGES_BEHIND_LOOKUP + (addrs[a] >= ADDR_GAIN ? EDGES_GAIN_READ : EDGES_RING_READ);
          reach = macro_edge + offset;
          dense_until(last);
          until_cycle(reach - EDGES_RESET_REACH - 2);
          core_reset_start(CORE_RESET_MIN);
          threshold_now = 64'hFFFF_FFFF;
          parity_control = 3'b000;
          while (stim.in_reset()) @(clk_tick);
          log_stop();
          if (log_find(ADDR_GAIN + 16'd255, last) != last + 1 + EDGES_LOOKUP_READ) begin
            fail("testbench: the gain read held before a table write cut by rst_n did not read where aimed");
          end
          wait_both(gain_id, write_id);
          ring_cycles(8);
          peek_stored(addrs[a], word);
          stored = (offset >= 0);
          what = $sformatf("a write of %04h with PARITY_CONTROL 7, rst_n reaching the registers %0d edges from its macro edge",
                           addrs[a], offset);
          answer = ring.commands[write_id].dropped ? "no answer" : ring.commands[write_id].op == OP_ACK ? "acknowledged" : "not accepted";
          $display("table parity: %s: stored %09h, %s", what, word, answer);
          if (word !== (stored ? stored_code(data, 3'b110) : old_word)) begin
            fail($sformatf("%s: stored as %09h, expected %09h", what, word, stored ? stored_code(data, 3'b110) : old_word));
          end
          expect_parity(0, 32'h0, {"after ", what});
          set_parity_control(3'b001);
          if (addrs[a] >= ADDR_GAIN) model.set_gain(int'(addrs[a] - ADDR_GAIN), stored ? data : original);
          table_read(addrs[a], value);
          if (value !== (stored ? data : original)) fail($sformatf("%s: read back %08h", what, value));
          expect_parity(stored, stored ? capture_of(addrs[a], HALF_BOTH, READER_RING) : 32'h0, {"after the read back of ", what});
          if (stored) clear_parity();
          count_outcome(outcomes, stored ? "stored with both parity bits inverted" : "cut, the old word kept");
          table_write(addrs[a], original);
        end
      end
      foreach (outcomes[o]) $display("table parity: table writes cut by rst_n near their macro edge, %s in %0d cases", o, outcomes[o]);
      write_threshold_parity(case_threshold[0]);
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    function bit parity_flag_known_set();
      return parity_known && parity_flag;
    endfunction

    // Bit 6 set by one failing lookup of the given entry
    task parity_set_by_lookup(input int entry, output logic [31:0] capture);
      longint pair;
      logic [31:0] stored;
      plant(ADDR_GAIN + 16'(entry), model.gain_base[entry], HALF_BOTH, 1, 0, stored);
      parity_account(0, 0);
      peak_at_index(entry, 0, pair);
      until_cycle(pair + 40);
      capture = capture_of(ADDR_GAIN + 16'(entry), HALF_BOTH, READER_DETECTOR);
      if (!parity_flag_known_set()) expect_parity(1, capture, $sformatf("after a failing lookup of gain entry %0d", entry));
      else capture = parity_capture;
      table_write(ADDR_GAIN + 16'(entry), model.gain_base[entry]);
    endtask

    // rst_n, and STATUS, PARITY_ERROR and PARITY_CONTROL read in the first ring
    // cycle after it
    task parity_core_reset(input string when);
      int ids [3];
      stim.mode = MODE_NOISE;
      parity_account(0, 0);
      core_reset_start(CORE_RESET_MIN);
      threshold_now = 64'hFFFF_FFFF;
      parity_control = 3'b000;
      while (stim.in_reset()) @(ring_tick);
      ring.send(0, ADDR_STATUS, 0, EXPECT_EITHER, KIND_PLAIN, 0, ids[0]);
      ring.send(0, ADDR_PARITY_ERROR, 0, EXPECT_EITHER, KIND_PLAIN, 0, ids[1]);
      ring.send(0, ADDR_PARITY_CONTROL, 0, EXPECT_EITHER, KIND_PLAIN, 0, ids[2]);
      foreach (ids[n]) ring.wait_done(ids[n]);
      dispatch_pending();
      foreach (ids[n]) begin
        if (!ring.commands[ids[n]].dropped && ring.commands[ids[n]].op == OP_RDATA &&
            (n == 0 ? ring.commands[ids[n]].rdata[6] !== 1'b0 : ring.commands[ids[n]].rdata !== 32'h0)) begin
          fail($sformatf("%s read %08h in the first ring cycle after rst_n %s", n == 0 ? "STATUS" : n == 1 ? "PARITY_ERROR" : "PARITY_CONTROL",
                         ring.commands[ids[n]].rdata, when));
        end
      end
      ring_cycles(8);
      expect_parity(0, 32'h0, {"after rst_n ", when});
      expect_reg(ADDR_PARITY_CONTROL, 32'h0, {"PARITY_CONTROL after rst_n ", when});
    endtask

    task parity_resets();
      logic [31:0] capture;
      logic [31:0] value;
      longint      upper;
      longint      pair;
      int          ids [3];
      int          outcomes [string];

      // rst_n in mid-traffic with bit 6 set and every PARITY_CONTROL bit set
      write_threshold_parity(case_threshold[0]);
      parity_set_by_lookup(230, capture);
      set_parity_control(3'b111);
      stim.mode = MODE_NOISE;
      cycles(100);
      parity_core_reset("in mid-traffic with bit 6 set");

      // the tables keep their contents and parity: the check enabled again,
      // a plan change alone rebuilds the kernel with no failure (PR-1)
      set_parity_control(3'b001);
      set_case_settings(0);
      build_and_swap(upper);
      expect_parity(0, 32'h0, "after a plan change without a reload, following rst_n");

      // ring_rst_n alone keeps bit 6, PARITY_ERROR and PARITY_CONTROL; all
      // three read in the first slots the slice takes after it
      write_threshold_parity(case_threshold[0]);
      parity_set_by_lookup(231, capture);
      set_parity_control(3'b101);
      // in mid-traffic: samples, foreign packets and commands in flight
      stim.mode = MODE_NOISE;
      for (int p = 0; p < 4; p++) begin
        int id;
        ring.queue_foreign(4'($urandom_range(1, 15)), 4'($urandom_range(15)), $urandom());
        ring.send(0, ADDR_WINDOW, 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      end
      ring_cycles($urandom_range(4, 10));
      // as after_ring_reset: the command in the first slot the slice takes
      ring.idle_after_reset(4);
      ids[0] = ring.queue_command_after_reset(0, ADDR_STATUS, 0, EXPECT_ACCEPT, KIND_PLAIN, 0);
      ids[1] = ring.queue_command_after_reset(0, ADDR_PARITY_ERROR, 0, EXPECT_ACCEPT, KIND_PLAIN, 0);
      ids[2] = ring.queue_command_after_reset(0, ADDR_PARITY_CONTROL, 0, EXPECT_ACCEPT, KIND_PLAIN, 0);
      parity_account(1, 1);
      ring_reset_now(RING_RESET_MIN);
      foreach (ids[n]) ring.wait_done(ids[n]);
      dispatch_pending();
      foreach (ids[n]) if (ring.commands[ids[n]].dropped) fail("a command in the first slots after ring_rst_n was not taken");
      if (ring.commands[ids[0]].rdata[6] !== 1'b1) fail($sformatf("STATUS %08h in the first slot after ring_rst_n: bit 6 should be 1", ring.commands[ids[0]].rdata));
      if (ring.commands[ids[1]].rdata !== capture) fail($sformatf("PARITY_ERROR %08h in the first slots after ring_rst_n, expected %08h", ring.commands[ids[1]].rdata, capture));
      if (ring.commands[ids[2]].rdata !== 32'h5) fail($sformatf("PARITY_CONTROL %08h in the first slots after ring_rst_n, expected 5", ring.commands[ids[2]].rdata));
      set_parity_control(3'b001);
      expect_parity(1, capture, "after ring_rst_n alone");
      clear_parity();

      // a failure counted while the ring is in reset still sets bit 6
      begin
        logic [31:0] stored;
        plant(ADDR_GAIN + 16'd232, model.gain_base[232], HALF_LOW, 0, 0, stored);
        parity_account(0, 0);
        peak_at_index(232, stim.next_edge() + 30, pair);
        ring.ring_reset(RING_RESET_MIN);
        while (ring.in_reset()) @(ring_tick);
        if (clk_cycle < pair + 20) fail("testbench: the ring reset ended before the failing lookup");
        ring_cycles(6);
        expect_parity(1, capture_of(ADDR_GAIN + 16'd232, HALF_LOW, READER_DETECTOR), "after a failing lookup during ring_rst_n");
        table_write(ADDR_GAIN + 16'd232, model.gain_base[232]);
        clear_parity();
      end

      // ring_rst_n in each ring cycle of a clearing write, from four ring
      // cycles before the slice samples its header
      for (int d = -4; d < 14; d++) begin
        string outcome;
        parity_set_by_lookup(233 + (d & 1), capture);
        clear_cut_by_ring_reset(PARITY_CLEAR, d, 6, 1, value, outcome);
        if (outcome == "acknowledged" && value[6] !== 1'b0) begin
          fail($sformatf("STATUS %08h after an acknowledged write of 0x40: bit 6 should be 0", value));
        end
        expect_parity(value[6], capture, $sformatf("after ring_rst_n %0d ring cycles into a clearing write", d));
        count_outcome(outcomes, outcome);
        clear_parity();
      end
      foreach (outcomes[o]) $display("table parity: write of 0x40 around a ring reset, %s in %0d cases", o, outcomes[o]);
      if (!outcomes.exists("no answer, cleared")) fail("testbench: no ring reset cut a clearing write of bit 6 after it executed");

      // rst_n in each ring cycle of a clearing write clears bit 6 and
      // PARITY_ERROR whatever the write did
      for (int d = 0; d < 14; d++) begin
        int id;
        write_threshold_parity(case_threshold[0]);
        set_parity_control(3'b001);
        parity_set_by_lookup(235, capture);
        ring.send(1, ADDR_STATUS, PARITY_CLEAR, EXPECT_EITHER, KIND_PLAIN, 0, id);
        while (ring.commands[id].send_edge > ring_cycle) @(ring_tick);
        ring_cycles(d);
        cycles($urandom_range(7));
        parity_core_reset($sformatf("%0d ring cycles into a clearing write", d));
        ring.wait_done(id);
        dispatch_pending();
      end
    endtask

    // A run on extreme spectrum words with OUT_SHIFT 15: stage 0's
    // butterflies at twiddle rows 128 to 131 (near 45 degrees) take
    // differences of full scale, so each component saturates either way,
    // and the window pass saturates its taps. The kernel is not checked and
    // never swapped in; the run reaches the saturating arms of both units.
    task extreme_run();
      logic [31:0] words [4][2];
      longint      upper;
      longint      lower;
      int          id;
      words[0] = '{{16'h8000, 16'h7FFF}, {16'h7FFF, 16'h8000}};   // real above full scale
      words[1] = '{{16'h7FFF, 16'h8000}, {16'h8000, 16'h7FFF}};   // real below
      words[2] = '{{16'h7FFF, 16'h7FFF}, {16'h8000, 16'h8000}};   // imaginary above
      words[3] = '{{16'h8000, 16'h8000}, {16'h7FFF, 16'h7FFF}};   // imaginary below
      stim.mode = MODE_NOISE;
      set_parity_control(3'b001);
      for (int n = 0; n < 4; n++) begin
        table_write(ADDR_SPECTRUM + 16'(128 + n), words[n][0]);
        table_write(ADDR_SPECTRUM + 16'(640 + n), words[n][1]);
      end
      spectrum_loaded = -1;
      write_window(32'h4000_4000);
      write_shift(32'h0000_000F);
      plan_change(id);
      wait_ready(id, upper, lower);
      expect_parity(0, parity_capture, "after a run on extreme spectrum words");
    endtask

    task test_parity();
      start_run();
      $display("table parity: step parity_power_up from clk cycle %0d", clk_cycle);
      parity_power_up();
      $display("table parity: step parity_ring_reads from clk cycle %0d", clk_cycle);
      parity_ring_reads();
      $display("table parity: step parity_detector_reads from clk cycle %0d", clk_cycle);
      parity_detector_reads();
      $display("table parity: step parity_clear_sweep from clk cycle %0d", clk_cycle);
      parity_clear_sweep();
      $display("table parity: step parity_enable_sweep from clk cycle %0d", clk_cycle);
      parity_enable_sweep();
      $display("table parity: step parity_ring_lookup_sweep from clk cycle %0d", clk_cycle);
      parity_ring_lookup_sweep();
      $display("table parity: step parity_ring_reset_reads from clk cycle %0d", clk_cycle);
      parity_ring_reset_reads();
      $display("table parity: step parity_write_lookups from clk cycle %0d", clk_cycle);
      parity_write_lookups();
      $display("table parity: step parity_lookup_table_writes from clk cycle %0d", clk_cycle);
      parity_lookup_table_writes();
      $display("table parity: step parity_control_writes from clk cycle %0d", clk_cycle);
      parity_control_writes();
      $display("table parity: step parity_reset_writes from clk cycle %0d", clk_cycle);
      parity_reset_writes();
      $display("table parity: step parity_resets from clk cycle %0d", clk_cycle);
      parity_resets();
      extreme_run();
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Engine reads: a clean run's read log
    // -------------------------------------------------------------------------
    // Offsets from the first spectrum read of a run, which the engine's fixed
    // sequence keeps from run to run: each spectrum word's read, each twiddle
    // row's first read, the window pass's first twiddle read, and the last two
    // reads of twiddle row 4 (the IFFT's last, stage 2, and the window pass's,
    // tap 1).
    longint cal_spectrum [1024];
    longint cal_twiddle_first [256];
    int     cal_first_f = 0;
    longint cal_window_start = -1;
    longint cal_tw4_ifft = -1;
    longint cal_tw4_window = -1;

    function int row_digits(int row);
      return ((row & 3) + ((row >> 2) & 3) + ((row >> 4) & 3) + ((row >> 6) & 3)) % 4;
    endfunction

    task parity_calibrate(output longint baseline);
      longint edges [$];
      int     rows [$];
      longint first;
      longint tw_edges [$];
      int     tw_rows [$];
      int     n;
      int     f;
      for (int i = 0; i < 1024; i++) cal_spectrum[i] = -1;
      for (int i = 0; i < 256; i++) cal_twiddle_first[i] = -1;
      log_start();
      build_and_swap(baseline);
      log_stop();
      first = -1;
      for (int b = 0; b < 4; b++) begin
        log_edges_of($sformatf("u_spectrum_%0d", b), edges, rows);
        foreach (edges[e]) begin
          f = 4 * rows[e] + ((b - row_digits(rows[e]) + 4) % 4);
          if (cal_spectrum[f] >= 0) fail($sformatf("spectrum word %0d read twice in one run", f));
          cal_spectrum[f] = edges[e];
          if (first < 0 || edges[e] < first) first = edges[e];
        end
      end
      for (int i = 0; i < 1024; i++) begin
        if (cal_spectrum[i] < 0) begin
          fail($sformatf("spectrum word %0d not read in a run", i));
          cal_spectrum[i] = first;
        end
        cal_spectrum[i] -= first;
      end
      for (int i = 1023; i >= 0; i--) if (cal_spectrum[i] == 0) cal_first_f = i;
      log_edges_of("u_twiddle", tw_edges, tw_rows);
      n = tw_edges.size();
      if (n < 256 + 2560) fail($sformatf("testbench: %0d twiddle reads in a run", n));
      foreach (tw_edges[e]) if (cal_twiddle_first[tw_rows[e]] < 0) cal_twiddle_first[tw_rows[e]] = tw_edges[e] - first;
      cal_window_start = tw_edges[n - 256] - first;
      for (int e = 0; e < n; e++) begin
        if (tw_rows[e] == 4) begin
          if (tw_edges[e] - first >= cal_window_start) begin
            if (cal_tw4_window < 0) cal_tw4_window = tw_edges[e] - first;
          end else begin
            cal_tw4_ifft = tw_edges[e] - first;
          end
        end
      end
      $display("table parity: the window pass's first twiddle read comes %0d cycles after a run's first spectrum read", cal_window_start);
      $display("table parity: twiddle row 4 read last by the IFFT at offset %0d and by the window pass at %0d", cal_tw4_ifft, cal_tw4_window);
      if (cal_tw4_ifft < 0 || cal_tw4_window < 0 || cal_tw4_window - cal_tw4_ifft < 200) begin
        fail("testbench: no gap between the IFFT's and the window pass's reads of twiddle row 4");
      end
    endtask

    // -------------------------------------------------------------------------
    // The engine's reads against the interface's Table 9
    // -------------------------------------------------------------------------
    // A plan-change command held behind a gain read executes at a known edge
    // X, and every read of the run it starts must come at the edge the
    // interface gives (Evansite-CFR interface, section 4.3): spectrum words g,
    // g + 256, g + 512 and g + 768 at X + 5 + g, the twiddle row
    // (g mod 2^(8 - s))·2^s of IFFT stage s, group g at X + 6 + 263 s + g
    // (row 0 in stage 9), and row 4t mod 256 in cycle t (0 to 255) of the
    // window pass at X + 2638 + t, tap 0's word read but not used; the run
    // ends at X + 2902.
    localparam int EDGES_STAGE0_READ  = 5;
    localparam int EDGES_IFFT_READ    = 6;
    localparam int EDGES_STAGE        = 263;
    localparam int EDGES_WINDOW_READ  = 2638;
    localparam int EDGES_RUN          = 2902;

    task parity_engine_schedule();
      longint d0;
      longint last;
      longint executed;
      longint upper;
      longint lower;
      longint edges [$];
      int     rows [$];
      int     expected_row [longint];
      int     gain_id;
      int     plan_id;
      int     f;
      int     bad;
      int     count;
      heartbeat_on = 0;
      stim.mode = MODE_ZERO;
      set_case_settings(1);
      cycles(60);
      d0 = stim.next_edge() + 20;
      last = d0 + 60;
      hold_before(d0, gain_id);
      plan_change_send(plan_id);
      dense_from(d0, PARITY_DENSE);
      log_start();
      dense_until(last);
      expect_crossed(plan_id, "the plan-change command");
      wait_both(gain_id, plan_id);
      wait_ready(plan_id, upper, lower);
      log_stop();
      executed = held_execute(last);

      bad = 0;
      count = 0;
      for (int b = 0; b < 4; b++) begin
        log_edges_of($sformatf("u_spectrum_%0d", b), edges, rows);
        foreach (edges[e]) begin
          f = 4 * rows[e] + ((b - row_digits(rows[e]) + 4) % 4);
          count++;
          if (edges[e] != executed + EDGES_STAGE0_READ + (f % 256)) begin
            if (bad < 4) fail($sformatf("spectrum word %0d read at edge X + %0d, the interface gives X + %0d", f, edges[e] - executed,
                                        EDGES_STAGE0_READ + (f % 256)));
            bad++;
          end
        end
      end
      if (count != 1024) fail($sformatf("%0d spectrum reads in a run, expected 1,024", count));
      for (int st = 0; st < 10; st++) begin
        for (int g = 0; g < 256; g++) begin
          expected_row[executed + EDGES_IFFT_READ + EDGES_STAGE * st + g] = (st >= 9) ? 0 : ((g % (1 << (8 - st))) << st);
        end
      end
      for (int t = 0; t < 256; t++) expected_row[executed + EDGES_WINDOW_READ + t] = (4 * t) % 256;
      log_edges_of("u_twiddle", edges, rows);
      foreach (edges[e]) begin
        if (!expected_row.exists(edges[e]) || expected_row[edges[e]] != rows[e]) begin
          if (bad < 8) fail($sformatf("twiddle row %0d read at edge X + %0d, where the interface gives %s", rows[e], edges[e] - executed,
                                      expected_row.exists(edges[e]) ? $sformatf("row %0d", expected_row[edges[e]]) : "no read"));
          bad++;
        end
      end
      if (edges.size() != expected_row.size()) begin
        fail($sformatf("%0d twiddle reads in a run, the interface gives %0d", edges.size(), expected_row.size()));
      end
      $display("table parity: a run from a command executed at edge X: %0d spectrum and %0d twiddle reads, %0d off the interface's edges",
               count, edges.size(), bad);
      begin
        logic [31:0] regen;
        // the run ends at X + 2902 (interface section 4.3), and REGEN_CYCLES
        // counts from the command's execution to that edge (specification
        // section 3.4)
        read_reg(ADDR_REGEN_CYCLES, regen);
        $display("table parity: REGEN_CYCLES %0d after the run from edge X", regen);
        if (regen !== EDGES_RUN) fail($sformatf("REGEN_CYCLES %0d after a run from a command executed at edge X, the run ends at X + %0d", regen, EDGES_RUN));
      end
      swap_kernel();
      if (model.kernel_in_service() != 1) fail("the kernel of the scheduled run is not in service");
      stim.mode = MODE_NOISE;
      heartbeat_on = 1;
    endtask

    // Waits for the first spectrum read of the run in progress; returns its edge
    task run_first_read(output longint first);
      wait_logged_read(ADDR_SPECTRUM + 16'(cal_first_f), 0, 400, first);
      if (first < 0) fail("testbench: the run's first spectrum read did not come");
    endtask

    // A data bit flipped back once the word has been read
    task mend_when_read(input logic [15:0] addr, input int bit_index, output longint read_edge);
      wait_logged_read(addr, 0, 2000, read_edge);
      flip_stored(addr, bit_index);
    endtask

    // A logged run from a plan change, up to a cycle given from its first
    // spectrum read
    task logged_run_to(input longint offset, output int id, output longint first);
      log_start();
      plan_change(id);
      run_first_read(first);
      until_cycle(first + offset);
    endtask

    // -------------------------------------------------------------------------
    // A run that failed with no command pending
    // -------------------------------------------------------------------------
    // The host polls bit 2: engine busy clears with kernel-ready clear, the
    // table port is open at once, REGEN_CYCLES and the swap count keep their
    // values, and frame_sync swaps nothing
    task parity_failed_run(input int plan_id, input logic [31:0] capture, input logic [31:0] regen_before,
                           input logic [31:0] status_before, input string what);
      logic [31:0] status;
      logic [31:0] value;
      ring.wait_done(plan_id);
      dispatch_pending();
      forever begin
        read_reg(ADDR_STATUS, status);
        if (status[1]) begin
          fail($sformatf("STATUS %08h: kernel-ready set by a run that failed (%s)", status, what));
          break;
        end
        if (!status[2]) break;
        if (clk_cycle - ring.commands[plan_id].send_clk > 2 * REGEN_LIMIT) begin
          fail($sformatf("engine busy still set %0d cycles after a run that failed (%s)", clk_cycle - ring.commands[plan_id].send_clk, what));
          break;
        end
      end
      if (clk_cycle - ring.commands[plan_id].answer_clk < cfr_scoreboard::REGEN_MINIMUM) begin
        fail($sformatf("engine busy clear %0d cycles after the command of a run that failed, before its pass could end (%s)",
                       clk_cycle - ring.commands[plan_id].answer_clk, what));
      end
      model.plan_run_failed();
      read_reg(ADDR_TWIDDLE + 16'd9, value);
      if (value !== twiddles[9]) fail($sformatf("twiddle 9 read %08h right after a failed run, expected %08h", value, twiddles[9]));
      expect_parity(1, capture, what);
      read_reg(ADDR_REGEN_CYCLES, value);
      if (value !== regen_before) fail($sformatf("REGEN_CYCLES %0d after a run that failed, %0d before it (%s)", value, regen_before, what));
      read_reg(ADDR_STATUS, status);
      if (status[15:8] !== status_before[15:8] || status[0] !== status_before[0] || status[1] || status[2]) begin
        fail($sformatf("STATUS %08h after a run that failed, %08h before it (%s)", status, status_before, what));
      end
      stim.pulse_sync(1);
      cycles(20);
      read_reg(ADDR_STATUS, status);
      if (status[15:8] !== status_before[15:8] || status[1]) begin
        fail($sformatf("STATUS %08h after frame_sync following a run that failed: a kernel was swapped (%s)", status, what));
      end
    endtask

    // WINDOW and OUT_SHIFT of a case sent without waiting for their answers
    task settings_send(input int case_index);
      int id;
      ring.send(1, ADDR_WINDOW, case_window[case_index], EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      ring.send(1, ADDR_OUT_SHIFT, case_shift[case_index], EXPECT_ACCEPT, KIND_PLAIN, 0, id);
      window_reg = case_window[case_index];
      shift_reg = case_shift[case_index];
    endtask

    task run_state(output logic [31:0] regen, output logic [31:0] status);
      read_reg(ADDR_REGEN_CYCLES, regen);
      read_reg(ADDR_STATUS, status);
    endtask

    // -------------------------------------------------------------------------
    // Runs that fail with no command pending
    // -------------------------------------------------------------------------
    task parity_engine_alone();
      logic [31:0] regen;
      logic [31:0] status;
      logic [31:0] stored;
      logic [31:0] value;
      longint      first;
      int          id;
      int          f;
      int          k;

      // a spectrum word planted by PARITY_CONTROL bit 1, and a table access
      // refused while the run goes on: bit 3 set, and kept by a write of 0x40
      f = $urandom_range(1023);
      plant(ADDR_SPECTRUM + 16'(f), spectrum_a[f], HALF_LOW, 0, 0, stored);
      run_state(regen, status);
      parity_account(0, 0);
      plan_change(id);
      cycles(300);
      expect_refused(0, ADDR_SPECTRUM + 16'd5, 0);
      refused_sticky = 1;
      parity_failed_run(id, capture_of(ADDR_SPECTRUM + 16'(f), HALF_LOW, READER_ENGINE), regen, status,
                        $sformatf("spectrum word %0d failing in stage 0", f));
      clear_parity();
      read_status(value);
      clear_refused();
      table_write(ADDR_SPECTRUM + 16'(f), spectrum_a[f]);

      // twiddle rows read only by the IFFT, a low parity bit flipped and a
      // high one planted by PARITY_CONTROL bit 2
      for (int m = 0; m < 2; m++) begin
        k = 2 * $urandom_range(60, 120) + 1;
        plant(ADDR_TWIDDLE + 16'(k), twiddles[k], m == 0 ? HALF_LOW : HALF_HIGH, m == 0, 0, stored);
        run_state(regen, status);
        parity_account(0, 0);
        plan_change(id);
        parity_failed_run(id, capture_of(ADDR_TWIDDLE + 16'(k), m == 0 ? HALF_LOW : HALF_HIGH, READER_ENGINE), regen, status,
                          $sformatf("twiddle %0d failing in the IFFT", k));
        clear_parity();
        table_write(ADDR_TWIDDLE + 16'(k), twiddles[k]);
      end

      // twiddle row 4 spoilt between the IFFT's last read of it and the window
      // pass's: the pass fails alone
      run_state(regen, status);
      parity_account(0, 0);
      logged_run_to((cal_tw4_ifft + cal_tw4_window) / 2, id, first);
      flip_stored(ADDR_TWIDDLE + 16'd4, 14);
      parity_failed_run(id, capture_of(ADDR_TWIDDLE + 16'd4, HALF_LOW, READER_ENGINE), regen, status,
                        "twiddle row 4 failing in the window pass");
      log_stop();
      flip_stored(ADDR_TWIDDLE + 16'd4, 14);
      clear_parity();

      // the check switched off in mid-run, before the window pass reads a
      // spoilt word: no failure, and the kernel is built
      begin
        longint upper;
        longint lower;
        logged_run_to(cal_tw4_ifft + 20, id, first);
        flip_stored(ADDR_TWIDDLE + 16'd4, 33);
        set_parity_control(3'b000);
        if (clk_cycle >= first + cal_window_start) fail("testbench: the check was switched off after the window pass began");
        wait_ready(id, upper, lower);
        log_stop();
        flip_stored(ADDR_TWIDDLE + 16'd4, 33);
        set_parity_control(3'b001);
        expect_parity(0, parity_capture, "after a run whose spoilt word was read with the check switched off in mid-run");
        swap_kernel();
      end

      // the check switched on in mid-run: a spectrum word planted earlier is
      // read before it and not counted, twiddle row 4 planted by
      // PARITY_CONTROL bits 1 and 2 fails in the window pass after it
      set_parity_control(3'b000);
      f = $urandom_range(1023);
      plant(ADDR_SPECTRUM + 16'(f), spectrum_a[f], HALF_BOTH, 0, 0, stored);
      plant(ADDR_TWIDDLE + 16'd4, twiddles[4], HALF_BOTH, 0, 0, stored);
      run_state(regen, status);
      parity_account(0, 0);
      logged_run_to(cal_tw4_ifft + 20, id, first);
      set_parity_control(3'b001);
      if (clk_cycle >= first + cal_window_start) fail("testbench: the check was switched on after the window pass began");
      parity_failed_run(id, capture_of(ADDR_TWIDDLE + 16'd4, HALF_BOTH, READER_ENGINE), regen, status,
                        "twiddle row 4 failing in the window pass after the check was switched on");
      log_stop();
      clear_parity();
      table_write(ADDR_SPECTRUM + 16'(f), spectrum_a[f]);
      table_write(ADDR_TWIDDLE + 16'd4, twiddles[4]);
    endtask

    // -------------------------------------------------------------------------
    // Runs that fail with a second command (PR-2)
    // -------------------------------------------------------------------------
    // The second command is complete when kernel-ready is set by a full run
    // after the failed pass: never sooner than two runs after the first
    // command, or one run after the second, and within 6,000 cycles of the
    // second, for every command that joins a failing run, even one closer
    // than 3,000 cycles to the first. The kernel of the second command's
    // settings is swapped in and checked at the output.
    // kernel-ready edge of the last joined run
    longint joined_ready_at;

    task joined_result(input int first_id, input int second_id, input logic [31:0] capture, input int settings_case,
                       input bit limit, input string what);
      longint upper;
      longint lower;
      longint ready_at;
      wait_ready(second_id, upper, lower, limit);
      ready_at = ring.commands[second_id].send_clk + upper;
      joined_ready_at = ready_at;
      $display("table parity: %s: the second command complete %0d cycles after its send, %0d after the first's",
               what, upper, ready_at - ring.commands[first_id].send_clk);
      if (ready_at - ring.commands[first_id].answer_clk < 2 * cfr_scoreboard::REGEN_MINIMUM ||
          ready_at - ring.commands[second_id].answer_clk < cfr_scoreboard::REGEN_MINIMUM) begin
        fail($sformatf("%s: kernel-ready %0d cycles after the first command and %0d after the second, sooner than a full run after the failed pass",
                       what, ready_at - ring.commands[first_id].answer_clk, ready_at - ring.commands[second_id].answer_clk));
      end
      expect_parity(1, capture, what);
      clear_parity();
      swap_kernel();
      if (model.kernel_in_service() != settings_case) fail($sformatf("%s: kernel %s in service, expected %s", what,
                                                                    kernel_name(model.kernel_in_service()), kernel_name(settings_case)));
      cycles(300);
    endtask

    // The worst command to join a failing run: the second command executes
    // four edges after the first (the earliest, interface section 5.1) with
    // nothing ahead of it in the crossing, so it waits for the rest of the
    // failing run and a full run. The first command is held behind a gain
    // read and released so that it executes as the second arrives. Its run
    // fails on a spectrum word in stage 0, mended once read. The second
    // command's completion is its kernel-ready edge (X1 + 4 + REGEN_CYCLES,
    // and the full run's last window read plus 9) less its send.
    localparam int EDGES_JOIN_BEHIND = 4;
    localparam int EDGES_WINDOW_END  = 9;

    task joined_behind_held(output longint completion);
      int          first_id;
      int          second_id;
      int          gain_id;
      int          f;
      longint      d0;
      longint      last;
      longint      read_edge;
      longint      executed;
      longint      full_first;
      longint      last_read;
      longint      crossing;
      logic [31:0] stored;
      logic [31:0] regen;
      f = $urandom_range(1023);
      plant(ADDR_SPECTRUM + 16'(f), spectrum_a[f], HALF_LOW, 1, 1, stored);
      set_case_settings(1);
      parity_account(0, 0);
      measure_clk_period();
      d0 = stim.next_edge() + 20;
      hold_before(d0, gain_id);
      log_start();
      plan_change_send(first_id);
      dense_from(d0, PARITY_DENSE);

      // the header is driven at the ring edge after the send, which sets
      // send_clk, and the second command's crossing is 24 ns plus five edges
      while (stim.next_edge() < d0 + 40) @(clk_tick);
      @(ring_tick);
      plan_change_send(second_id);
      ring_cycles(2);
      crossing = (longint'(24000) + clk_period_ps - 1) / clk_period_ps + 1;
      last = ring.commands[second_id].send_clk + crossing - (1 + EDGES_LOOKUP_READ + EDGES_BEHIND_LOOKUP);
      if (last <= stim.next_edge()) fail("testbench: the first command cannot be held until the second arrives");
      dense_until(last);
      ring.wait_done(gain_id);
      ring.wait_done(first_id);
      ring.wait_done(second_id);
      dispatch_pending();
      mend_when_read(ADDR_SPECTRUM + 16'(f), 14, read_edge);
      executed = held_execute(last);
      if (executed != last + 1 + EDGES_LOOKUP_READ + EDGES_BEHIND_LOOKUP) fail("testbench: the held first command did not execute where aimed");
      joined_result(first_id, second_id, capture_of(ADDR_SPECTRUM + 16'(f), HALF_LOW, READER_ENGINE), 1, 1,
                    "a command four edges behind a held first command");
      read_reg(ADDR_REGEN_CYCLES, regen);
      full_first = log_find(ADDR_SPECTRUM + 16'(cal_first_f), executed + EDGES_RUN);
      // row 252 is read for taps 63, 127, 191 and 255, the pass's last read
      last_read = log_find(ADDR_TWIDDLE + 16'd252, full_first + cal_window_start + 192);
      log_stop();
      completion = executed + EDGES_JOIN_BEHIND + longint'(regen) - ring.commands[second_id].send_clk;
      $display("table parity: a command %0d edges behind a held first command: complete %0d cycles after its send, REGEN_CYCLES %0d",
               EDGES_JOIN_BEHIND, completion, regen);
      if (full_first < 0 || last_read + EDGES_WINDOW_END != executed + EDGES_JOIN_BEHIND + longint'(regen)) begin
        fail($sformatf("a command joining a failing run: kernel-ready at edge %0d by REGEN_CYCLES, the full run's last window read at %0d",
                       executed + EDGES_JOIN_BEHIND + longint'(regen), last_read));
      end
      if (completion > REGEN_LIMIT) begin
        fail($sformatf("a command joining a failing run at X1 + %0d completed %0d cycles after its send, limit %0d", EDGES_JOIN_BEHIND,
                       completion, REGEN_LIMIT));
      end
    endtask

    task parity_engine_joined();
      int          first_id;
      int          second_id;
      int          f;
      longint      first;
      longint      read_edge;
      longint      completion;
      logic [31:0] stored;

      // in the IFFT before the failing read: the spectrum word read last in
      // stage 0, a data bit flipped and flipped back once read
      f = 0;
      for (int i = 0; i < 1024; i++) if (cal_spectrum[i] > cal_spectrum[f]) f = i;
      plant(ADDR_SPECTRUM + 16'(f), spectrum_a[f], HALF_LOW, 1, 1, stored);
      set_case_settings(0);
      parity_account(0, 0);
      log_start();
      plan_change_send(first_id);
      settings_send(1);
      plan_change_send(second_id);
      mend_when_read(ADDR_SPECTRUM + 16'(f), 14, read_edge);
      log_stop();
      ring.wait_done(second_id);
      dispatch_pending();
      if (read_edge < 0 || ring.commands[second_id].answer_clk >= read_edge) begin
        fail($sformatf("testbench: the second command was answered at %0d, not before the failing read at %0d",
                       ring.commands[second_id].answer_clk, read_edge));
      end
      joined_result(first_id, second_id, capture_of(ADDR_SPECTRUM + 16'(f), HALF_LOW, READER_ENGINE), 1, 1,
                    "a command in the IFFT before a failing spectrum read");

      // in the IFFT after the failing read: a word read early in stage 0
      f = cal_first_f;
      plant(ADDR_SPECTRUM + 16'(f), spectrum_a[f], HALF_HIGH, 1, 1, stored);
      parity_account(0, 0);
      log_start();
      plan_change(first_id);
      mend_when_read(ADDR_SPECTRUM + 16'(f), 29, read_edge);
      log_stop();
      set_case_settings(0);
      plan_change_send(second_id);
      if (read_edge < 0 || ring.commands[second_id].send_clk <= read_edge) fail("testbench: the second command was sent before the failing read");
      joined_result(first_id, second_id, capture_of(ADDR_SPECTRUM + 16'(f), HALF_HIGH, READER_ENGINE), 0, 1,
                    "a command in the IFFT after a failing spectrum read");

      // in WINDOW after a spectrum failure planted by PARITY_CONTROL bit 2:
      // the check is switched off after the failing read, so the full run
      // that follows reads the word without a failure
      f = $urandom_range(1023);
      plant(ADDR_SPECTRUM + 16'(f), spectrum_a[f], HALF_HIGH, 0, 0, stored);
      set_case_settings(1);
      parity_account(0, 0);
      log_start();
      plan_change(first_id);
      run_first_read(first);
      wait_logged_read(ADDR_SPECTRUM + 16'(f), 0, 2000, read_edge);
      set_parity_control(3'b000);
      settings_send(0);
      until_cycle(first + cal_window_start + 10);
      plan_change_send(second_id);
      ring.wait_done(second_id);
      dispatch_pending();
      log_stop();
      if (ring.commands[second_id].answer_clk >= first + cal_window_start + 250) begin
        fail("testbench: the second command was answered after the window pass ended");
      end
      joined_result(first_id, second_id, capture_of(ADDR_SPECTRUM + 16'(f), HALF_HIGH, READER_ENGINE), 0, 1,
                    "a command in WINDOW after a failing spectrum read");
      set_parity_control(3'b001);
      table_write(ADDR_SPECTRUM + 16'(f), spectrum_a[f]);

      // a window-pass twiddle failure with a repeat pending: twiddle row 4
      // spoilt after the IFFT's last read of it and mended after the pass's
      set_case_settings(0);
      parity_account(0, 0);
      logged_run_to((cal_tw4_ifft + cal_tw4_window) / 2, first_id, first);
      flip_stored(ADDR_TWIDDLE + 16'd4, 29);
      wait_logged_read(ADDR_TWIDDLE + 16'd4, clk_cycle, 2000, read_edge);
      flip_stored(ADDR_TWIDDLE + 16'd4, 29);
      settings_send(1);
      plan_change_send(second_id);
      ring.wait_done(second_id);
      dispatch_pending();
      log_stop();
      $display("table parity: the window pass read twiddle row 4 %0d cycles after the run's first spectrum read (%0d in the clean run)",
               read_edge - first, cal_tw4_window);
      if (read_edge < first + cal_window_start - 20 || read_edge > first + cal_tw4_window + 20) begin
        fail($sformatf("testbench: twiddle row 4 read at edge %0d, the window pass reads it near %0d", read_edge, first + cal_tw4_window));
      end
      if (ring.commands[second_id].answer_clk >= first + cal_window_start + 250) fail("testbench: the second command was answered after the window pass ended");
      joined_result(first_id, second_id, capture_of(ADDR_TWIDDLE + 16'd4, HALF_HIGH, READER_ENGINE), 1, 1,
                    "a window-pass twiddle failure with a repeat pending");

      // in the IFFT four edges behind a held first command, the latest
      joined_behind_held(completion);
    endtask

    // A run of the first command that reads a spectrum word spoilt in the
    // given half by a flipped data bit, mended once read, and new settings
    // for the second command
    task failing_run_start(input logic [1:0] halves, output int f, output int first_id, output longint first);
      longint      read_edge;
      logic [31:0] stored;
      f = $urandom_range(1023);
      plant(ADDR_SPECTRUM + 16'(f), spectrum_a[f], halves, 1, 1, stored);
      set_case_settings(0);
      parity_account(0, 0);
      log_start();
      plan_change_send(first_id);
      run_first_read(first);
      mend_when_read(ADDR_SPECTRUM + 16'(f), halves[1] ? 29 : 14, read_edge);
      settings_send(1);
    endtask

    // The second command held to pair last
    task second_held(input longint last, output int second_id);
      int     gain_id;
      longint d0;
      d0 = last - 50;
      hold_before(d0, gain_id);
      plan_change_send(second_id);
      dense_from(d0, PARITY_DENSE);
      dense_until(last);
      expect_crossed(second_id, "the second command");
      wait_both(gain_id, second_id);
    endtask

    // -------------------------------------------------------------------------
    // A second command at each edge around the start of a failed pass (WAIT)
    // -------------------------------------------------------------------------
    // WAIT lasts one cycle, the one in which the pass would start, so the
    // second command is held behind a gain read while a lane-1 peak fills
    // every pair and executes EDGES_BEHIND_LOOKUP edges after the read's
    // lookup, which the read log gives. Its execute edge moves one edge a
    // trial across the start of the window pass of a run whose stage 0 read
    // a spoilt spectrum word; each trial must end as a command in IFFT or
    // WINDOW does.
    task wait_trial(input int offset, output longint executed, output longint window_read, output longint nominal);
      int          first_id;
      int          second_id;
      int          f;
      longint      first;
      longint      last;
      failing_run_start(HALF_HIGH, f, first_id, first);
      last = first + cal_window_start + offset - 1 - EDGES_LOOKUP_READ - EDGES_BEHIND_LOOKUP;
      second_held(last, second_id);
      until_cycle(first + cal_tw4_window + 20);
      log_stop();
      executed = held_execute(last);
      window_read = log_find(ADDR_TWIDDLE + 16'd4, first + cal_tw4_ifft + 100) - (cal_tw4_window - cal_window_start);
      nominal = first + cal_window_start;
      joined_result(first_id, second_id, capture_of(ADDR_SPECTRUM + 16'(f), HALF_HIGH, READER_ENGINE), 1, 1,
                    $sformatf("a command executed %0d edges from the failed pass's first twiddle read", executed - nominal));
    endtask

    // A command in the cycle in which the pass would start counts as a command
    // in WAIT, and the pass starts one cycle later (Evansite-CFR specification,
    // section 3.4), so exactly one of the edges delays the failed pass's first
    // twiddle read by one cycle against the run's first spectrum read.
    task parity_engine_wait();
      int seen [int];
      int delayed [$];
      heartbeat_on = 0;
      stim.mode = MODE_ZERO;
      for (int offset = -7; offset <= 2; offset++) begin
        longint executed;
        longint window_read;
        longint nominal;
        wait_trial(offset, executed, window_read, nominal);
        seen[int'(executed - nominal)] = 1;
        if (window_read != nominal) begin
          delayed.push_back(int'(executed - nominal));
          $display("table parity: the command executed %0d edges from the pass's first read met WAIT: the pass started %0d cycles late",
                   executed - nominal, window_read - nominal);
          if (window_read != nominal + 1) fail($sformatf("a command in WAIT delayed the failed pass by %0d cycles, expected 1", window_read - nominal));
        end
      end
      for (int d = -6; d <= 1; d++) begin
        if (!seen.exists(d)) fail($sformatf("testbench: no second command executed %0d edges from the failed pass's first twiddle read", d));
      end
      if (delayed.size() != 1) fail($sformatf("%0d of the edges around the failed pass's start delayed it, the specification gives one (WAIT)", delayed.size()));
      stim.mode = MODE_NOISE;
      heartbeat_on = 1;
    endtask

    // A command at the end of a failed pass, held behind a gain read as in
    // wait_trial. A failed pass ends about 264 edges after its first twiddle
    // read, and a command that executes in that cycle meets the pass's end
    // directly, not through the pending-command flag, so the sweep puts the
    // second command on each edge from well before that cycle to after it.
    localparam int PASS_END = 264;

    task end_trial(input int offset, output longint executed, output longint nominal, output longint completed);
      int          first_id;
      int          second_id;
      int          f;
      longint      first;
      longint      last;
      failing_run_start(HALF_LOW, f, first_id, first);
      nominal = first + cal_window_start + PASS_END;
      last = nominal + offset - 1 - EDGES_LOOKUP_READ - EDGES_BEHIND_LOOKUP;
      second_held(last, second_id);
      until_cycle(nominal + 40);
      log_stop();
      executed = held_execute(last);
      joined_result(first_id, second_id, capture_of(ADDR_SPECTRUM + 16'(f), HALF_LOW, READER_ENGINE), 1, 1,
                    $sformatf("a command executed %0d edges from the end of a failed pass", executed - nominal));
      completed = joined_ready_at - ring.commands[first_id].send_clk;
    endtask

    // Every command must be completed by a run, whether it executes before,
    // in or after the cycle in which the failed pass ends.
    task parity_engine_end();
      int     seen [int];
      longint earliest;
      longint latest;
      heartbeat_on = 0;
      stim.mode = MODE_ZERO;
      for (int offset = -3; offset <= 4; offset++) begin
        longint executed;
        longint nominal;
        longint completed;
        end_trial(offset, executed, nominal, completed);
        seen[int'(executed - nominal)] = 1;
        if (offset == -3) earliest = completed;
        latest = completed;
      end
      // a command after the pass's end starts a run of its own, later
      if (latest <= earliest) fail("testbench: no second command of the sweep executed after the end of the failed pass");
      for (int d = -2; d <= 3; d++) begin
        if (!seen.exists(d)) fail($sformatf("testbench: no second command executed %0d edges from the end of a failed pass", d));
      end
      stim.mode = MODE_NOISE;
      heartbeat_on = 1;
    endtask

    // -------------------------------------------------------------------------
    // Several failures in one cycle
    // -------------------------------------------------------------------------
    // The expected capture of failures at the given macro read edges: the
    // earliest edge, and at one edge the lowest ring address
    function logic [31:0] first_failure(logic [15:0] addrs [$], logic [1:0] halves [$], int readers [$], longint edges [$]);
      int best;
      best = 0;
      foreach (addrs[n]) begin
        if (edges[n] < edges[best] || (edges[n] == edges[best] && addrs[n] < addrs[best])) best = n;
      end
      return capture_of(addrs[best], halves[best], readers[best]);
    endfunction

    // One failing run with the given words planted by PARITY_CONTROL, and
    // optionally a peak whose lookup reads the given failing gain entry at the
    // edge of a spectrum read plus delta
    task order_trial(input logic [15:0] addrs [$], input logic [1:0] halves [$], input int gain_entry,
                     input int aligned_f, input int delta, input string what);
      logic [31:0] regen;
      logic [31:0] status;
      logic [31:0] stored;
      logic [15:0] all_addrs [$];
      logic [1:0]  all_halves [$];
      int          readers [$];
      longint      edges [$];
      longint      first;
      longint      pair;
      int          id;
      foreach (addrs[n]) begin
        plant(addrs[n], addrs[n] >= ADDR_TWIDDLE ? twiddles[addrs[n] - ADDR_TWIDDLE] : spectrum_a[addrs[n] - ADDR_SPECTRUM],
              halves[n], 0, 0, stored);
      end
      if (gain_entry >= 0) plant(ADDR_GAIN + 16'(gain_entry), model.gain_base[gain_entry], HALF_BOTH, 0, 0, stored);
      run_state(regen, status);
      parity_account(0, 0);
      log_start();
      plan_change_send(id);
      run_first_read(first);
      if (gain_entry >= 0) begin
        pair = first + cal_spectrum[aligned_f] - EDGES_LOOKUP_READ + delta;
        if (pair < stim.next_edge() + 1) fail("testbench: the aligned peak cannot be placed in time");
        peak_at_index(gain_entry, pair, pair);
      end
      until_cycle(first + 300);
      foreach (addrs[n]) begin
        all_addrs.push_back(addrs[n]);
        all_halves.push_back(halves[n]);
        readers.push_back(READER_ENGINE);
        edges.push_back(log_find(addrs[n], first));
        if (edges[n] < 0) fail($sformatf("testbench: table address %04h not read in the first 300 cycles of the run", addrs[n]));
      end
      if (gain_entry >= 0) begin
        all_addrs.push_back(ADDR_GAIN + 16'(gain_entry));
        all_halves.push_back(HALF_BOTH);
        readers.push_back(READER_DETECTOR);
        edges.push_back(log_find(ADDR_GAIN + 16'(gain_entry), first - 20));
        if (edges[edges.size() - 1] != first + cal_spectrum[aligned_f] + delta) begin
          fail($sformatf("testbench: the peak's lookup read at edge %0d, aimed at %0d", edges[edges.size() - 1],
                         first + cal_spectrum[aligned_f] + delta));
        end
      end
      log_stop();
      parity_failed_run(id, first_failure(all_addrs, all_halves, readers, edges), regen, status, what);
      clear_parity();
      foreach (addrs[n]) begin
        table_write(addrs[n], addrs[n] >= ADDR_TWIDDLE ? twiddles[addrs[n] - ADDR_TWIDDLE] : spectrum_a[addrs[n] - ADDR_SPECTRUM]);
      end
      if (gain_entry >= 0) table_write(ADDR_GAIN + 16'(gain_entry), model.gain_base[gain_entry]);
    endtask

    task parity_engine_order();
      logic [15:0] addrs [$];
      logic [1:0]  halves [$];
      int          f;
      int          k;
      int          entry;
      heartbeat_on = 0;
      stim.mode = MODE_ZERO;
      write_threshold_parity(case_threshold[0]);
      entry = 236;

      // the four words of one stage-0 read, the lowest in bank 3
      addrs = '{ADDR_SPECTRUM + 16'd3, ADDR_SPECTRUM + 16'd259, ADDR_SPECTRUM + 16'd515, ADDR_SPECTRUM + 16'd771};
      halves = '{HALF_BOTH, HALF_LOW, HALF_HIGH, HALF_LOW};
      order_trial(addrs, halves, -1, 0, 0, "four spectrum words failing in one read");

      // a spectrum word read at least 60 cycles into stage 0 together with the
      // first read of a twiddle row, and a peak's lookup at the same edge
      f = -1;
      k = -1;
      for (int i = 0; i < 1024 && f < 0; i++) begin
        if (cal_spectrum[i] >= 60) begin
          for (int r = 0; r < 256 && f < 0; r++) begin
            if (cal_twiddle_first[r] == cal_spectrum[i] && r != 4 && r != 9) begin
              f = i;
              k = r;
            end
          end
        end
      end
      if (f < 0) begin
        fail("testbench: no stage-0 edge reads a spectrum word and a twiddle row for the first time");
        f = 100;
        k = 10;
      end
      addrs = '{ADDR_SPECTRUM + 16'(f), ADDR_TWIDDLE + 16'(k)};
      halves = '{HALF_LOW, HALF_HIGH};
      order_trial(addrs, halves, entry, f, 0, "a spectrum word, a twiddle row and a lookup failing at one edge");
      addrs = '{ADDR_TWIDDLE + 16'(k)};
      halves = '{HALF_BOTH};
      order_trial(addrs, halves, entry, f, 0, "a twiddle row and a lookup failing at one edge");
      addrs = '{ADDR_SPECTRUM + 16'(f)};
      halves = '{HALF_LOW};
      order_trial(addrs, halves, entry, f, -1, "a lookup failing one edge before a spectrum word");

      // each pair of the four words of one stage-0 read, in each of the four
      // bank orders (the word g + 256 q lies in bank (digits of g + q) mod 4):
      // the lower word is captured with its own half bits
      for (int d = 0; d < 4; d++) begin
        int g;
        g = -1;
        for (int c = 40; c < 256 && g < 0; c++) if (row_digits(c) == d) g = c;
        for (int q1 = 0; q1 < 3; q1++) begin
          for (int q2 = q1 + 1; q2 < 4; q2++) begin
            addrs = '{ADDR_SPECTRUM + 16'(g + 256 * q2), ADDR_SPECTRUM + 16'(g + 256 * q1)};
            halves = '{HALF_HIGH, HALF_LOW};
            order_trial(addrs, halves, -1, 0, 0, $sformatf("spectrum words %0d and %0d failing in one read", g + 256 * q1, g + 256 * q2));
          end
        end
      end
      stim.mode = MODE_NOISE;
    endtask

    task test_parity_engine();
      longint baseline;
      start_run();
      stim.mode = MODE_NOISE;
      load_all_tables(0);
      load_settings(0);
      threshold_now = case_threshold[0];
      set_parity_control(3'b001);
      parity_calibrate(baseline);
      $display("table parity: step parity_engine_schedule from clk cycle %0d", clk_cycle);
      parity_engine_schedule();
      stim.mode = MODE_NOISE;
      heartbeat_period = 150;
      heartbeat_on = 1;
      $display("table parity: step parity_engine_alone from clk cycle %0d", clk_cycle);
      parity_engine_alone();
      $display("table parity: step parity_engine_joined from clk cycle %0d", clk_cycle);
      parity_engine_joined();
      $display("table parity: step parity_engine_wait from clk cycle %0d", clk_cycle);
      parity_engine_wait();
      $display("table parity: step parity_engine_end from clk cycle %0d", clk_cycle);
      parity_engine_end();
      $display("table parity: step parity_engine_order from clk cycle %0d", clk_cycle);
      parity_engine_order();
      finish_run();
    endtask

    // =========================================================================
    // Run selection
    // =========================================================================
    task run(string name);
      test_name = name;
      case (name)
        "workload":      test_workload();
        "peaks":         test_peaks();
        "gain":          test_gain();
        "ring":          test_ring();
        "reset_core":    test_reset_core();
        "reset_ring":    test_reset_ring();
        "reset_both":    test_reset_both();
        "engine_states": test_engine_states();
        "engine_swap":   test_engine_swap();
        "engine_access": test_engine_access();
        "reset_tables":  test_reset_tables();
        "peak_missed":   test_peak_missed();
        "output_saturated": test_output_saturated();
        "status_flags":  test_status_flags();
        "reset_ring_both": test_reset_ring_both();
        "engine_states_access": test_engine_states_access();
        "parity":        test_parity();
        "parity_engine": test_parity_engine();
        default: begin
          fail({"unknown run ", name});
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask

  endclass

endpackage

// =============================================================================
// Top level
// =============================================================================
module evansite_cfr_tb;

  import cfr_tb_pkg::*;
  import cfr_scoreboard_pkg::*;
  import cfr_stimulus_pkg::*;
  import cfr_ring_pkg::*;
  import cfr_tests_pkg::*;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = 64'd0;
  logic        frame_sync = 1'b0;
  wire         out_valid;
  wire  [63:0] out_data;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [31:0] ring_in_data = 32'd0;
  wire         ring_out_valid;
  wire         ring_out_sop;
  wire  [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  real period_ns = 0.941176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring_clk is asynchronous to clk, 8.0 ns with an odd starting phase
  initial begin
    #3.317;
    forever begin
      #4.0;
      ring_clk = ~ring_clk;
    end
  end

  evansite_cfr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .frame_sync     (frame_sync),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Model, stimulus and ring host on their clocks
  // ===========================================================================
  cfr_scoreboard model = new();
  cfr_stimulus   stim  = new();
  cfr_ring_host  ring  = new();
  cfr_tests      tests = new(model, stim, ring);

  // Every object sees the ports as sampled at this edge, then drives the
  // values for the next one.
  always @(posedge clk) begin
    model.clock(rst_n, in_valid, in_data, frame_sync, out_valid, out_data);
    stim.clock();
    tests.heartbeat();
    rst_n      <= stim.rst_n;
    in_valid   <= stim.in_valid;
    in_data    <= stim.in_data;
    frame_sync <= stim.frame_sync;
    clk_edge_time = $realtime;
    if (edge_map_on) edge_map[longint'($rtoi(clk_edge_time * 1000.0 + 0.5))] = clk_cycle;
    -> clk_tick;
  end

  always @(posedge ring_clk) begin
    ring.clock(ring_out_valid, ring_out_sop, ring_out_data, rst_n);
    tests.dispatch_pending();
    ring_rst_n    <= ring.ring_rst_n;
    ring_in_valid <= ring.driven.valid;
    ring_in_sop   <= ring.driven.sop;
    ring_in_data  <= ring.driven.data;
    -> ring_tick;
  end

  // ===========================================================================
  // Run selection and watchdog
  // ===========================================================================
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    fork
      begin
        #400000.0;
        fail($sformatf("watchdog: run %s still going after 400 us", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    tests.run(test_name);
  end

endmodule
