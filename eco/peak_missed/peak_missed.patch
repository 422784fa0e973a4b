diff -ruN a/rtl/cfr_config.sv b/rtl/cfr_config.sv
--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -94,6 +94,7 @@
   logic [31:0]               read_value;
 
   logic                      table_refused;
+  logic                      peak_missed;
   logic [31:0]               status_value;
   logic                      peak_cancelled_q;
   logic                      peak_dropped_q;
@@ -284,6 +285,53 @@
     end
   end
 
+  // Peak missed (STATUS bit 4, added in release 1.2): set in each cycle in
+  // which PEAKS_DROPPED or PEAKS_BLOCKED advances, cleared by a STATUS write
+  // with bit 4 set; an event in the clearing write's cycle leaves it set.
+  always_ff @(posedge clk) begin
+    if (rst_q) begin
+      peak_missed <= 1'b0;
+    end else if (peak_dropped_q | peak_blocked_q) begin
+      peak_missed <= 1'b1;
+    end else if ((state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[4] & ~cancel) begin
+      peak_missed <= 1'b0;
+    end
+  end
+
+  // The flag is checked here against the counters it reports on, because the
+  // ports can't place a clearing write and an event in one cycle. The check
+  // arms as table_port_opens_with_ready does.
+`ifndef SYNTHESIS
+  logic [31:0] dropped_seen;
+  logic [31:0] blocked_seen;
+  logic        missed_seen;
+  logic        clear_seen;
+  logic        rst_seen;
+  logic        missed_event;
+  logic        missed_expected;
+
+  always @(posedge clk) begin
+    dropped_seen <= peaks_dropped;
+    blocked_seen <= peaks_blocked;
+    missed_seen  <= peak_missed;
+    clear_seen   <= (state == STATE_EXECUTE) & command_write & register_select[STATUS] & command_data[4] & ~cancel;
+    rst_seen     <= rst_q;
+  end
+
+  assign missed_event    = (peaks_dropped != dropped_seen) | (peaks_blocked != blocked_seen);
+  assign missed_expected = missed_event | (missed_seen & ~clear_seen);
+
+  peak_missed_event_wins : assert property (
+    @(posedge clk) disable iff (!reset_applied || rst_q !== 1'b0 || rst_seen !== 1'b0)
+      !(missed_event && clear_seen) || peak_missed
+  );
+
+  peak_missed_follows_rule : assert property (
+    @(posedge clk) disable iff (!reset_applied || rst_q !== 1'b0 || rst_seen !== 1'b0)
+      peak_missed == missed_expected
+  );
+`endif
+
   // ==========================================================================
   // Counters
   // ==========================================================================
@@ -350,7 +398,7 @@
   // Register read
   // ==========================================================================
 
-  assign status_value = {16'd0, swap_count, 4'd0, table_refused, engine_busy, kernel_ready, kernel_valid};
+  assign status_value = {16'd0, swap_count, 3'd0, peak_missed, table_refused, engine_busy, kernel_ready, kernel_valid};
 
   always_comb begin
     read_value = '0;
diff -ruN a/tb/cfr_ring_host.sv b/tb/cfr_ring_host.sv
--- a/tb/cfr_ring_host.sv
+++ b/tb/cfr_ring_host.sv
@@ -63,6 +63,7 @@
     logic [7:0] next_tag = 8'h00;
     int         outstanding [$];
     int         completed [$];
+    int         queued [$];
 
     word_t      sampled [DEPTH];
     slot_kind_t slot_kind [DEPTH];
@@ -422,6 +423,7 @@
       command.op            = 4'h0;
       command.rdata         = 32'h0;
       commands[id] = command;
+      queued.push_back(id);
       next_tag++;
       in_flight++;
       word.valid   = 1;
diff -ruN a/tb/cfr_scoreboard.sv b/tb/cfr_scoreboard.sv
--- a/tb/cfr_scoreboard.sv
+++ b/tb/cfr_scoreboard.sv
@@ -59,6 +59,7 @@
     longint  regen_earliest = 0;
 
     int      next_read = 0;
+    int      next_missed = 0;
 
     // =========================================================================
     // Figures and reference stream
@@ -77,6 +78,8 @@
     longint checked_pairs = 0;
     int     grants_seen = 0;
     int     most_hypotheses = 1;
+    int     missed_reads = 0;
+    int     missed_reads_set = 0;
 
     function new();
       for (int i = 0; i < 8; i++) rst_sampled[i] = 0;
@@ -302,6 +305,18 @@
                   hyps[kept].snapshot[id] = next_hyps[n].snapshot[id];
                 end
               end
+              foreach (next_hyps[n].missed_snapshot[id]) begin
+                if (hyps[kept].missed_snapshot.exists(id) &&
+                    next_hyps[n].missed_snapshot[id] < hyps[kept].missed_snapshot[id]) begin
+                  hyps[kept].missed_snapshot[id] = next_hyps[n].missed_snapshot[id];
+                end
+              end
+              if (next_hyps[n].clear_count_low < hyps[kept].clear_count_low) begin
+                hyps[kept].clear_count_low = next_hyps[n].clear_count_low;
+              end
+              if (next_hyps[n].clear_count_high > hyps[kept].clear_count_high) begin
+                hyps[kept].clear_count_high = next_hyps[n].clear_count_high;
+              end
             end
           end
         end
@@ -679,7 +694,7 @@
       string seen;
       seen = "";
       if (value[1] && value[2]) fail($sformatf("STATUS %08h shows kernel-ready and busy together", value));
-      if (value[7:4] != 0 || value[31:16] != 0) fail($sformatf("STATUS %08h has unused bits set", value));
+      if (value[7:5] != 0 || value[31:16] != 0) fail($sformatf("STATUS %08h has unused bits set", value));
       foreach (hyps[h]) begin
         ok = (value[0] == hyps[h].kernel_valid) && (value[15:8] == 8'(hyps[h].swaps));
         if (hyps[h].ready) begin
@@ -708,6 +723,82 @@
       end
     endfunction
 
+    // =========================================================================
+    // Peak-missed flag
+    // =========================================================================
+    // The flag read at edge s is set exactly when the missed peaks counted
+    // before s outnumber those counted before the last clearing edge (or the
+    // last core reset, when both were zero). A read or a clear is placed
+    // between its send and its answer, so the count at its edge lies between
+    // the model's counts at those two times.
+    function int missed_begin();
+      int id;
+      id = next_missed;
+      next_missed++;
+      foreach (hyps[h]) hyps[h].missed_snapshot[id] = hyps[h].missed();
+      return id;
+    endfunction
+
+    function void missed_read_end(int id, logic [31:0] value);
+      cfr_hypothesis kept [$];
+      longint low;
+      longint high;
+      bit ok;
+      string seen;
+      seen = "";
+      missed_reads++;
+      if (value[4]) missed_reads_set++;
+      foreach (hyps[h]) begin
+        // a read sent before a core reset is not judged
+        if (!hyps[h].missed_snapshot.exists(id)) begin
+          kept.push_back(hyps[h]);
+          continue;
+        end
+        low  = hyps[h].missed_snapshot[id];
+        high = hyps[h].missed();
+        hyps[h].missed_snapshot.delete(id);
+        if (value[4]) begin
+          ok = high > hyps[h].clear_count_low;
+          if (ok && high - 1 < hyps[h].clear_count_high) hyps[h].clear_count_high = high - 1;
+        end else begin
+          ok = hyps[h].clear_count_high >= low;
+          if (ok && low > hyps[h].clear_count_low) hyps[h].clear_count_low = low;
+        end
+        if (ok) kept.push_back(hyps[h]);
+        else if (seen.len() < 160) seen = {seen, $sformatf(" [missed %0d..%0d, before the clear %0d..%0d]", low, high,
+                                                      hyps[h].clear_count_low, hyps[h].clear_count_high)};
+      end
+      if (kept.size() == 0) begin
+        fail($sformatf("STATUS read %08h: peak-missed bit %0d, the model allows%s", value, value[4], seen));
+      end else begin
+        hyps = kept;
+      end
+    endfunction
+
+    // A write answered with an acknowledgement has cleared the flag. One
+    // answered otherwise or not at all may have cleared it at any edge from
+    // its send, including one after the bench learnt of its end.
+    function void missed_clear_end(int id, bit acknowledged);
+      longint low;
+      foreach (hyps[h]) begin
+        low = hyps[h].missed_snapshot.exists(id) ? hyps[h].missed_snapshot[id] : 0;
+        hyps[h].missed_snapshot.delete(id);
+        if (acknowledged) begin
+          hyps[h].clear_count_low  = low;
+          hyps[h].clear_count_high = hyps[h].missed();
+        end else begin
+          if (low < hyps[h].clear_count_low) hyps[h].clear_count_low = low;
+          hyps[h].clear_count_high = MISSED_UNBOUNDED;
+        end
+      end
+    endfunction
+
+    function void missed_cancel(int id);
+      foreach (hyps[h]) begin
+        if (hyps[h].missed_snapshot.exists(id)) hyps[h].missed_snapshot.delete(id);
+      end
+    endfunction
+
     function void stream_begin(longint edge_of_first, int length, int which);
       stream_edge = edge_of_first;
       stream_length = length;
diff -ruN a/tb/cfr_tb_pkg.sv b/tb/cfr_tb_pkg.sv
--- a/tb/cfr_tb_pkg.sv
+++ b/tb/cfr_tb_pkg.sv
@@ -253,6 +253,11 @@
     int     kernel;
   } pulse_t;
 
+  // Missed peaks (dropped and blocked) counted before the peak-missed flag's
+  // last clearing edge are known only within bounds, because the ports place
+  // a clearing write only between its send and its answer.
+  localparam longint MISSED_UNBOUNDED = 64'h0000_7FFF_FFFF_FFFF;
+
   // One consistent account of the state the specification leaves open
   // (whether a gain access has taken its lookup yet, whether a frame_sync
   // near the end of a regeneration swapped).
@@ -271,6 +276,9 @@
     bit     arrived;
     int     waited;
     longint snapshot [int];
+    longint clear_count_low;
+    longint clear_count_high;
+    longint missed_snapshot [int];
 
     function new();
       kernel       = KERNEL_NONE;
@@ -285,6 +293,8 @@
       done_upto    = 0;
       arrived      = 0;
       waited       = 0;
+      clear_count_low  = 0;
+      clear_count_high = 0;
     endfunction
 
     function cfr_hypothesis copy();
@@ -304,9 +314,16 @@
       other.arrived      = arrived;
       other.waited       = waited;
       foreach (snapshot[id]) other.snapshot[id] = snapshot[id];
+      other.clear_count_low  = clear_count_low;
+      other.clear_count_high = clear_count_high;
+      foreach (missed_snapshot[id]) other.missed_snapshot[id] = missed_snapshot[id];
       return other;
     endfunction
 
+    function longint missed();
+      return count[CNT_DROPPED] + count[CNT_BLOCKED];
+    endfunction
+
     function void swap_in(int new_kernel);
       kernel       = new_kernel;
       kernel_valid = 1;
diff -ruN a/tb/evansite_cfr_tb.sv b/tb/evansite_cfr_tb.sv
--- a/tb/evansite_cfr_tb.sv
+++ b/tb/evansite_cfr_tb.sv
@@ -37,6 +37,7 @@
     longint      heartbeat_next = 0;
     int          states_hit [string];
     string       test_name = "workload";
+    int          missed_watch [int];
 
     cfr_scoreboard model;
     cfr_stimulus   stim;
@@ -62,6 +63,12 @@
       dropped = ring.commands[id].dropped;
       op      = ring.commands[id].op;
       rdata   = ring.commands[id].rdata;
+      if (missed_watch.exists(id)) begin
+        if (ring.commands[id].write) model.missed_clear_end(missed_watch[id], !dropped && op == OP_ACK);
+        else if (!dropped && op == OP_RDATA) model.missed_read_end(missed_watch[id], rdata);
+        else model.missed_cancel(missed_watch[id]);
+        missed_watch.delete(id);
+      end
       case (kind)
         KIND_GAIN: begin
           if (dropped) model.gain_access_dropped(aux);
@@ -88,7 +95,15 @@
       endcase
     endfunction
 
+    // Every STATUS read, and every STATUS write with data bit 4 set, is
+    // placed against the model's missed peaks from the time it is queued
+    function void note_queued(int id);
+      if (ring.commands[id].addr != ADDR_STATUS) return;
+      if (!ring.commands[id].write || ring.commands[id].wdata[4]) missed_watch[id] = model.missed_begin();
+    endfunction
+
     function void dispatch_pending();
+      while (ring.queued.size() > 0) note_queued(ring.queued.pop_front());
       while (ring.completed.size() > 0) begin
         int id;
         id = ring.completed.pop_front();
@@ -210,6 +225,16 @@
       refused_sticky = 0;
     endtask
 
+    task expect_missed(input bit expected, input string when);
+      logic [31:0] value;
+      read_reg(ADDR_STATUS, value);
+      if (value[4] !== expected) fail($sformatf("STATUS %08h %s: peak-missed bit should be %0d", value, when, expected));
+    endtask
+
+    task clear_missed();
+      write_reg(ADDR_STATUS, 32'h0000_0010);
+    endtask
+
     task read_counter(input int counter, output logic [31:0] value);
       logic [3:0] op;
       int         id;
@@ -457,6 +482,7 @@
       $display("model counters: %0d cancelled, %0d dropped, %0d blocked; at most %0d open hypotheses",
                model.count_of(CNT_CANCELLED), model.count_of(CNT_DROPPED), model.count_of(CNT_BLOCKED),
                model.most_hypotheses);
+      $display("peak missed: %0d STATUS reads judged, %0d with the flag set", model.missed_reads, model.missed_reads_set);
       foreach (states_hit[s]) $display("engine state %s reached by %0d commands", s, states_hit[s]);
       if (error_count == 0) $display("BENCH PASS");
       else $display("BENCH FAIL");
@@ -618,7 +644,13 @@
         end
         offsets.push_back(128 * 2 - 1);
         lanes.push_back($urandom_range(1));
+        if (round == 0) expect_missed(0, "before the first dropped peak");
         peak_sequence(offsets, lanes, 2 * generators, 3);
+        if (round == 0) begin
+          expect_missed(1, "after dropped peaks");
+          clear_missed();
+          expect_missed(0, "after its own clear");
+        end
 
         // spacings around a span shared out between the generators
         offsets.delete(); lanes.delete();
@@ -779,7 +811,10 @@
       write_threshold(32'd4);
       load_synthetic_gains();
       cycles(100);
+      expect_missed(1, "after blocked and dropped peaks");
+      clear_missed();
       low_threshold_peaks(4);
+      expect_missed(0, "after peaks that were all granted");
       finish_run();
     endtask
 
@@ -1842,6 +1877,138 @@
     endtask
 
     // =========================================================================
+    // Run: peak missed
+    // =========================================================================
+    // One peak more than there are generators, 3 pairs apart: the last one is
+    // dropped. Every generator must be free.
+    task drop_one_peak();
+      longint base;
+      base = stim.next_edge() + 20;
+      for (int k = 0; k <= model.num_generators; k++) stim.schedule_peak(base + 3 * k, $urandom_range(1));
+      until_cycle(base + 3 * model.num_generators + 40);
+    endtask
+
+    // A kernel waits with none in service, a lane-1 peak fills every pair and
+    // a gain read waits for a pair without one. frame_sync swaps the kernel in
+    // at pair P and the peaks end with pair P + 2, so only those three can be
+    // counted, and all are granted unless the read takes its lookup among
+    // them after 128 peak pairs. Each trial starts from a core reset and moves
+    // P three pairs later, until the counters show one blocked peak and no
+    // dropped one.
+    task blocked_peak_alone();
+      int          plan_id;
+      int          gain_id;
+      int          seq;
+      int          offset;
+      longint      upper;
+      longint      lower;
+      longint      swap_pair;
+      logic [31:0] blocked;
+      logic [31:0] dropped;
+      bit          found;
+      found = 0;
+      offset = SPAN - 1;
+      for (int trial = 0; trial < 40 && !found; trial++) begin
+        if (trial > 0) begin
+          core_reset_now(CORE_RESET_MIN);
+          ring_cycles(8);
+          write_threshold(case_threshold[0]);
+          set_case_settings(0);
+        end
+        stim.mode = MODE_ZERO;
+        plan_change(plan_id);
+        wait_ready(plan_id, upper, lower);
+
+        stim.dense_gap_period = 0;
+        stim.mode = MODE_DENSE_LANE1;
+        cycles(20);
+        seq = model.gain_access_begin(0, 255, 0);
+        ring.send(0, ADDR_GAIN + 16'd255, 0, EXPECT_ACCEPT, KIND_GAIN, seq, gain_id);
+        while (ring.commands[gain_id].send_edge > ring_cycle) @(ring_tick);
+        swap_pair = ring.commands[gain_id].send_clk + offset;
+        while (stim.next_edge() < swap_pair) @(clk_tick);
+        stim.pulse_sync(1);
+        while (stim.next_edge() < swap_pair + 3) @(clk_tick);
+        stim.mode = MODE_ZERO;
+        ring.wait_done(gain_id);
+        dispatch_pending();
+        if (ring.commands[gain_id].op == OP_RDATA && !model.gain_read_ok(255, ring.commands[gain_id].rdata)) begin
+          fail($sformatf("gain entry 255 read %08h, expected %08h", ring.commands[gain_id].rdata, model.gain_base[255]));
+        end
+        cycles(150);
+
+        read_counter(CNT_BLOCKED, blocked);
+        read_counter(CNT_DROPPED, dropped);
+        found = (blocked == 1 && dropped == 0);
+        if (found) begin
+          $display("peak missed: trial %0d swapped %0d pairs after the gain read's send and met a blocked peak alone",
+                   trial, offset);
+          expect_missed(1, "after a blocked peak alone");
+        end else begin
+          expect_missed(blocked != 0 || dropped != 0, $sformatf("after trial %0d with %0d blocked and %0d dropped",
+                                                                trial, blocked, dropped));
+        end
+        offset += 3;
+      end
+      if (!found) fail("peak missed: no trial met a blocked peak without a dropped one");
+    endtask
+
+    task test_peak_missed();
+      start_run();
+      load_case(0);
+      expect_missed(0, "after rst_n");
+
+      // set by a blocked peak alone, then held until its own clear
+      blocked_peak_alone();
+      expect_missed(1, "read a second time");
+      write_reg(ADDR_PEAKS_DROPPED, 32'hFFFF_FFFF);
+      expect_missed(1, "after a write of all ones to PEAKS_DROPPED");
+      clear_refused();
+      expect_missed(1, "after a write of bit 3 alone");
+      clear_missed();
+      expect_missed(0, "after its own clear");
+
+      // a dropped peak right behind a clear, with no command between
+      stim.mode = MODE_NOISE;
+      cycles(150);
+      clear_missed();
+      drop_one_peak();
+      expect_missed(1, "after a dropped peak");
+
+      // clears among peaks dropped in every cycle
+      stim.mode = MODE_DENSE_LANE1;
+      cycles(150);
+      for (int k = 0; k < 3; k++) begin
+        clear_missed();
+        cycles(20);
+      end
+      stim.mode = MODE_NOISE;
+      cycles(150);
+      check_counters();
+      expect_missed(1, "after clears among dropped peaks");
+
+      // kept through a ring reset alone, and set by a peak dropped during one
+      ring_reset_now(RING_RESET_MIN);
+      ring_cycles(8);
+      expect_missed(1, "after a ring reset");
+      clear_missed();
+      expect_missed(0, "after its own clear");
+      cycles(150);
+      ring.ring_reset(RING_RESET_MIN);
+      drop_one_peak();
+      while (ring.in_reset()) @(ring_tick);
+      ring_cycles(8);
+      expect_missed(1, "after a peak dropped during a ring reset");
+
+      // cleared by rst_n
+      core_reset_now(CORE_RESET_MIN);
+      ring_cycles(8);
+      expect_missed(0, "after rst_n");
+      expect_core_defaults();
+      finish_run();
+    endtask
+
+    // =========================================================================
     // Run selection
     // =========================================================================
     task run(string name);
@@ -1858,6 +2025,7 @@
         "engine_swap":   test_engine_swap();
         "engine_access": test_engine_access();
         "reset_tables":  test_reset_tables();
+        "peak_missed":   test_peak_missed();
         default: begin
           fail({"unknown run ", name});
           $display("BENCH FAIL");
