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
  localparam logic [15:0] ADDR_PARITY_CONTROL  = 16'h000A;
  localparam logic [15:0] ADDR_PARITY_ERROR    = 16'h000B;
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
    MODE_STREAM,
    MODE_DENSE_FIXED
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
  // bit 4: table parity present (release 5.0)
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'd80, 4'h1, 4'(RELEASE_GENERATORS)};
  localparam int PLAN_SPACING = 3000;

  // ===========================================================================
  // Error reporting
  // ===========================================================================
  event        clk_tick;
  event        ring_tick;
  int unsigned error_count = 0;
  longint      clk_cycle   = 0;
  longint      ring_cycle  = 0;
  realtime     clk_edge_time = 0.0;
  // clk edge of each edge time in ps, kept while the macro read log runs
  bit          edge_map_on = 0;
  longint      edge_map [longint];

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
  // Kernels are numbered by case: 0 a_hann, 1 a_hamming, 2 b_hann, 3 b_hamming,
  // 4 a_hann_overdrive (a_hann with OUT_SHIFT 3, its centre taps clipped)
  localparam int NUM_CASES = 5;
  localparam int KERNEL_NONE = -1;
  localparam int KERNEL_UNKNOWN = -2;
  localparam int KERNEL_OVERDRIVE = 4;

  string case_name [NUM_CASES] = '{"a_hann", "a_hamming", "b_hann", "b_hamming", "a_hann_overdrive"};
  int    case_spectrum [NUM_CASES] = '{0, 0, 1, 1, 0};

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
  // Saturating stream on the a_hann kernel: one case for each component and
  // target, as pair, component and target
  localparam int SATURATING_PAIRS = 6600;
  localparam int SATURATING_CASES = 16;
  logic [63:0] saturating_in [SATURATING_PAIRS];
  logic [63:0] saturating_out [SATURATING_PAIRS];
  logic [7:0]  saturating_mask [SATURATING_PAIRS];
  logic [31:0] saturating_counts [2];
  logic [31:0] saturating_plan [3 * SATURATING_CASES];

  // Case files sit in the tree that holds this bench, so a patched copy of
  // the tree reads its own cases from wherever it is run.
  function automatic string case_folder();
    string here;
    int    slashes;
    int    cut;
    here = `__FILE__;
    slashes = 0;
    cut = 0;
    for (int i = here.len() - 1; i >= 0 && cut == 0; i--) begin
      if (here[i] == "/") slashes++;
      if (slashes == 2) cut = i + 1;
    end
    return {here.substr(0, cut - 1), "tests/cases/"};
  endfunction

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
    string folder;
    folder = case_folder();
    for (int c = 0; c < NUM_CASES; c++) begin
      base = {folder, case_name[c]};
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
    path = {folder, "a_hann.spectrum.hex"};
    if (file_exists(path)) $readmemh(path, spectrum_a);
    else fail({"missing case file ", path});
    path = {folder, "b_hann.spectrum.hex"};
    if (file_exists(path)) $readmemh(path, spectrum_b);
    else fail({"missing case file ", path});
    path = {folder, "twiddles.hex"};
    if (file_exists(path)) $readmemh(path, twiddles);
    else fail({"missing case file ", path});
    for (int c = 0; c + 1 < KERNEL_OVERDRIVE; c += 2) begin
      logic [31:0] other [1024];
      path = {folder, case_name[c + 1], ".spectrum.hex"};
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
      path = {folder, name, ".stream_in.hex"};
      if (file_exists(path)) $readmemh(path, input_words);
      else fail({"missing case file ", path});
      if (r == 0) stream_in = input_words;
      else if (input_words != stream_in) fail("the two reference streams have different inputs");
      path = {folder, name, ".stream_out.hex"};
      if (file_exists(path)) $readmemh(path, output_words);
      else fail({"missing case file ", path});
      stream_out[r] = output_words;
      path = {folder, name, ".stream_counts.hex"};
      if (file_exists(path)) $readmemh(path, counts);
      else fail({"missing case file ", path});
      stream_counts[r] = counts;
    end
    path = {folder, "a_hann_saturating.stream_in.hex"};
    if (file_exists(path)) $readmemh(path, saturating_in);
    else fail({"missing case file ", path});
    path = {folder, "a_hann_saturating.stream_out.hex"};
    if (file_exists(path)) $readmemh(path, saturating_out);
    else fail({"missing case file ", path});
    path = {folder, "a_hann_saturating.stream_saturated.hex"};
    if (file_exists(path)) $readmemh(path, saturating_mask);
    else fail({"missing case file ", path});
    path = {folder, "a_hann_saturating.stream_counts.hex"};
    if (file_exists(path)) $readmemh(path, saturating_counts);
    else fail({"missing case file ", path});
    path = {folder, "a_hann_saturating.stream_plan.hex"};
    if (file_exists(path)) $readmemh(path, saturating_plan);
    else fail({"missing case file ", path});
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

  // Missed peaks (dropped and blocked) counted before the peak-missed flag's
  // last clearing edge are known only within bounds, because the ports place
  // a clearing write only between its send and its answer.
  localparam longint MISSED_UNBOUNDED = 64'h0000_7FFF_FFFF_FFFF;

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
    longint clear_count_low;
    longint clear_count_high;
    longint missed_snapshot [int];
    longint saturated;
    longint saturated_clear_low;
    longint saturated_clear_high;
    longint saturated_snapshot [int];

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
      clear_count_low  = 0;
      clear_count_high = 0;
      saturated            = 0;
      saturated_clear_low  = 0;
      saturated_clear_high = 0;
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
      other.clear_count_low  = clear_count_low;
      other.clear_count_high = clear_count_high;
      foreach (missed_snapshot[id]) other.missed_snapshot[id] = missed_snapshot[id];
      other.saturated            = saturated;
      other.saturated_clear_low  = saturated_clear_low;
      other.saturated_clear_high = saturated_clear_high;
      foreach (saturated_snapshot[id]) other.saturated_snapshot[id] = saturated_snapshot[id];
      return other;
    endfunction

    function longint missed();
      return count[CNT_DROPPED] + count[CNT_BLOCKED];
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
      value = mix(value, saturated);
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
      if (saturated != other.saturated) return 0;
      if (pulses.size() != other.pulses.size()) return 0;
      foreach (pulses[p]) begin
        if (pulses[p] != other.pulses[p]) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
