// ============================================================================
// cfr_peak_detect.sv : input register, peak detection and complex error
// ============================================================================
module cfr_peak_detect (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        frame_sync,
  output logic        frame_sync_s2,

  input  logic [31:0] threshold,

  input  logic        gain_req,
  input  logic        gain_write,
  input  logic [7:0]  gain_addr,
  input  logic [31:0] gain_wdata,
  input  logic [1:0]  gain_write_parity,
  output logic        gain_done,
  output logic [31:0] gain_rdata,

  output logic        peak_found,
  output logic        peak_lane,
  output logic        gain_forced,

  output logic        input_valid,
  output logic [63:0] input_pair,

  output logic [31:0] peak_error,

  input  logic        parity_enable,
  input  logic [1:0]  parity_invert,
  output logic [1:0]  gain_check_fail,
  output logic [7:0]  gain_check_address
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ==========================================================================
  // Stage 0: input register
  // ==========================================================================

  // Pairs arriving while the unit is in reset are taken as zeros, the same
  // as pairs with in_valid low.
  logic accept;
  logic frame_s0;
  logic frame_s1;

  assign accept = in_valid & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      input_valid   <= 1'b0;
      frame_s0      <= 1'b0;
      frame_s1      <= 1'b0;
      frame_sync_s2 <= 1'b0;
    end else begin
      input_valid   <= in_valid;
      frame_s0      <= frame_sync;
      frame_s1      <= frame_s0;
      frame_sync_s2 <= frame_s1;
    end
  end

  always_ff @(posedge clk) begin
    input_pair <= accept ? in_data : '0;
  end

  // ==========================================================================
  // Stage 1: square partial products
  // ==========================================================================

  // Component c of lane l sits at bits 32l+16c+15 to 32l+16c. Each square
  // is split as x * x[15:8] and x * x[7:0], and the two components' halves
  // are added at once. The high half is never negative.
  logic signed [15:0] component      [2][2];
  logic signed [7:0]  component_high [2][2];
  logic signed [8:0]  component_low  [2][2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        component[l][c]      = input_pair[32*l+16*c +: 16];
        component_high[l][c] = input_pair[32*l+16*c+8 +: 8];
        component_low[l][c]  = {1'b0, input_pair[32*l+16*c +: 8]};
      end
    end
  end

  logic signed [24:0] square_high_sum [2];
  logic signed [24:0] square_low_sum  [2];
  logic        [23:0] square_high     [2];
  logic signed [24:0] square_low      [2];
  logic        [63:0] pair_s1;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      square_high_sum[l] = 25'(component[l][0] * component_high[l][0])
                         + 25'(component[l][1] * component_high[l][1]);
      square_low_sum[l]  = 25'(component[l][0] * component_low[l][0])
                         + 25'(component[l][1] * component_low[l][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      square_high[l] <= square_high_sum[l][23:0];
      square_low[l]  <= square_low_sum[l];
    end
    pair_s1 <= input_pair;
  end

  // ==========================================================================
  // Stage 2: magnitude squared
  // ==========================================================================

  logic signed [33:0] magnitude_sum [2];
  logic        [31:0] magnitude_s2  [2];
  logic        [63:0] pair_s2;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      magnitude_sum[l] = (34'(square_high[l]) << 8) + 34'(square_low[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      magnitude_s2[l] <= magnitude_sum[l][31:0];
    end
    pair_s2 <= pair_s1;
  end

  // ==========================================================================
  // Stage 3: comparisons and gain index
  // ==========================================================================

  // Gain index 8p + f from the leading one p and the three bits below it
  logic [31:0] leading_one [2];
  logic [34:0] extended    [2];
  logic [4:0]  position    [2];
  logic [2:0]  fraction    [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      extended[l] = {magnitude_s2[l], 3'b000};
      position[l] = '0;
      fraction[l] = '0;
      for (int b = 0; b < 32; b++) begin
        leading_one[l][b] = magnitude_s2[l][b] & ~(|(magnitude_s2[l] >> (b + 1)));
        position[l]       = position[l] | ({5{leading_one[l][b]}} & 5'(b));
        fraction[l]       = fraction[l] | ({3{leading_one[l][b]}} & extended[l][b +: 3]);
      end
    end
  end

  // Lane 0 of the pair in stage 2 against lane 1 of the pair in stage 3.
  // Registered, it is the before test of lane 0; unregistered, it is the
  // after test of lane 1 of the older pair.
  logic [31:0] magnitude_1_s3;
  logic        across_greater;

  assign across_greater = magnitude_s2[0] > magnitude_1_s3;

  logic [1:0]  above_threshold;
  logic        lane1_greater;
  logic        lane0_greater_before;
  logic [7:0]  gain_index [2];
  logic [63:0] pair_s3;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      above_threshold[l] <= magnitude_s2[l] > threshold;
      gain_index[l]      <= {position[l], fraction[l]};
    end
    lane1_greater        <= magnitude_s2[1] > magnitude_s2[0];
    lane0_greater_before <= across_greater;
    magnitude_1_s3       <= magnitude_s2[1];
    pair_s3              <= pair_s2;
  end

  // ==========================================================================
  // Stage 4: qualification and lookup
  // ==========================================================================

  logic peak_0;
  logic peak_1;

  assign peak_0     = above_threshold[0] & lane0_greater_before & ~lane1_greater;
  assign peak_1     = above_threshold[1] & lane1_greater & ~across_greater;
  assign peak_found = peak_0 | peak_1;
  assign peak_lane  = ~peak_0;

  // Ring access arbitration
  logic       access_s4;
  logic       access_s5;
  logic       access_busy;
  logic       access_pending;
  logic       access_commit;
  logic [6:0] wait_count;
  logic       force_lookup;

  assign access_busy    = access_s4 | access_s5 | gain_done;
  assign access_pending = gain_req & ~access_busy;
  assign access_commit  = access_pending & (~peak_found | force_lookup);
  assign gain_forced    = force_lookup & gain_req;

  // The access is announced one cycle ahead of the lookup it takes, after
  // 128 pairs in a row have held a qualified peak.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      wait_count   <= '0;
      force_lookup <= 1'b0;
    end else if (~access_pending | access_commit) begin
      wait_count   <= '0;
      force_lookup <= 1'b0;
    end else begin
      wait_count   <= wait_count + 7'd1;
      force_lookup <= wait_count == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      access_s4 <= 1'b0;
      access_s5 <= 1'b0;
      gain_done <= 1'b0;
    end else begin
      access_s4 <= access_commit;
      access_s5 <= access_s4;
      gain_done <= access_s5;
    end
  end

  // Gain table inputs
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_wdata;
  logic [1:0]  table_write_parity;
  logic [33:0] table_rword;
  logic [31:0] table_rdata;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_enable <= 1'b0;
      table_write  <= 1'b0;
    end else begin
      table_enable <= peak_found | access_commit;
      table_write  <= access_commit & gain_write;
    end
  end

  always_ff @(posedge clk) begin
    table_address      <= access_commit ? gain_addr : gain_index[peak_lane];
    table_wdata        <= gain_wdata;
    table_write_parity <= gain_write_parity;
  end

  // Peak sample
  logic [31:0] sample_s4;
  logic [31:0] sample_s5;
  logic [31:0] sample_s6;

  always_ff @(posedge clk) begin
    sample_s4 <= peak_lane ? pair_s3[63:32] : pair_s3[31:0];
    sample_s5 <= sample_s4;
    sample_s6 <= sample_s5;
  end

  // ==========================================================================
  // Stages 5 and 6: gain table
  // ==========================================================================

  // Two parity bits above the gain, inverted on request from the ring
  logic [33:0] table_wword;

  assign table_wword = {table_write_parity ^ parity_invert, table_wdata};

  cfr_sram_256x34 u_gain_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_enable),
    .we      (table_write),
    .addr    (table_address),
    .wdata   (table_wword),
    .rdata   (table_rword)
  );

  assign table_rdata = table_rword[31:0];

  // Only a lookup or a ring read is checked, never a held word or a write
  logic table_read;

  assign table_read = table_enable & ~table_write;

  cfr_parity_check u_gain_check (
    .clk          (clk),
    .rst          (rst_q),
    .enable       (parity_enable),
    .read         (table_read),
    .read_address (table_address),
    .word         (table_rword),
    .fail         (gain_check_fail),
    .fail_address (gain_check_address)
  );

  logic [31:0] gain_s6;

  always_ff @(posedge clk) begin
    gain_s6 <= table_rdata;
  end

  assign gain_rdata = gain_s6;

  // ==========================================================================
  // Stage 7: error partial products
  // ==========================================================================

  logic signed [8:0]  gain_high;
  logic signed [8:0]  gain_low;
  logic signed [15:0] peak_component [2];
  logic signed [23:0] error_high     [2];
  logic signed [23:0] error_low      [2];

  assign gain_high = {1'b0, gain_s6[15:8]};
  assign gain_low  = {1'b0, gain_s6[7:0]};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      peak_component[c] = sample_s6[16*c +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      error_high[c] <= peak_component[c] * gain_high;
      error_low[c]  <= peak_component[c] * gain_low;
    end
  end

  // ==========================================================================
  // Stage 8: complex error, rounded
  // ==========================================================================

  logic signed [32:0] error_sum [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      error_sum[c] = (33'(error_high[c]) <<< 8) + 33'(error_low[c]) + 33'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      peak_error[16*c +: 16] <= error_sum[c][31:16];
    end
  end

endmodule
