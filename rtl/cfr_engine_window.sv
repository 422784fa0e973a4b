// ============================================================================
// cfr_engine_window.sv : window, output shift and shadow kernel write
// ============================================================================
module cfr_engine_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        tap_valid,
  input  logic [1:0]  tap_quadrant,
  input  logic [31:0] twiddle,
  input  logic [31:0] sample,
  input  logic [15:0] window_a0,
  input  logic [15:0] window_a1,
  input  logic [3:0]  out_shift,
  output logic        shadow_we,
  output logic [6:0]  shadow_addr,
  output logic [63:0] shadow_wdata,
  output logic        window_done
);

  // Tap pipeline valid, one bit a stage
  logic [5:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:0], tap_valid};
    end
  end

  // ==========================================================================
  // Cosine from the twiddle quadrant
  // ==========================================================================
  logic signed [16:0] twiddle_cos;
  logic signed [16:0] twiddle_sin;
  logic signed [16:0] cosine;

  assign twiddle_cos = 17'(signed'(twiddle[15:0]));
  assign twiddle_sin = 17'(signed'(twiddle[31:16]));

  always_comb begin
    case (tap_quadrant)
      2'd0:    cosine = twiddle_cos;
      2'd1:    cosine = -twiddle_sin;
      2'd2:    cosine = -twiddle_cos;
      default: cosine = twiddle_sin;
    endcase
  end

  logic signed [16:0] cosine_q;

  always_ff @(posedge clk) begin
    cosine_q <= cosine;
  end

  // ==========================================================================
  // Window coefficient
  // ==========================================================================
  // a1 * cos is formed from the two bytes of a1 over two stages
  logic signed [8:0]  a1_high;
  logic signed [8:0]  a1_low;
  logic signed [25:0] weight_high;
  logic signed [25:0] weight_low;

  assign a1_high     = {1'b0, window_a1[15:8]};
  assign a1_low      = {1'b0, window_a1[7:0]};
  assign weight_high = a1_high * cosine_q;
  assign weight_low  = a1_low * cosine_q;

  logic signed [25:0] weight_high_q;
  logic signed [25:0] weight_low_q;
  logic [31:0]        sample_delay_q;

  always_ff @(posedge clk) begin
    weight_high_q  <= weight_high;
    weight_low_q   <= weight_low;
    sample_delay_q <= sample;
  end

  // w = (a0 * 2^15 - a1 * cos + 2^14) >> 15, in which a0 * 2^15 + 2^14 is
  // a plain concatenation
  logic signed [34:0] weight_offset;
  logic signed [34:0] weight_high_shifted;
  logic signed [34:0] weight_full;

  assign weight_offset       = {4'b0000, window_a0, 15'h4000};
  assign weight_high_shifted = 35'(weight_high_q) <<< 8;
  assign weight_full         = weight_offset - weight_high_shifted - 35'(weight_low_q);

  logic signed [18:0] weight_q;
  logic [31:0]        sample_weight_q;

  always_ff @(posedge clk) begin
    weight_q        <= 19'(weight_full >>> 15);
    sample_weight_q <= sample_delay_q;
  end

  // ==========================================================================
  // Tap products
  // ==========================================================================
  // Each sample part is split into a signed high byte and an unsigned low
  // byte, so a 16 x 19 product becomes two 8 x 19 products over two stages.
  logic signed [7:0]  real_high;
  logic signed [8:0]  real_low;
  logic signed [7:0]  imag_high;
  logic signed [8:0]  imag_low;

  assign real_high = sample_weight_q[15:8];
  assign real_low  = {1'b0, sample_weight_q[7:0]};
  assign imag_high = sample_weight_q[31:24];
  assign imag_low  = {1'b0, sample_weight_q[23:16]};

  logic signed [26:0] real_high_product;
  logic signed [27:0] real_low_product;
  logic signed [26:0] imag_high_product;
  logic signed [27:0] imag_low_product;

  assign real_high_product = real_high * weight_q;
  assign real_low_product  = real_low * weight_q;
  assign imag_high_product = imag_high * weight_q;
  assign imag_low_product  = imag_low * weight_q;

  logic signed [26:0] real_high_q;
  logic signed [27:0] real_low_q;
  logic signed [26:0] imag_high_q;
  logic signed [27:0] imag_low_q;

  always_ff @(posedge clk) begin
    real_high_q <= real_high_product;
    real_low_q  <= real_low_product;
    imag_high_q <= imag_high_product;
    imag_low_q  <= imag_low_product;
  end

  // ==========================================================================
  // Rounding, output shift and saturation
  // ==========================================================================
  logic signed [35:0] rounding;
  logic [3:0]         right_shift;

  assign right_shift = 4'd15 - out_shift;

  always_comb begin
    if (out_shift == 4'd15) begin
      rounding = '0;
    end else begin
      rounding = 36'sd1 <<< (4'd14 - out_shift);
    end
  end

  logic signed [35:0] real_sum;
  logic signed [35:0] imag_sum;

  assign real_sum = (36'(real_high_q) <<< 8) + 36'(real_low_q) + rounding;
  assign imag_sum = (36'(imag_high_q) <<< 8) + 36'(imag_low_q) + rounding;

  logic signed [35:0] real_sum_q;
  logic signed [35:0] imag_sum_q;

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    imag_sum_q <= imag_sum;
  end

  logic signed [35:0] real_shifted;
  logic signed [35:0] imag_shifted;
  logic [15:0]        real_tap;
  logic [15:0]        imag_tap;

  assign real_shifted = real_sum_q >>> right_shift;
  assign imag_shifted = imag_sum_q >>> right_shift;

  always_comb begin
    if (real_shifted > 36'sd32767) begin
      real_tap = 16'h7FFF;
    end else if (real_shifted < -36'sd32768) begin
      real_tap = 16'h8000;
    end else begin
      real_tap = real_shifted[15:0];
    end
  end

  always_comb begin
    if (imag_shifted > 36'sd32767) begin
      imag_tap = 16'h7FFF;
    end else if (imag_shifted < -36'sd32768) begin
      imag_tap = 16'h8000;
    end else begin
      imag_tap = imag_shifted[15:0];
    end
  end

  logic [31:0] tap_q;

  always_ff @(posedge clk) begin
    tap_q <= {imag_tap, real_tap};
  end

  // ==========================================================================
  // Shadow kernel words
  // ==========================================================================
  // Taps arrive in order from tap 0, which is always written as zero. Word k
  // holds tap 2k in bits 31:0 and tap 2k+1 in bits 63:32.
  logic [7:0]  tap_index_q;
  logic [31:0] even_tap_q;
  logic        shadow_we_q;
  logic        window_done_q;
  logic [6:0]  shadow_addr_q;
  logic [63:0] shadow_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_index_q   <= '0;
      shadow_we_q   <= 1'b0;
      window_done_q <= 1'b0;
    end else begin
      shadow_we_q   <= valid_q[5] & tap_index_q[0];
      window_done_q <= valid_q[5] & (tap_index_q == 8'hFF);
      if (valid_q[5]) begin
        tap_index_q <= tap_index_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[5] && !tap_index_q[0]) begin
      if (tap_index_q == 8'd0) begin
        even_tap_q <= '0;
      end else begin
        even_tap_q <= tap_q;
      end
    end
    if (valid_q[5] && tap_index_q[0]) begin
      shadow_addr_q  <= tap_index_q[7:1];
      shadow_wdata_q <= {tap_q, even_tap_q};
    end
  end

  assign shadow_we    = shadow_we_q;
  assign shadow_addr  = shadow_addr_q;
  assign shadow_wdata = shadow_wdata_q;
  assign window_done  = window_done_q;

endmodule
