// =============================================================================
// cfr_tb_pkg.sv : testbench constants, case data and sample-path arithmetic
// =============================================================================
`timescale 1ns/1ps

package cfr_tb_pkg;

  // ===========================================================================
  // Ring protocol and address map
  // ===========================================================================
  localparam logic [3:0] OP_WRITE  = 4'h1;
  localparam logic [3:0] OP_READ   = 4'h2;
  localparam logic [3:0] OP_ACK    = 4'h8;
  localparam logic [3:0] OP_RDATA  = 4'h9;
  localparam logic [3:0] OP_NACK   = 4'hA;

  localparam logic [15:0] ADDR_PLAN_CHANGE     = 16'h0000;
  localparam logic [15:0] ADDR_THRESHOLD       = 16'h0001;
  localparam logic [15:0] ADDR_WINDOW          = 16'h0002;
  localparam logic [15:0] ADDR_OUT_SHIFT       = 16'h0003;
  localparam logic [15:0] ADDR_STATUS          = 16'h0004;
  localparam logic [15:0] ADDR_PEAKS_CANCELLED = 16'h0005;
  localparam logic [15:0] ADDR_PEAKS_DROPPED   = 16'h0006;
  localparam logic [15:0] ADDR_PEAKS_BLOCKED   = 16'h0007;
  localparam logic [15:0] ADDR_REGEN_CYCLES    = 16'h0008;
  localparam logic [15:0] ADDR_CONFIG          = 16'h0009;
  localparam logic [15:0] ADDR_SPECTRUM        = 16'h1000;
  localparam logic [15:0] ADDR_TWIDDLE         = 16'h1400;
  localparam logic [15:0] ADDR_GAIN            = 16'h1800;

  // Expected answer of a command
  localparam int EXPECT_ACCEPT = 0;
  localparam int EXPECT_REFUSE = 1;
  localparam int EXPECT_EITHER = 2;

  // Stimulus modes
  typedef enum int {
    MODE_IDLE,
    MODE_ZERO,
    MODE_NOISE,
    MODE_PEAKY,
    MODE_DENSE_LANE1,
    MODE_DENSE_LANE0,
    MODE_STREAM
  } stim_mode_t;

  // Counter indices
  localparam int CNT_CANCELLED = 0;
  localparam int CNT_DROPPED   = 1;
  localparam int CNT_BLOCKED   = 2;

  // ===========================================================================
  // Fixed figures of the specification
  // ===========================================================================
  localparam int LATENCY        = 80;
  localparam int SPAN           = 128;
  localparam int GAIN_WAIT      = 128;
  localparam int REGEN_LIMIT    = 6000;
  localparam int CORE_RESET_MIN = 64;
  localparam int RING_RESET_MIN = 8;
  localparam int MAX_GENERATORS = 3;
  localparam int RELEASE_GENERATORS = 3;
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'd80, 4'h0, 4'(RELEASE_GENERATORS)};
  localparam int PLAN_SPACING = 3000;

  // ===========================================================================
  // Error reporting
  // ===========================================================================
  event        clk_tick;
  event        ring_tick;
  int unsigned error_count = 0;
  longint      clk_cycle   = 0;
  longint      ring_cycle  = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0t ps, clk cycle %0d: %s", $time, clk_cycle, message);
    if (error_count >= 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ===========================================================================
  // Case data
  // ===========================================================================
  // Kernels are numbered by case: 0 a_hann, 1 a_hamming, 2 b_hann, 3 b_hamming
  localparam int NUM_CASES = 4;
  localparam int KERNEL_NONE = -1;
  localparam int KERNEL_UNKNOWN = -2;

  string case_name [NUM_CASES] = '{"a_hann", "a_hamming", "b_hann", "b_hamming"};

  int          kernel_i [NUM_CASES][257];
  int          kernel_q [NUM_CASES][257];
  logic [31:0] case_threshold [NUM_CASES];
  logic [31:0] case_window [NUM_CASES];
  logic [31:0] case_shift [NUM_CASES];
  logic [31:0] case_gain [NUM_CASES][256];
  logic [31:0] spectrum_a [1024];
  logic [31:0] spectrum_b [1024];
  logic [31:0] twiddles [256];
  // Reference streams: 0 a_hann, 1 b_hamming, on the same input
  logic [63:0] stream_in [4000];
  logic [63:0] stream_out [2][4000];
  logic [31:0] stream_counts [2][2];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic void load_cases();
    logic [63:0] words [128];
    logic [31:0] settings [3];
    logic [31:0] table_words [256];
    string base;
    string path;
    for (int c = 0; c < NUM_CASES; c++) begin
      base = {"tests/cases/", case_name[c]};
      path = {base, ".kernel.hex"};
      if (!file_exists(path)) begin
        fail({"missing case file ", path});
        continue;
      end
      $readmemh(path, words);
      for (int k = 0; k < 128; k++) begin
        kernel_i[c][2*k]   = int'($signed(words[k][15:0]));
        kernel_q[c][2*k]   = int'($signed(words[k][31:16]));
        kernel_i[c][2*k+1] = int'($signed(words[k][47:32]));
        kernel_q[c][2*k+1] = int'($signed(words[k][63:48]));
      end
      kernel_i[c][256] = 0;
      kernel_q[c][256] = 0;
      path = {base, ".settings.hex"};
      if (!file_exists(path)) begin
        fail({"missing case file ", path});
        continue;
      end
      $readmemh(path, settings);
      case_threshold[c] = settings[0];
      case_window[c]    = settings[1];
      case_shift[c]     = settings[2];
      path = {base, ".gain.hex"};
      if (!file_exists(path)) begin
        fail({"missing case file ", path});
        continue;
      end
      $readmemh(path, table_words);
      case_gain[c] = table_words;
    end
    path = "tests/cases/a_hann.spectrum.hex";
    if (file_exists(path)) $readmemh(path, spectrum_a);
    else fail({"missing case file ", path});
    path = "tests/cases/b_hann.spectrum.hex";
    if (file_exists(path)) $readmemh(path, spectrum_b);
    else fail({"missing case file ", path});
    path = "tests/cases/twiddles.hex";
    if (file_exists(path)) $readmemh(path, twiddles);
    else fail({"missing case file ", path});
    for (int c = 0; c < NUM_CASES; c += 2) begin
      logic [31:0] other [1024];
      path = {"tests/cases/", case_name[c + 1], ".spectrum.hex"};
      if (file_exists(path)) begin
        $readmemh(path, other);
        if ((c == 0 && other != spectrum_a) || (c == 2 && other != spectrum_b)) begin
          fail({"spectrum of ", case_name[c + 1], " differs from ", case_name[c]});
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      logic [63:0] input_words [4000];
      logic [63:0] output_words [4000];
      logic [31:0] counts [2];
      string name;
      name = (r == 0) ? "a_hann" : "b_hamming";
      path = {"tests/cases/", name, ".stream_in.hex"};
      if (file_exists(path)) $readmemh(path, input_words);
      else fail({"missing case file ", path});
      if (r == 0) stream_in = input_words;
      else if (input_words != stream_in) fail("the two reference streams have different inputs");
      path = {"tests/cases/", name, ".stream_out.hex"};
      if (file_exists(path)) $readmemh(path, output_words);
      else fail({"missing case file ", path});
      stream_out[r] = output_words;
      path = {"tests/cases/", name, ".stream_counts.hex"};
      if (file_exists(path)) $readmemh(path, counts);
      else fail({"missing case file ", path});
      stream_counts[r] = counts;
    end
  endfunction

  // ===========================================================================
  // Sample-path arithmetic
  // ===========================================================================
  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic longint unsigned magnitude(int i, int q);
    return longint'(i) * longint'(i) + longint'(q) * longint'(q);
  endfunction

  function automatic int gain_index(longint unsigned m);
    int lead;
    int fraction;
    if (m == 0) return 0;
    lead = 31;
    while (m[lead] == 1'b0) lead--;
    fraction = 0;
    for (int b = 1; b <= 3; b++) begin
      fraction = fraction << 1;
      if (lead - b >= 0) fraction = fraction | int'(m[lead-b]);
    end
    return 8 * lead + fraction;
  endfunction

  function automatic int peak_error(logic [31:0] entry, int component);
    longint gain;
    gain = longint'(entry[15:0]);
    return int'((gain * longint'(component) + 32768) >>> 16);
  endfunction

  // Rounded complex product of an error and a tap, one component
  function automatic int product_i(int ei, int eq, int hi, int hq);
    longint q;
    q = longint'(ei) * longint'(hi) - longint'(eq) * longint'(hq);
    return int'((q + 16384) >>> 15);
  endfunction

  function automatic int product_q(int ei, int eq, int hi, int hq);
    longint q;
    q = longint'(ei) * longint'(hq) + longint'(eq) * longint'(hi);
    return int'((q + 16384) >>> 15);
  endfunction

  // ===========================================================================
  // Pulse and hypothesis of the sample-path state
  // ===========================================================================
  typedef struct {
    longint pair;
    bit     lane;
    int     ei;
    int     eq;
    int     kernel;
  } pulse_t;

  // One consistent account of the state the specification leaves open
  // (whether a gain access has taken its lookup yet, whether a frame_sync
  // near the end of a regeneration swapped).
  class cfr_hypothesis;
    int     kernel;
    bit     kernel_valid;
    bit     ready;
    int     ready_kernel;
    bit     ready_maybe;
    bit     pending;
    int     swaps;
    longint free_at [MAX_GENERATORS];
    pulse_t pulses [$];
    longint count [3];
    int     done_upto;
    bit     arrived;
    int     waited;
    longint snapshot [int];

    function new();
      kernel       = KERNEL_NONE;
      kernel_valid = 0;
      ready        = 0;
      ready_kernel = KERNEL_NONE;
      ready_maybe  = 0;
      pending      = 0;
      swaps        = 0;
      for (int g = 0; g < MAX_GENERATORS; g++) free_at[g] = -1000000;
      for (int c = 0; c < 3; c++) count[c] = 0;
      done_upto    = 0;
      arrived      = 0;
      waited       = 0;
    endfunction

    function cfr_hypothesis copy();
      cfr_hypothesis other;
      other = new();
      other.kernel       = kernel;
      other.kernel_valid = kernel_valid;
      other.ready        = ready;
      other.ready_kernel = ready_kernel;
      other.ready_maybe  = ready_maybe;
      other.pending      = pending;
      other.swaps        = swaps;
      other.free_at      = free_at;
      other.pulses       = pulses;
      other.count        = count;
      other.done_upto    = done_upto;
      other.arrived      = arrived;
      other.waited       = waited;
      foreach (snapshot[id]) other.snapshot[id] = snapshot[id];
      return other;
    endfunction

    function void swap_in(int new_kernel);
      kernel       = new_kernel;
      kernel_valid = 1;
      ready        = 0;
      ready_maybe  = 0;
      swaps        = swaps + 1;
    endfunction

    // Everything that decides future outputs and answers
    function longint unsigned signature();
      longint unsigned value;
      value = 64'hCBF2_9CE4_8422_2325;
      value = mix(value, kernel);
      value = mix(value, {kernel_valid, ready, ready_maybe, pending, arrived});
      value = mix(value, ready_kernel);
      value = mix(value, swaps);
      value = mix(value, done_upto);
      value = mix(value, waited);
      for (int c = 0; c < 3; c++) value = mix(value, count[c]);
      for (int g = 0; g < MAX_GENERATORS; g++) value = mix(value, free_at[g]);
      foreach (pulses[p]) begin
        value = mix(value, pulses[p].pair * 2 + pulses[p].lane);
        value = mix(value, (longint'(pulses[p].ei) << 32) ^ longint'(pulses[p].eq));
        value = mix(value, pulses[p].kernel);
      end
      return value;
    endfunction

    function longint unsigned pulse_signature();
      longint unsigned value;
      value = 64'hCBF2_9CE4_8422_2325;
      foreach (pulses[p]) begin
        value = mix(value, pulses[p].pair * 2 + pulses[p].lane);
        value = mix(value, (longint'(pulses[p].ei) << 32) ^ longint'(pulses[p].eq));
        value = mix(value, pulses[p].kernel);
      end
      return value;
    endfunction

    static function longint unsigned mix(longint unsigned value, longint field);
      return (value ^ longint'(field)) * 64'h0000_0100_0000_01B3;
    endfunction

    function bit same(cfr_hypothesis other);
      if (kernel != other.kernel || kernel_valid != other.kernel_valid || ready != other.ready) return 0;
      if (ready_kernel != other.ready_kernel || ready_maybe != other.ready_maybe) return 0;
      if (pending != other.pending || swaps != other.swaps || done_upto != other.done_upto) return 0;
      if (arrived != other.arrived || waited != other.waited) return 0;
      if (count != other.count || free_at != other.free_at) return 0;
      if (pulses.size() != other.pulses.size()) return 0;
      foreach (pulses[p]) begin
        if (pulses[p] != other.pulses[p]) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
