// ============================================================================
// cfr_pulse_gen.sv : cancellation pulse generator
// ============================================================================
module cfr_pulse_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        grant,
  input  logic        grant_lane,
  input  logic        grant_sel,
  input  logic [31:0] peak_error,

  input  logic        active_sel,
  input  logic        shadow_we,
  input  logic [6:0]  shadow_addr,
  input  logic [63:0] shadow_wdata,

  output logic [71:0] contribution,
  output logic        contribution_valid
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ==========================================================================
  // Stage 5: pulse start
  // ==========================================================================

  logic start;
  logic start_lane;
  logic start_sel;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      start <= 1'b0;
    end else begin
      start <= grant;
    end
  end

  always_ff @(posedge clk) begin
    start_lane <= grant_lane;
    start_sel  <= grant_sel;
  end

  // ==========================================================================
  // Stage 6: word address
  // ==========================================================================

  // A lane-1 pulse ends with one more pair after its last word, the tail,
  // which applies tap 255 from the held word in lane 0. A new pulse may
  // start on the same pair.
  logic       reading;
  logic [6:0] word_count;
  logic       pulse_lane;
  logic       pulse_sel;
  logic       tail;
  logic       last_word;

  logic       next_reading;
  logic [6:0] next_count;
  logic       next_lane;
  logic       next_sel;

  assign last_word = word_count == 7'd127;

  always_comb begin
    next_reading = reading & ~last_word;
    next_count   = reading ? word_count + 7'd1 : word_count;
    next_lane    = pulse_lane;
    next_sel     = pulse_sel;
    if (start) begin
      next_reading = 1'b1;
      next_count   = '0;
      next_lane    = start_lane;
      next_sel     = start_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reading    <= 1'b0;
      word_count <= '0;
      tail       <= 1'b0;
    end else begin
      reading    <= next_reading;
      word_count <= next_count;
      tail       <= reading & pulse_lane & last_word;
    end
  end

  always_ff @(posedge clk) begin
    pulse_lane <= next_lane;
    pulse_sel  <= next_sel;
  end

  // ==========================================================================
  // Kernel macros
  // ==========================================================================

  // The engine writes macro ~active_sel. Both macros and their input
  // registers stay on the ungated clock so that shadow writes reach an
  // idle generator.
  logic [1:0]  read_kernel;
  logic [1:0]  write_kernel;
  logic [1:0]  kernel_enable;
  logic [1:0]  kernel_write;
  logic [6:0]  kernel_address [2];
  logic [63:0] kernel_wdata;
  logic [63:0] kernel_rdata   [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      read_kernel[j]  = next_reading & (next_sel == 1'(j));
      write_kernel[j] = shadow_we & (active_sel != 1'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      kernel_enable <= '0;
      kernel_write  <= '0;
    end else begin
      kernel_enable <= read_kernel | write_kernel;
      kernel_write  <= write_kernel;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      kernel_address[j] <= write_kernel[j] ? shadow_addr : next_count;
    end
    kernel_wdata <= shadow_wdata;
  end

  cfr_sram_128x64 u_kernel_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (kernel_enable[0]),
    .we      (kernel_write[0]),
    .addr    (kernel_address[0]),
    .wdata   (kernel_wdata),
    .rdata   (kernel_rdata[0])
  );

  cfr_sram_128x64 u_kernel_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (kernel_enable[1]),
    .we      (kernel_write[1]),
    .addr    (kernel_address[1]),
    .wdata   (kernel_wdata),
    .rdata   (kernel_rdata[1])
  );

  // The engine writes a shadow macro only once no pulse reads it. The check
  // arms at the fifth edge in a row with rst_q high. The four reset flops up
  // to rst_q hold a start value for at most four edges, so only an applied
  // rst_n gets there, and the reset has then reached every flop.
`ifndef SYNTHESIS
  int unsigned reset_edges   = 0;
  bit          reset_applied = 1'b0;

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

  shadow_write_apart : assert property (
    @(posedge clk) disable iff (!reset_applied || rst_q !== 1'b0) (read_kernel & write_kernel) == 2'b00
  );
`endif

  // ==========================================================================
  // Slot controls
  // ==========================================================================

  // Lane 0 takes tap 2k from the word (lane-0 pulse) or tap 2k-1 from the
  // held word (lane-1 pulse and tail). Lane 1 takes tap 2k+1 or tap 2k.
  // Tap 0 of either pulse and tap 256 are never applied.
  logic first_word;
  logic second_word;
  logic slot_valid;
  logic slot_lane0_used;
  logic slot_lane0_held;
  logic slot_lane1_used;
  logic slot_lane1_high;
  logic slot_load_error_1;
  logic slot_load_error_0;

  assign first_word        = word_count == 7'd0;
  assign second_word       = word_count == 7'd1;
  assign slot_valid        = reading | tail;
  assign slot_lane0_used   = (reading & ~first_word) | tail;
  assign slot_lane0_held   = pulse_lane | tail;
  assign slot_lane1_used   = reading & (~pulse_lane | ~first_word);
  assign slot_lane1_high   = ~pulse_lane;
  assign slot_load_error_1 = reading & first_word;
  assign slot_load_error_0 = reading & second_word;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic gate_enable;
  logic read_valid;
  logic word_valid;
  logic tap_valid;
  logic product_valid;
  logic result_valid;
  logic [2:0] transport_valid;

  assign gate_enable = rst_q
                     | slot_valid
                     | read_valid
                     | word_valid
                     | tap_valid
                     | product_valid
                     | result_valid
                     | (|transport_valid);

  cfr_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // ==========================================================================
  // Stage 7: macro read
  // ==========================================================================

  logic read_lane0_used;
  logic read_lane0_held;
  logic read_lane1_used;
  logic read_lane1_high;
  logic read_sel;
  logic read_load_error_1;
  logic read_load_error_0;
  logic read_update_held;

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= slot_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_lane0_used   <= slot_lane0_used;
    read_lane0_held   <= slot_lane0_held;
    read_lane1_used   <= slot_lane1_used;
    read_lane1_high   <= slot_lane1_high;
    read_sel          <= pulse_sel;
    read_load_error_1 <= slot_load_error_1;
    read_load_error_0 <= slot_load_error_0;
    read_update_held  <= reading;
  end

  // ==========================================================================
  // Stage 8: kernel word
  // ==========================================================================

  logic [63:0] kernel_word [2];
  logic        word_lane0_used;
  logic        word_lane0_held;
  logic        word_lane1_used;
  logic        word_lane1_high;
  logic        word_sel;
  logic        word_load_error_1;
  logic        word_load_error_0;
  logic        word_update_held;

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    kernel_word[0]    <= kernel_rdata[0];
    kernel_word[1]    <= kernel_rdata[1];
    word_lane0_used   <= read_lane0_used;
    word_lane0_held   <= read_lane0_held;
    word_lane1_used   <= read_lane1_used;
    word_lane1_high   <= read_lane1_high;
    word_sel          <= read_sel;
    word_load_error_1 <= read_load_error_1;
    word_load_error_0 <= read_load_error_0;
    word_update_held  <= read_update_held;
  end

  // ==========================================================================
  // Stage 9: lane alignment and error registers
  // ==========================================================================

  // Lane 1 takes the new error for the first pair of a pulse. Lane 0 keeps
  // the old error one pair longer, for tap 255 of a lane-1 pulse ending on
  // that pair.
  logic [63:0] current_word;
  logic [31:0] held_high;
  logic [31:0] tap      [2];
  logic [31:0] error    [2];
  logic [1:0]  tap_lane_used;

  assign current_word = word_sel ? kernel_word[1] : kernel_word[0];

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= word_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    tap[0]        <= word_lane0_held ? held_high : current_word[31:0];
    tap[1]        <= word_lane1_high ? current_word[63:32] : current_word[31:0];
    tap_lane_used <= {word_lane1_used, word_lane0_used};
    if (word_update_held) begin
      held_high <= current_word[63:32];
    end
    if (word_load_error_1) begin
      error[1] <= peak_error;
    end
    if (word_load_error_0) begin
      error[0] <= error[1];
    end
  end

  // ==========================================================================
  // Stage 10: partial products
  // ==========================================================================

  // Products per lane: 0 e_I*h_I, 1 e_Q*h_Q, 2 e_I*h_Q, 3 e_Q*h_I. Each is
  // split as e * h[15:8] and e * h[7:0], summed in the next stage.
  logic signed [15:0] multiplicand    [2][4];
  logic        [15:0] multiplier      [2][4];
  logic signed [7:0]  multiplier_high [2][4];
  logic signed [8:0]  multiplier_low  [2][4];
  logic signed [23:0] partial_high    [2][4];
  logic signed [23:0] partial_low     [2][4];
  logic [1:0]         product_lane_used;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      multiplicand[l][0] = error[l][15:0];
      multiplicand[l][1] = error[l][31:16];
      multiplicand[l][2] = error[l][15:0];
      multiplicand[l][3] = error[l][31:16];
      multiplier[l][0]   = tap[l][15:0];
      multiplier[l][1]   = tap[l][31:16];
      multiplier[l][2]   = tap[l][31:16];
      multiplier[l][3]   = tap[l][15:0];
      for (int p = 0; p < 4; p++) begin
        multiplier_high[l][p] = multiplier[l][p][15:8];
        multiplier_low[l][p]  = {1'b0, multiplier[l][p][7:0]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 4; p++) begin
        partial_high[l][p] <= multiplicand[l][p] * multiplier_high[l][p];
        partial_low[l][p]  <= multiplicand[l][p] * multiplier_low[l][p];
      end
    end
    product_lane_used <= tap_lane_used;
  end

  // ==========================================================================
  // Stage 11: complex products, rounded to 18 bits
  // ==========================================================================

  logic signed [33:0] full_product [2][4];
  logic signed [33:0] real_sum     [2];
  logic signed [33:0] imag_sum     [2];
  logic        [71:0] result;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 4; p++) begin
        full_product[l][p] = (34'(partial_high[l][p]) <<< 8) + 34'(partial_low[l][p]);
      end
      real_sum[l] = full_product[l][0] - full_product[l][1] + 34'sd16384;
      imag_sum[l] = full_product[l][2] + full_product[l][3] + 34'sd16384;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 2; l++) begin
      result[36*l +: 18]    <= product_lane_used[l] ? real_sum[l][32:15] : '0;
      result[36*l+18 +: 18] <= product_lane_used[l] ? imag_sum[l][32:15] : '0;
    end
  end

  // ==========================================================================
  // Stages 12 to 14: transport towards the output stage
  // ==========================================================================

  logic [71:0] transport [3];

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      transport_valid <= '0;
    end else begin
      transport_valid <= {transport_valid[1:0], result_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    transport[0] <= result;
    transport[1] <= transport[0];
    transport[2] <= transport[1];
  end

  assign contribution       = transport[2];
  assign contribution_valid = transport_valid[2];

endmodule
