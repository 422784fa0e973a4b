// =============================================================================
// cfr_stimulus.sv : sample pair, frame_sync and core reset source
// =============================================================================
`timescale 1ns/1ps

package cfr_stimulus_pkg;

  import cfr_tb_pkg::*;

  class cfr_stimulus;


    typedef struct {
      int lane;
      int i;
      int q;
    } peak_t;

    stim_mode_t mode = MODE_IDLE;
    stim_mode_t mode_after_stream = MODE_PEAKY;
    int     noise_amplitude = 1000;
    int     peak_floor = 20000;
    int     peak_ceiling = 32767;
    int     peak_rate = 20;
    int     valid_percent = 100;
    bit     garbage_when_invalid = 0;
    int     stream_position = 0;
    bit     stream_saturating = 0;
    int     dense_i = 0;
    int     dense_q = 0;
    int     sync_cycles = 0;
    longint edge_index = 0;
    peak_t  scheduled [longint];
    int     dense_gap_period = 0;
    int     reset_left = CORE_RESET_MIN - 1;
    longint stream_first_edge = -1;

    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [63:0] in_data = 64'd0;
    logic        frame_sync = 1'b0;

    // Background noise stays below half the threshold's root, and peaks start
    // just above it, so that only the samples placed as peaks qualify.
    function void set_threshold(logic [31:0] threshold);
      real root;
      root = $sqrt(real'(threshold));
      noise_amplitude = int'(root * 0.45);
      peak_floor = int'(root * 1.02) + 2;
      if (peak_floor > 32000) peak_floor = 32000;
    endfunction

    function int noise();
      return int'($urandom_range(2 * noise_amplitude)) - noise_amplitude;
    endfunction

    function void big_sample(output int i, output int q);
      real radius;
      real angle;
      radius = real'(peak_floor) + real'($urandom_range(peak_ceiling - peak_floor));
      angle  = real'($urandom_range(36000)) * 3.14159265358979 / 18000.0;
      i = int'(radius * $cos(angle));
      q = int'(radius * $sin(angle));
      if (i > 32767) i = 32767;
      if (i < -32768) i = -32768;
      if (q > 32767) q = 32767;
      if (q < -32768) q = -32768;
    endfunction

    // A sample above the threshold whose magnitude squared has its leading
    // one at the given bit. Only (-32768, -32768) reaches bit 31.
    function bit sized_sample(int position, longint unsigned threshold, output int i, output int q);
      real             radius;
      real             angle;
      longint unsigned m;
      if (position == 31) begin
        i = -32768;
        q = -32768;
        return 1;
      end
      repeat (200) begin
        radius = $sqrt((2.0 ** position) * (1.0 + real'($urandom_range(999)) / 1000.0));
        angle  = real'($urandom_range(36000)) * 3.14159265358979 / 18000.0;
        i = int'(radius * $cos(angle));
        q = int'(radius * $sin(angle));
        if (i > 32767 || i < -32768 || q > 32767 || q < -32768) continue;
        m = magnitude(i, q);
        if (m > threshold && (gain_index(m) >> 3) == position) return 1;
      end
      return 0;
    endfunction

    function logic [63:0] pack(int i0, int q0, int i1, int q1);
      return {16'(q1), 16'(i1), 16'(q0), 16'(i0)};
    endfunction

    // =========================================================================
    // Pair for the edge that samples it
    // =========================================================================
    // Values driven now, sampled at the next edge
    function void clock();
      longint target;
      int i0;
      int q0;
      int i1;
      int q1;
      bit valid;
      edge_index++;
      target = edge_index + 1;
      i0 = noise();
      q0 = noise();
      i1 = noise();
      q1 = noise();
      valid = ($urandom_range(99) < valid_percent);

      case (mode)
        MODE_IDLE: valid = 0;
        MODE_ZERO: begin
          valid = 1;
          i0 = 0;
          q0 = 0;
          i1 = 0;
          q1 = 0;
        end
        MODE_NOISE: ;
        MODE_PEAKY: begin
          if ($urandom_range(999) < peak_rate) big_sample(i0, q0);
          if ($urandom_range(999) < peak_rate) big_sample(i1, q1);
        end
        MODE_DENSE_LANE1: begin
          valid = 1;
          if (dense_gap_period == 0 || (target % dense_gap_period) != 0) big_sample(i1, q1);
        end
        MODE_DENSE_LANE0: begin
          valid = 1;
          if (dense_gap_period == 0 || (target % dense_gap_period) != 0) big_sample(i0, q0);
        end
        MODE_STREAM: begin
          logic [63:0] word;
          valid = 1;
          if (stream_position == 0) stream_first_edge = target;
          word = stream_saturating ? saturating_in[stream_position] : stream_in[stream_position];
          {q1, i1, q0, i0} = {32'($signed(word[63:48])), 32'($signed(word[47:32])),
                              32'($signed(word[31:16])), 32'($signed(word[15:0]))};
          stream_position++;
          if (stream_position >= (stream_saturating ? SATURATING_PAIRS : 4000)) mode = mode_after_stream;
        end
        MODE_DENSE_FIXED: begin
          valid = 1;
          i0 = 0;
          q0 = 0;
          i1 = dense_i;
          q1 = dense_q;
        end
        default: ;
      endcase

      if (scheduled.exists(target)) begin
        valid = 1;
        if (scheduled[target].lane == 0) begin
          i0 = scheduled[target].i;
          q0 = scheduled[target].q;
        end else begin
          i1 = scheduled[target].i;
          q1 = scheduled[target].q;
        end
        scheduled.delete(target);
      end

      if (valid) begin
        in_valid = 1'b1;
        in_data  = pack(i0, q0, i1, q1);
      end else begin
        in_valid = 1'b0;
        in_data  = garbage_when_invalid ? {$urandom(), $urandom()} : 64'd0;
      end

      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left--;
      end else begin
        rst_n = 1'b1;
      end

      if (sync_cycles > 0) begin
        frame_sync = 1'b1;
        sync_cycles--;
      end else begin
        frame_sync = 1'b0;
      end
    endfunction

    // =========================================================================
    // Calls from the tests
    // =========================================================================
    // Edge that samples the pair driven at the next clock edge
    function longint next_edge();
      return edge_index + 2;
    endfunction

    function void schedule_peak(longint edge_of_pair, int lane);
      peak_t peak;
      peak.lane = lane;
      big_sample(peak.i, peak.q);
      scheduled[edge_of_pair] = peak;
    endfunction

    function void schedule_sample(longint edge_of_pair, int lane, int i, int q);
      peak_t peak;
      peak.lane = lane;
      peak.i    = i;
      peak.q    = q;
      scheduled[edge_of_pair] = peak;
    endfunction

    function void start_stream();
      stream_position = 0;
      mode = MODE_STREAM;
    endfunction

    // rst_n is sampled low at exactly this many edges
    function void core_reset(int cycles);
      reset_left = cycles;
    endfunction

    function bit in_reset();
      return reset_left > 0;
    endfunction

    function void pulse_sync(int cycles);
      sync_cycles = cycles;
    endfunction

  endclass

endpackage
