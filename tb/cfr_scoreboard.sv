// =============================================================================
// cfr_scoreboard.sv : bit-exact sample-path model and output checker
// =============================================================================
`timescale 1ns/1ps

package cfr_scoreboard_pkg;

  import cfr_tb_pkg::*;

  class cfr_scoreboard;


    localparam int DEPTH = 512;
    localparam int MAX_HYPOTHESES = 800;

    // the kernel engine needs 2,560 cycles of butterflies and 255 of taps
    localparam int REGEN_MINIMUM = 2815;

    // =========================================================================
    // Input history, one entry a pair
    // =========================================================================
    bit              pair_valid [DEPTH];
    int              pair_i [DEPTH][2];
    int              pair_q [DEPTH][2];
    longint unsigned pair_m [DEPTH][2];
    bit              pair_sync [DEPTH];
    bit              rst_sampled [8];
    longint          edge_index = 0;
    longint          last_reset_edge = 0;

    // =========================================================================
    // Model state
    // =========================================================================
    cfr_hypothesis hyps [$];

    int              num_generators = 2;
    longint unsigned threshold = 64'hFFFF_FFFF;
    bit              threshold_pending = 0;
    longint unsigned threshold_low = 64'hFFFF_FFFF;
    longint unsigned threshold_next = 64'hFFFF_FFFF;

    logic [31:0] gain_base [256];
    bit          gain_known [256];
    logic [31:0] gain_alt [256];
    bit          gain_alt_valid [256];

    typedef struct {
      int          seq;
      bit          write;
      int          addr;
      logic [31:0] data;
      longint      open_pair;
    } access_t;

    access_t access_queue [$];
    int      next_seq = 0;

    int      next_kernel = KERNEL_NONE;
    longint  regen_earliest = 0;

    int      next_read = 0;
    int      next_missed = 0;

    // =========================================================================
    // Figures and reference stream
    // =========================================================================
    longint stream_edge = -1;
    int     stream_length = 0;
    int     stream_which = 0;
    longint latency_input_edge = -1;
    bit     latency_waiting = 0;
    int     latency_figure = -1;
    int     latency_measured = 0;
    bit     measuring = 0;
    longint measure_count = 0;
    longint measure_first = -1;
    longint measure_last = -1;
    longint checked_pairs = 0;
    int     grants_seen = 0;
    int     most_hypotheses = 1;
    int     missed_reads = 0;
    int     missed_reads_set = 0;

    // =========================================================================
    // Output saturation
    // =========================================================================
    // Every pair whose exact difference reaches full scale on a component,
    // with out_valid high or low: bit c of mask for component c above 32,767
    // and bit 4 + c below -32,768, the same bits of boundary for exactly
    // 32,767 and -32,768
    typedef struct {
      longint      pair;
      bit          valid;
      logic [7:0]  mask;
      logic [7:0]  boundary;
      longint      difference [4];
    } saturation_note_t;

    localparam int NOTES_KEPT = 256;

    saturation_note_t saturation_notes [$];
    int     next_saturated = 0;
    longint saturated_pairs = 0;
    int     saturated_reads = 0;
    int     saturated_reads_set = 0;

    function new();
      for (int i = 0; i < 8; i++) rst_sampled[i] = 0;
      for (int i = 0; i < 256; i++) begin
        gain_known[i] = 0;
        gain_alt_valid[i] = 0;
        gain_base[i] = 0;
      end
      for (int i = 0; i < DEPTH; i++) begin
        pair_valid[i] = 0;
        pair_sync[i] = 0;
        for (int l = 0; l < 2; l++) begin
          pair_i[i][l] = 0;
          pair_q[i][l] = 0;
          pair_m[i][l] = 0;
        end
      end
      reset_model();
    endfunction

    // =========================================================================
    // Core reset
    // =========================================================================
    function void reset_model();
      cfr_hypothesis fresh;
      fresh = new();
      fresh.done_upto = next_seq;
      hyps.delete();
      hyps.push_back(fresh);
      threshold = 64'hFFFF_FFFF;
      threshold_pending = 0;
      foreach (access_queue[a]) begin
        if (access_queue[a].write) begin
          gain_alt[access_queue[a].addr] = access_queue[a].data;
          gain_alt_valid[access_queue[a].addr] = 1;
        end
      end
      access_queue.delete();
      next_kernel = KERNEL_NONE;
    endfunction

    // =========================================================================
    // Gain table as a hypothesis sees it
    // =========================================================================
    function logic [31:0] gain_entry(cfr_hypothesis h, int index, longint pair);
      logic [31:0] value;
      bit known;
      value = gain_base[index];
      known = gain_known[index] && !gain_alt_valid[index];
      foreach (access_queue[a]) begin
        if (access_queue[a].seq < h.done_upto && access_queue[a].write &&
            access_queue[a].addr == index) begin
          value = access_queue[a].data;
          known = 1;
        end
      end
      if (!known) begin
        fail($sformatf("stimulus: peak of pair %0d uses gain entry %0d of unknown content",
                       pair, index));
      end
      return value;
    endfunction

    function int head_access(int seq);
      foreach (access_queue[a]) begin
        if (access_queue[a].seq == seq) return a;
      end
      return -1;
    endfunction

    // =========================================================================
    // Detection and allocation of one pair
    // =========================================================================
    function void process_pair(longint p);
      int              slot;
      int              previous;
      int              following;
      longint unsigned m0;
      longint unsigned m1;
      bit              peak0;
      bit              peak1;
      bit              peak;
      int              lane;
      int              index;
      int              si;
      int              sq;
      cfr_hypothesis   next_hyps [$];
      cfr_hypothesis   branches [$];
      cfr_hypothesis   other;
      cfr_hypothesis   h;
      int              keys [longint unsigned][$];
      int              head;

      slot   = int'(p % DEPTH);
      previous = int'((p - 1) % DEPTH);
      following = int'((p + 1) % DEPTH);
      m0 = pair_m[slot][0];
      m1 = pair_m[slot][1];

      if (threshold_pending && (m0 > threshold_low || m1 > threshold_low)) begin
        fail($sformatf("stimulus: pair %0d crosses a threshold that is being rewritten", p));
      end

      peak1 = (m1 > threshold) && (m1 > m0) && (m1 >= pair_m[following][0]);
      peak0 = (m0 > threshold) && (m0 > pair_m[previous][1]) && (m0 >= m1);
      peak  = peak0 || peak1;
      lane  = peak1 ? 1 : 0;
      index = gain_index(peak1 ? m1 : m0);
      si    = pair_i[slot][lane];
      sq    = pair_q[slot][lane];

      foreach (hyps[n]) begin
        branches.delete();
        branches.push_back(hyps[n]);

        // frame_sync swap, certain or possible
        if (pair_sync[slot]) begin
          h = hyps[n];
          if (h.ready && !h.ready_maybe) begin
            h.swap_in(h.ready_kernel);
          end else if (h.ready && h.ready_maybe) begin
            other = h.copy();
            other.swap_in(other.ready_kernel);
            branches.push_back(other);
            h.ready = 0;
            h.ready_maybe = 0;
          end else if (h.pending && p >= regen_earliest) begin
            other = h.copy();
            other.pending = 0;
            other.swap_in(next_kernel);
            branches.push_back(other);
          end
        end

        // a waiting gain access may reach the table before this lookup
        for (int b = branches.size() - 1; b >= 0; b--) begin
          h = branches[b];
          if (!h.arrived) begin
            head = head_access(h.done_upto);
            if (head >= 0 && p >= access_queue[head].open_pair) begin
              other = h.copy();
              other.arrived = 1;
              other.waited = 0;
              branches.push_back(other);
            end
          end
        end

        foreach (branches[b]) begin
          bit blocked;
          int granted;
          h = branches[b];
          blocked = 0;
          if (h.arrived) begin
            if (!peak) begin
              h.done_upto++;
              h.arrived = 0;
            end else if (h.waited >= GAIN_WAIT) begin
              blocked = 1;
              h.done_upto++;
              h.arrived = 0;
            end else begin
              h.waited++;
            end
          end
          if (peak && h.kernel_valid) begin
            granted = -1;
            for (int g = 0; g < num_generators; g++) begin
              if (granted < 0 && h.free_at[g] <= p) granted = g;
            end
            if (blocked) begin
              // a blocked peak that also found every generator busy may be
              // counted as either
              if (granted < 0) begin
                other = h.copy();
                other.count[CNT_DROPPED]++;
                next_hyps.push_back(other);
              end
              h.count[CNT_BLOCKED]++;
            end else if (granted >= 0) begin
              pulse_t pulse;
              logic [31:0] entry;
              if (h.kernel < 0) begin
                fail($sformatf("stimulus: peak of pair %0d granted while a kernel of unknown content is in service", p));
              end
              entry = gain_entry(h, index, p);
              pulse.pair   = p;
              pulse.lane   = lane[0];
              pulse.ei     = peak_error(entry, si);
              pulse.eq     = peak_error(entry, sq);
              pulse.kernel = h.kernel;
              h.pulses.push_back(pulse);
              h.free_at[granted] = p + SPAN;
              h.count[CNT_CANCELLED]++;
              grants_seen++;
            end else begin
              h.count[CNT_DROPPED]++;
            end
          end
          next_hyps.push_back(h);
        end
      end

      // merge hypotheses that agree on everything ahead
      hyps.delete();
      if (next_hyps.size() == 1) begin
        hyps.push_back(next_hyps[0]);
        return;
      end
      foreach (next_hyps[n]) begin
        longint unsigned signature;
        bit merged;
        signature = next_hyps[n].signature();
        merged = 0;
        if (keys.exists(signature)) begin
          foreach (keys[signature][k]) begin
            int kept;
            kept = keys[signature][k];
            if (!merged && hyps[kept].same(next_hyps[n])) begin
              merged = 1;
              foreach (next_hyps[n].snapshot[id]) begin
                if (hyps[kept].snapshot.exists(id) && next_hyps[n].snapshot[id] < hyps[kept].snapshot[id]) begin
                  hyps[kept].snapshot[id] = next_hyps[n].snapshot[id];
                end
              end
              foreach (next_hyps[n].missed_snapshot[id]) begin
                if (hyps[kept].missed_snapshot.exists(id) &&
                    next_hyps[n].missed_snapshot[id] < hyps[kept].missed_snapshot[id]) begin
                  hyps[kept].missed_snapshot[id] = next_hyps[n].missed_snapshot[id];
                end
              end
              if (next_hyps[n].clear_count_low < hyps[kept].clear_count_low) begin
                hyps[kept].clear_count_low = next_hyps[n].clear_count_low;
              end
              if (next_hyps[n].clear_count_high > hyps[kept].clear_count_high) begin
                hyps[kept].clear_count_high = next_hyps[n].clear_count_high;
              end
              foreach (next_hyps[n].saturated_snapshot[id]) begin
                if (hyps[kept].saturated_snapshot.exists(id) &&
                    next_hyps[n].saturated_snapshot[id] < hyps[kept].saturated_snapshot[id]) begin
                  hyps[kept].saturated_snapshot[id] = next_hyps[n].saturated_snapshot[id];
                end
              end
              if (next_hyps[n].saturated_clear_low < hyps[kept].saturated_clear_low) begin
                hyps[kept].saturated_clear_low = next_hyps[n].saturated_clear_low;
              end
              if (next_hyps[n].saturated_clear_high > hyps[kept].saturated_clear_high) begin
                hyps[kept].saturated_clear_high = next_hyps[n].saturated_clear_high;
              end
            end
          end
        end
        if (!merged) begin
          keys[signature].push_back(hyps.size());
          hyps.push_back(next_hyps[n]);
        end
      end
      if (hyps.size() > most_hypotheses) most_hypotheses = hyps.size();
      if (hyps.size() > MAX_HYPOTHESES) begin
        fail($sformatf("model: %0d open hypotheses, the stimulus leaves too much undecided", hyps.size()));
        while (hyps.size() > MAX_HYPOTHESES) void'(hyps.pop_back());
      end
    endfunction

    // =========================================================================
    // Expected output of one pair under one hypothesis
    // =========================================================================
    function logic [63:0] expected_output(cfr_hypothesis h, longint q);
      longint difference [4];
      return expected_output_exact(h, q, difference);
    endfunction

    // The output word and the four exact differences before saturation
    function logic [63:0] expected_output_exact(cfr_hypothesis h, longint q, output longint difference [4]);
      logic [63:0] word;
      int          slot;
      longint      sample;
      longint      offset;
      int          sum_i;
      int          sum_q;
      int          tap_i;
      int          tap_q;
      slot = int'(q % DEPTH);
      for (int l = 0; l < 2; l++) begin
        sample = 2 * q + l;
        sum_i = 0;
        sum_q = 0;
        foreach (h.pulses[p]) begin
          offset = sample - (2 * h.pulses[p].pair + h.pulses[p].lane) + 128;
          if (offset >= 1 && offset <= 255 && h.pulses[p].kernel >= 0) begin
            tap_i = kernel_i[h.pulses[p].kernel][offset];
            tap_q = kernel_q[h.pulses[p].kernel][offset];
            sum_i += product_i(h.pulses[p].ei, h.pulses[p].eq, tap_i, tap_q);
            sum_q += product_q(h.pulses[p].ei, h.pulses[p].eq, tap_i, tap_q);
          end
        end
        difference[2*l]       = longint'(pair_i[slot][l]) - sum_i;
        difference[2*l + 1]   = longint'(pair_q[slot][l]) - sum_q;
        word[32*l +: 16]      = 16'(sat16(difference[2*l]));
        word[32*l + 16 +: 16] = 16'(sat16(difference[2*l + 1]));
      end
      return word;
    endfunction

    function logic [7:0] saturation_mask(longint difference [4]);
      logic [7:0] mask;
      mask = 0;
      for (int c = 0; c < 4; c++) begin
        if (difference[c] > 32767) mask[c] = 1;
        if (difference[c] < -32768) mask[4 + c] = 1;
      end
      return mask;
    endfunction

    function logic [7:0] boundary_mask(longint difference [4]);
      logic [7:0] mask;
      mask = 0;
      for (int c = 0; c < 4; c++) begin
        if (difference[c] == 32767) mask[c] = 1;
        if (difference[c] == -32768) mask[4 + c] = 1;
      end
      return mask;
    endfunction

    function void note_saturation(longint q, bit valid, longint difference [4]);
      saturation_note_t note;
      note.pair     = q;
      note.valid    = valid;
      note.mask     = saturation_mask(difference);
      note.boundary = boundary_mask(difference);
      note.difference = difference;
      if (note.mask == 0 && note.boundary == 0) return;
      saturation_notes.push_back(note);
      if (saturation_notes.size() > NOTES_KEPT) void'(saturation_notes.pop_front());
    endfunction

    // The note of the pair sampled at edge q, if it reached full scale
    function bit saturation_note_of(longint q, output saturation_note_t note);
      foreach (saturation_notes[n]) begin
        if (saturation_notes[n].pair == q) begin
          note = saturation_notes[n];
          return 1;
        end
      end
      return 0;
    endfunction

    function void retire_pulses(longint q);
      foreach (hyps[n]) begin
        for (int p = hyps[n].pulses.size() - 1; p >= 0; p--) begin
          if (hyps[n].pulses[p].pair + 64 <= q) hyps[n].pulses.delete(p);
        end
      end
    endfunction

    function void check_output(longint n, logic out_valid, logic [63:0] out_data);
      longint      q;
      int          slot;
      bit          expect_valid;
      logic [63:0] expected;
      logic [63:0] first_expected;
      logic [63:0] cache [longint unsigned];
      logic [7:0]  mask_cache [longint unsigned];
      cfr_hypothesis matching [$];
      q = n - 1 - LATENCY;
      if (q < 1) return;
      slot = int'(q % DEPTH);
      expect_valid = pair_valid[slot] && (last_reset_edge < q);

      if (latency_waiting && out_valid) begin
        latency_figure = int'((n - 1) - latency_input_edge);
        latency_waiting = 0;
        latency_measured++;
        if (latency_figure != LATENCY) begin
          fail($sformatf("latency: pair sampled at edge %0d appeared after edge %0d, %0d cycles",
                         latency_input_edge, n - 1, latency_figure));
        end
      end

      if (measuring && out_valid) begin
        measure_count++;
        if (measure_first < 0) measure_first = n - 1;
        measure_last = n - 1;
      end

      if (!expect_valid) begin
        if (out_valid !== 1'b0 || out_data !== 64'd0) begin
          fail($sformatf("output after edge %0d: expected out_valid low and out_data zero (pair %0d), saw valid %b data %016h",
                         n - 1, q, out_valid, out_data));
        end
        if (hyps.size() > 0 && hyps[0].pulses.size() > 0 && last_reset_edge < q) begin
          longint difference [4];
          void'(expected_output_exact(hyps[0], q, difference));
          note_saturation(q, 0, difference);
        end
        retire_pulses(q);
        return;
      end

      checked_pairs++;
      if (out_valid !== 1'b1) begin
        fail($sformatf("output after edge %0d: expected out_valid high for the pair sampled at edge %0d", n - 1, q));
        retire_pulses(q);
        return;
      end

      foreach (hyps[h]) begin
        longint unsigned pulse_key;
        longint difference [4];
        logic [7:0] mask;
        pulse_key = hyps[h].pulse_signature();
        if (hyps.size() > 1 && cache.exists(pulse_key)) begin
          expected = cache[pulse_key];
          mask = mask_cache[pulse_key];
        end else begin
          expected = expected_output_exact(hyps[h], q, difference);
          mask = saturation_mask(difference);
          if (hyps.size() > 1) begin
            cache[pulse_key] = expected;
            mask_cache[pulse_key] = mask;
          end
          if (h == 0) note_saturation(q, 1, difference);
        end
        if (h == 0) first_expected = expected;
        if (expected === out_data) begin
          // out_data takes a saturated pair: the flag's event
          if (mask != 0) hyps[h].saturated++;
          if (mask != 0 && matching.size() == 0) saturated_pairs++;
          matching.push_back(hyps[h]);
        end
      end
      if (matching.size() == 0) begin
        fail($sformatf("output after edge %0d, pair %0d: expected %016h, saw %016h (%0d hypotheses, %0d pulses in the first)",
                       n - 1, q, first_expected, out_data, hyps.size(), hyps[0].pulses.size()));
      end else if (matching.size() != hyps.size()) begin
        hyps = matching;
      end

      if (stream_edge >= 0 && q >= stream_edge && q < stream_edge + stream_length) begin
        logic [63:0] file_word;
        file_word = (stream_which == 2) ? saturating_out[q - stream_edge] : stream_out[stream_which][q - stream_edge];
        if (out_data !== file_word) begin
          fail($sformatf("reference stream %0d pair %0d: file expects %016h, saw %016h", stream_which,
                         q - stream_edge, file_word, out_data));
        end
        if (stream_which == 2) begin
          saturation_note_t note;
          logic [7:0] mask;
          mask = saturation_note_of(q, note) ? note.mask : 8'h00;
          if (mask !== saturating_mask[q - stream_edge]) begin
            fail($sformatf("reference stream 2 pair %0d: file gives saturation mask %02h, the bench %02h",
                           q - stream_edge, saturating_mask[q - stream_edge], mask));
          end
        end
      end

      retire_pulses(q);
    endfunction

    // =========================================================================
    // Per edge
    // =========================================================================
    function void clock(logic rst_n, logic in_valid, logic [63:0] in_data, logic frame_sync,
                        logic out_valid, logic [63:0] out_data);
      int  slot;
      bit  effective;
      edge_index++;
      clk_cycle = edge_index;

      rst_sampled[edge_index % 8] = rst_n;
      effective = (edge_index < 5) || !rst_sampled[(edge_index - 4) % 8];

      check_output(edge_index, out_valid, out_data);

      if (effective) last_reset_edge = edge_index;

      slot = int'(edge_index % DEPTH);
      pair_valid[slot] = in_valid && !effective;
      pair_sync[slot]  = frame_sync && !effective;
      for (int l = 0; l < 2; l++) begin
        if (pair_valid[slot]) begin
          pair_i[slot][l] = int'($signed(in_data[32*l +: 16]));
          pair_q[slot][l] = int'($signed(in_data[32*l + 16 +: 16]));
        end else begin
          pair_i[slot][l] = 0;
          pair_q[slot][l] = 0;
        end
        pair_m[slot][l] = magnitude(pair_i[slot][l], pair_q[slot][l]);
      end

      if (effective) begin
        latency_waiting = 0;
      end else if (pair_valid[slot] && !latency_waiting && latency_input_edge < last_reset_edge) begin
        latency_input_edge = edge_index;
        latency_waiting = 1;
      end

      if (effective) begin
        reset_model();
      end else begin
        process_pair(edge_index - 1);
      end
    endfunction

    // =========================================================================
    // Calls from the tests
    // =========================================================================
    function void set_generators(int count);
      num_generators = count;
    endfunction

    function void set_gain(int index, logic [31:0] value);
      gain_base[index] = value;
      gain_known[index] = 1;
      gain_alt_valid[index] = 0;
    endfunction

    function int gain_access_begin(bit write, int index, logic [31:0] data);
      access_t access;
      access.seq       = next_seq;
      access.write     = write;
      access.addr      = index;
      access.data      = data;
      access.open_pair = clk_cycle - 8;
      next_seq++;
      access_queue.push_back(access);
      return access.seq;
    endfunction

    // The answer is back, so the access has taken its lookup in every
    // hypothesis that can still be true.
    function void gain_access_end(int seq, logic [3:0] op);
      int position;
      cfr_hypothesis kept [$];
      position = -1;
      foreach (access_queue[a]) begin
        if (access_queue[a].seq == seq) position = a;
      end
      if (position < 0) begin
        // dropped by a core reset: the answer says whether it executed
        return;
      end
      if (op == OP_NACK) begin
        // refused before it reached the core
        foreach (hyps[h]) begin
          if (hyps[h].done_upto <= seq) begin
            if (hyps[h].done_upto == seq) begin
              hyps[h].done_upto++;
              hyps[h].arrived = 0;
            end
            kept.push_back(hyps[h]);
          end
        end
        if (kept.size() == 0) fail("model: a refused gain access can only have executed");
        else hyps = kept;
        access_queue[position].write = 0;
        while (access_queue.size() > 0 && access_queue[0].seq <= seq) void'(access_queue.pop_front());
        return;
      end
      foreach (hyps[h]) begin
        if (hyps[h].done_upto > seq) kept.push_back(hyps[h]);
      end
      if (kept.size() == 0) begin
        fail($sformatf("model: gain access %0d answered, but no account of the peaks lets it take a lookup", seq));
        foreach (hyps[h]) begin
          hyps[h].done_upto = seq + 1;
          hyps[h].arrived = 0;
        end
      end else begin
        hyps = kept;
      end
      while (access_queue.size() > 0 && access_queue[0].seq <= seq) begin
        access_t done;
        done = access_queue.pop_front();
        if (done.write) begin
          gain_base[done.addr] = done.data;
          gain_known[done.addr] = 1;
          gain_alt_valid[done.addr] = 0;
        end
      end
    endfunction

    // Expected content of a gain entry for a read answered now
    function bit gain_read_ok(int index, logic [31:0] value);
      if (gain_known[index] && value === gain_base[index]) return 1;
      if (gain_alt_valid[index] && value === gain_alt[index]) begin
        gain_base[index] = value;
        gain_known[index] = 1;
        gain_alt_valid[index] = 0;
        return 1;
      end
      if (!gain_known[index] && !gain_alt_valid[index]) begin
        gain_base[index] = value;
        gain_known[index] = 1;
        return 1;
      end
      if (gain_alt_valid[index] && value === gain_base[index]) begin
        gain_alt_valid[index] = 0;
        return 1;
      end
      return 0;
    endfunction

    function void threshold_write_begin(logic [31:0] value);
      threshold_pending = 1;
      threshold_next = value;
      threshold_low = (value < threshold) ? value : threshold;
    endfunction

    function void threshold_write_end(logic [3:0] op);
      threshold_pending = 0;
      if (op == OP_ACK) threshold = threshold_next;
    endfunction

    function int counter_read_begin(int counter);
      int id;
      id = next_read;
      next_read++;
      foreach (hyps[h]) hyps[h].snapshot[id] = (longint'(counter) << 40) | hyps[h].count[counter];
      return id;
    endfunction

    function void counter_read_end(int id, logic [31:0] value, string name);
      cfr_hypothesis kept [$];
      longint low;
      longint high;
      int counter;
      string seen;
      seen = "";
      foreach (hyps[h]) begin
        if (hyps[h].snapshot.exists(id)) begin
          counter = int'(hyps[h].snapshot[id] >> 40);
          low  = hyps[h].snapshot[id] & 40'hFF_FFFF_FFFF;
          high = hyps[h].count[counter];
          if (longint'(value) >= low && longint'(value) <= high) kept.push_back(hyps[h]);
          else if (seen.len() < 120) seen = {seen, $sformatf(" %0d..%0d", low, high)};
          hyps[h].snapshot.delete(id);
        end else begin
          kept.push_back(hyps[h]);
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s read %0d, the model allows%s", name, value, seen));
      end else begin
        hyps = kept;
      end
    endfunction

    function void counter_read_cancel(int id);
      foreach (hyps[h]) begin
        if (hyps[h].snapshot.exists(id)) hyps[h].snapshot.delete(id);
      end
    endfunction

    // A ring reset cancels a waiting gain access, but one that has executed
    // keeps its effect, so a write leaves its entry undecided.
    function void gain_access_dropped(int seq);
      int position;
      position = -1;
      foreach (access_queue[a]) begin
        if (access_queue[a].seq == seq) position = a;
      end
      if (position < 0) return;
      if (access_queue[position].write) begin
        gain_alt[access_queue[position].addr] = access_queue[position].data;
        gain_alt_valid[access_queue[position].addr] = 1;
        access_queue[position].write = 0;
      end
      foreach (hyps[h]) begin
        if (hyps[h].done_upto <= seq) begin
          hyps[h].done_upto = seq + 1;
          hyps[h].arrived = 0;
        end
      end
      while (access_queue.size() > 0 && access_queue[0].seq <= seq) void'(access_queue.pop_front());
    endfunction

    function void plan_change_sent(int kernel);
      bit running;
      running = 0;
      foreach (hyps[h]) begin
        if (hyps[h].pending) running = 1;
      end
      if (!running) regen_earliest = clk_cycle + REGEN_MINIMUM;
      foreach (hyps[h]) begin
        if (hyps[h].ready) hyps[h].ready_maybe = 1;
        hyps[h].pending = 1;
      end
      next_kernel = kernel;
    endfunction

    function void plan_change_answered(logic [3:0] op);
      foreach (hyps[h]) begin
        if (hyps[h].ready && hyps[h].ready_maybe) begin
          hyps[h].ready = 0;
          hyps[h].ready_maybe = 0;
        end
      end
    endfunction

    // A run that failed its parity check ended with no command pending: the
    // engine is back in IDLE with kernel-ready clear
    function void plan_run_failed();
      foreach (hyps[h]) begin
        hyps[h].pending = 0;
        hyps[h].ready = 0;
        hyps[h].ready_maybe = 0;
      end
      next_kernel = KERNEL_NONE;
    endfunction

    // A STATUS read answered while no frame_sync or command was in flight
    function void status_observed(logic [31:0] value);
      cfr_hypothesis kept [$];
      bit ok;
      string seen;
      seen = "";
      if (value[1] && value[2]) fail($sformatf("STATUS %08h shows kernel-ready and busy together", value));
      if (value[7] != 0 || value[31:16] != 0) fail($sformatf("STATUS %08h has unused bits set", value));
      foreach (hyps[h]) begin
        ok = (value[0] == hyps[h].kernel_valid) && (value[15:8] == 8'(hyps[h].swaps));
        if (hyps[h].ready) begin
          ok = ok && value[1] && !value[2];
        end else if (hyps[h].pending) begin
          ok = ok && (value[1] != value[2]);
        end else begin
          ok = ok && !value[1] && !value[2];
        end
        if (ok) begin
          if (hyps[h].pending && value[1]) begin
            hyps[h].pending = 0;
            hyps[h].ready = 1;
            hyps[h].ready_kernel = next_kernel;
          end
          kept.push_back(hyps[h]);
        end else if (seen.len() < 160) begin
          seen = {seen, $sformatf(" [service %0d swaps %0d ready %0d pending %0d]", hyps[h].kernel_valid,
                                  hyps[h].swaps, hyps[h].ready, hyps[h].pending)};
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("STATUS read %08h, the model allows%s", value, seen));
      end else begin
        hyps = kept;
      end
    endfunction

    // =========================================================================
    // Peak-missed flag
    // =========================================================================
    // The flag read at edge s is set exactly when the missed peaks counted
    // before s outnumber those counted before the last clearing edge (or the
    // last core reset, when both were zero). A read or a clear is placed
    // between its send and its answer, so the count at its edge lies between
    // the model's counts at those two times.
    function int missed_begin();
      int id;
      id = next_missed;
      next_missed++;
      foreach (hyps[h]) hyps[h].missed_snapshot[id] = hyps[h].missed();
      return id;
    endfunction

    function void missed_read_end(int id, logic [31:0] value);
      cfr_hypothesis kept [$];
      longint low;
      longint high;
      bit ok;
      string seen;
      seen = "";
      missed_reads++;
      if (value[4]) missed_reads_set++;
      foreach (hyps[h]) begin
        // a read sent before a core reset is not judged
        if (!hyps[h].missed_snapshot.exists(id)) begin
          kept.push_back(hyps[h]);
          continue;
        end
        low  = hyps[h].missed_snapshot[id];
        high = hyps[h].missed();
        hyps[h].missed_snapshot.delete(id);
        if (value[4]) begin
          ok = high > hyps[h].clear_count_low;
          if (ok && high - 1 < hyps[h].clear_count_high) hyps[h].clear_count_high = high - 1;
        end else begin
          ok = hyps[h].clear_count_high >= low;
          if (ok && low > hyps[h].clear_count_low) hyps[h].clear_count_low = low;
        end
        if (ok) kept.push_back(hyps[h]);
        else if (seen.len() < 160) seen = {seen, $sformatf(" [missed %0d..%0d, before the clear %0d..%0d]", low, high,
                                                      hyps[h].clear_count_low, hyps[h].clear_count_high)};
      end
      if (kept.size() == 0) begin
        fail($sformatf("STATUS read %08h: peak-missed bit %0d, the model allows%s", value, value[4], seen));
      end else begin
        hyps = kept;
      end
    endfunction

    // A write answered with an acknowledgement has cleared the flag. One
    // answered otherwise or not at all may have cleared it at any edge from
    // its send, including one after the bench learnt of its end.
    function void missed_clear_end(int id, bit acknowledged);
      longint low;
      foreach (hyps[h]) begin
        low = hyps[h].missed_snapshot.exists(id) ? hyps[h].missed_snapshot[id] : 0;
        hyps[h].missed_snapshot.delete(id);
        if (acknowledged) begin
          hyps[h].clear_count_low  = low;
          hyps[h].clear_count_high = hyps[h].missed();
        end else begin
          if (low < hyps[h].clear_count_low) hyps[h].clear_count_low = low;
          hyps[h].clear_count_high = MISSED_UNBOUNDED;
        end
      end
    endfunction

    function void missed_cancel(int id);
      foreach (hyps[h]) begin
        if (hyps[h].missed_snapshot.exists(id)) hyps[h].missed_snapshot.delete(id);
      end
    endfunction

    // =========================================================================
    // Output saturated flag
    // =========================================================================
    // As for the peak-missed flag: the flag read at edge s is set exactly when
    // the saturated pairs taken by out_data before s outnumber those taken
    // before the last clearing edge, an event at that edge included. The
    // model counts a pair one edge after out_data takes it, which is still
    // before any command queued later can execute.
    function int saturated_begin();
      int id;
      id = next_saturated;
      next_saturated++;
      foreach (hyps[h]) hyps[h].saturated_snapshot[id] = hyps[h].saturated;
      return id;
    endfunction

    function void saturated_read_end(int id, logic [31:0] value);
      cfr_hypothesis kept [$];
      longint low;
      longint high;
      bit ok;
      string seen;
      seen = "";
      saturated_reads++;
      if (value[5]) saturated_reads_set++;
      foreach (hyps[h]) begin
        if (!hyps[h].saturated_snapshot.exists(id)) begin
          kept.push_back(hyps[h]);
          continue;
        end
        low  = hyps[h].saturated_snapshot[id];
        high = hyps[h].saturated;
        hyps[h].saturated_snapshot.delete(id);
        if (value[5]) begin
          ok = high > hyps[h].saturated_clear_low;
          if (ok && high - 1 < hyps[h].saturated_clear_high) hyps[h].saturated_clear_high = high - 1;
        end else begin
          ok = hyps[h].saturated_clear_high >= low;
          if (ok && low > hyps[h].saturated_clear_low) hyps[h].saturated_clear_low = low;
        end
        if (ok) kept.push_back(hyps[h]);
        else if (seen.len() < 160) seen = {seen, $sformatf(" [saturated %0d..%0d, before the clear %0d..%0d]", low, high,
                                                      hyps[h].saturated_clear_low, hyps[h].saturated_clear_high)};
      end
      if (kept.size() == 0) begin
        fail($sformatf("STATUS read %08h: output-saturated bit %0d, the model allows%s", value, value[5], seen));
      end else begin
        hyps = kept;
      end
    endfunction

    function void saturated_clear_end(int id, bit acknowledged);
      longint low;
      foreach (hyps[h]) begin
        low = hyps[h].saturated_snapshot.exists(id) ? hyps[h].saturated_snapshot[id] : 0;
        hyps[h].saturated_snapshot.delete(id);
        if (acknowledged) begin
          hyps[h].saturated_clear_low  = low;
          hyps[h].saturated_clear_high = hyps[h].saturated;
        end else begin
          if (low < hyps[h].saturated_clear_low) hyps[h].saturated_clear_low = low;
          hyps[h].saturated_clear_high = MISSED_UNBOUNDED;
        end
      end
    endfunction

    function void saturated_cancel(int id);
      foreach (hyps[h]) begin
        if (hyps[h].saturated_snapshot.exists(id)) hyps[h].saturated_snapshot.delete(id);
      end
    endfunction

    // Saturated pairs taken by out_data since rst_n, in the first account
    function longint saturated_count();
      return hyps[0].saturated;
    endfunction

    function void stream_begin(longint edge_of_first, int length, int which);
      stream_edge = edge_of_first;
      stream_length = length;
      stream_which = which;
    endfunction

    function void measure_begin();
      measuring = 1;
      measure_count = 0;
      measure_first = -1;
      measure_last = -1;
    endfunction

    function void measure_end();
      measuring = 0;
    endfunction

    function real samples_per_cycle();
      if (measure_count == 0) return 0.0;
      return 2.0 * real'(measure_count) / real'(measure_last - measure_first + 1);
    endfunction

    // Which kernel the hypotheses hold in service, or KERNEL_UNKNOWN if they differ
    function int kernel_in_service();
      int kernel;
      kernel = hyps[0].kernel_valid ? hyps[0].kernel : KERNEL_NONE;
      foreach (hyps[h]) begin
        if ((hyps[h].kernel_valid ? hyps[h].kernel : KERNEL_NONE) != kernel) return KERNEL_UNKNOWN;
      end
      return kernel;
    endfunction

    function longint count_of(int counter);
      return hyps[0].count[counter];
    endfunction

  endclass

endpackage
