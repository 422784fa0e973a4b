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

    function void dispatch_pending();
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

    task expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string name);
      logic [31:0] value;
      read_reg(addr, value);
      if (value !== expected) fail($sformatf("%s read %08h, expected %08h", name, value, expected));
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

    // =========================================================================
    // Table loading, four commands in flight
    // =========================================================================
    task load_gains(input int case_index);
      int ids [$];
      int id;
      int first;
      if (model.kernel_in_service() != KERNEL_NONE) fail("testbench: bulk gain load with a kernel in service");
      first = gain_index(longint'(case_threshold[case_index]));
      for (int i = first; i < 256; i++) begin
        ring.send(1, ADDR_GAIN + 16'(i), case_gain[case_index][i], EXPECT_ACCEPT, KIND_PLAIN, i, id);
        ids.push_back(id);
      end
      foreach (ids[n]) begin
        ring.wait_done(ids[n]);
        if (ring.commands[ids[n]].op == OP_ACK) begin
          model.set_gain(ring.commands[ids[n]].aux, ring.commands[ids[n]].wdata);
        end
      end
      dispatch_pending();
    endtask

    task load_twiddles();
      int ids [$];
      int id;
      bit ok;
      ok = 1;
      for (int k = 0; k < 256; k++) begin
        ring.send(1, ADDR_TWIDDLE + 16'(k), twiddles[k], EXPECT_ACCEPT, KIND_PLAIN, k, id);
        ids.push_back(id);
      end
      foreach (ids[n]) begin
        ring.wait_done(ids[n]);
        if (ring.commands[ids[n]].op != OP_ACK) ok = 0;
      end
      dispatch_pending();
      twiddles_loaded = ok;
    endtask

    task load_spectrum(input int which);
      int ids [$];
      int id;
      bit ok;
      ok = 1;
      spectrum_loaded = -1;
      for (int f = 0; f < 1024; f++) begin
        ring.send(1, ADDR_SPECTRUM + 16'(f), which == 0 ? spectrum_a[f] : spectrum_b[f],
                    EXPECT_ACCEPT, KIND_PLAIN, f, id);
        ids.push_back(id);
      end
      foreach (ids[n]) begin
        ring.wait_done(ids[n]);
        if (ring.commands[ids[n]].op != OP_ACK) ok = 0;
      end
      dispatch_pending();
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
        if (c / 2 == spectrum_loaded && case_window[c] == window_reg && case_shift[c] == shift_reg) return c;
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
    task wait_ready(input int plan_id, output longint upper, output longint lower);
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
      if (upper > REGEN_LIMIT) begin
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
        fail($sformatf("CONFIG read %08h, expected NUM_GENERATORS %0d and latency 80", value, RELEASE_GENERATORS));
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
        peak_sequence(offsets, lanes, 2 * generators, 3);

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
      low_threshold_peaks(4);
      finish_run();
    endtask

    // =========================================================================
    // Run: ring
    // =========================================================================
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
        data = $urandom();
        ring.send(1, ADDR_SPECTRUM + 16'(index), data, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.send(0, ADDR_SPECTRUM + 16'(index), 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ids.push_back(id);
        expected.push_back(data);
        if (k == 20) begin
          spectrum_addr = index;
          spectrum_value = data;
        end
      end
      for (int k = 0; k < 24; k++) begin
        index = (k < 4) ? k : (k < 8) ? 248 + k : $urandom_range(255);
        data = $urandom();
        ring.send(1, ADDR_TWIDDLE + 16'(index), data, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.send(0, ADDR_TWIDDLE + 16'(index), 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ids.push_back(id);
        expected.push_back(data);
      end
      for (int k = 0; k < 24; k++) begin
        index = (k < 4) ? k : (k < 8) ? 248 + k : $urandom_range(255);
        data = $urandom();
        ring.send(1, ADDR_GAIN + 16'(index), data, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ring.send(0, ADDR_GAIN + 16'(index), 0, EXPECT_ACCEPT, KIND_PLAIN, 0, id);
        ids.push_back(id);
        expected.push_back(data);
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
        unmapped = '{16'h000A, 16'h000F, 16'h0010, 16'h0FFF, 16'h1500, 16'h17FF,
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
    task core_reset_now(input int length);
      stim.core_reset(length);
      window_reg = 32'h4000_4000;
      shift_reg = 32'h0;
      refused_sticky = 0;
      stim.set_threshold(32'hFFFF_FFFF);
      while (stim.in_reset()) @(clk_tick);
      cycles(4);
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
      core_reset_now(CORE_RESET_MIN);
      ring_cycles(8);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after core reset with a kernel waiting");
      stim.pulse_sync(3);
      cycles(20);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after frame_sync following core reset");
      write_threshold(case_threshold[0]);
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

    task test_reset_ring();
      logic [31:0] value;
      int          id;
      int          ids [$];
      int          gain_id;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          seq;
      start_run();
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
      finish_run();
    endtask

    // =========================================================================
    // Run: both resets
    // =========================================================================
    task test_reset_both();
      int id;
      int ids [$];
      start_run();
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

    task test_engine_states();
      longint upper;
      longint lower;
      longint baseline;
      int     first_id;
      int     second_id;
      int     offsets [5];
      start_run();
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
      core_reset_now(CORE_RESET_MIN);
      ring_cycles(8);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after core reset with a kernel waiting");
      stim.pulse_sync(1);
      cycles(12);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after frame_sync following core reset");
      write_threshold(case_threshold[0]);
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

    task test_engine_access();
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
      start_run();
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
