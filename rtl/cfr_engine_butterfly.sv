// ============================================================================
// cfr_engine_butterfly.sv : radix-2 DIF butterfly with twiddle product
// ============================================================================
module cfr_engine_butterfly (
  input  logic        clk,
  input  logic        rotate,
  input  logic [31:0] a_word,
  input  logic [31:0] b_word,
  input  logic [31:0] twiddle,
  output logic [31:0] a_result,
  output logic [31:0] b_result
);

  // ==========================================================================
  // Sum and difference
  // ==========================================================================
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  assign a_real = a_word[15:0];
  assign a_imag = a_word[31:16];
  assign b_real = b_word[15:0];
  assign b_imag = b_word[31:16];

  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] diff_real;
  logic signed [16:0] diff_imag;
  logic signed [16:0] diff_imag_negated;

  assign sum_real          = a_real + b_real + 17'sd1;
  assign sum_imag          = a_imag + b_imag + 17'sd1;
  assign diff_real         = a_real - b_real;
  assign diff_imag         = a_imag - b_imag;
  assign diff_imag_negated = b_imag - a_imag;

  // An exponent of 256 or more multiplies the difference by j first
  logic [31:0]        half_q;
  logic signed [16:0] diff_real_q;
  logic signed [16:0] diff_imag_q;

  always_ff @(posedge clk) begin
    half_q <= {16'(sum_imag >>> 1), 16'(sum_real >>> 1)};
    if (rotate) begin
      diff_real_q <= diff_imag_negated;
      diff_imag_q <= diff_real;
    end else begin
      diff_real_q <= diff_real;
      diff_imag_q <= diff_imag;
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // Each butterfly keeps its own copy of the twiddle, to halve the load on
  // the macro's output register.
  logic [31:0] twiddle_q;

  always_ff @(posedge clk) begin
    twiddle_q <= twiddle;
  end

  // Each twiddle part is split into a signed high byte and an unsigned low
  // byte, so a 17 x 16 product becomes two 17 x 8 products over two stages.
  logic signed [7:0] cos_high;
  logic signed [8:0] cos_low;
  logic signed [7:0] sin_high;
  logic signed [8:0] sin_low;

  assign cos_high = twiddle_q[15:8];
  assign cos_low  = {1'b0, twiddle_q[7:0]};
  assign sin_high = twiddle_q[31:24];
  assign sin_low  = {1'b0, twiddle_q[23:16]};

  logic signed [25:0] real_high;
  logic signed [26:0] real_low;
  logic signed [25:0] imag_high;
  logic signed [26:0] imag_low;

  assign real_high = diff_real_q * cos_high - diff_imag_q * sin_high;
  assign real_low  = diff_real_q * cos_low - diff_imag_q * sin_low;
  assign imag_high = diff_real_q * sin_high + diff_imag_q * cos_high;
  assign imag_low  = diff_real_q * sin_low + diff_imag_q * cos_low;

  logic [31:0]        half_delay_q;
  logic signed [25:0] real_high_q;
  logic signed [26:0] real_low_q;
  logic signed [25:0] imag_high_q;
  logic signed [26:0] imag_low_q;

  always_ff @(posedge clk) begin
    half_delay_q <= half_q;
    real_high_q  <= real_high;
    real_low_q   <= real_low;
    imag_high_q  <= imag_high;
    imag_low_q   <= imag_low;
  end

  // ==========================================================================
  // Sum of partial products, rounding and saturation
  // ==========================================================================
  logic signed [34:0] real_high_shifted;
  logic signed [34:0] imag_high_shifted;
  logic signed [34:0] real_full;
  logic signed [34:0] imag_full;

  assign real_high_shifted = 35'(real_high_q) <<< 8;
  assign imag_high_shifted = 35'(imag_high_q) <<< 8;
  assign real_full         = real_high_shifted + 35'(real_low_q) + 35'sd32768;
  assign imag_full         = imag_high_shifted + 35'(imag_low_q) + 35'sd32768;

  logic signed [18:0] real_scaled;
  logic signed [18:0] imag_scaled;
  logic [15:0]        real_saturated;
  logic [15:0]        imag_saturated;

  assign real_scaled = 19'(real_full >>> 16);
  assign imag_scaled = 19'(imag_full >>> 16);

  always_comb begin
    if (real_scaled > 19'sd32767) begin
      real_saturated = 16'h7FFF;
    end else if (real_scaled < -19'sd32768) begin
      real_saturated = 16'h8000;
    end else begin
      real_saturated = real_scaled[15:0];
    end
  end

  always_comb begin
    if (imag_scaled > 19'sd32767) begin
      imag_saturated = 16'h7FFF;
    end else if (imag_scaled < -19'sd32768) begin
      imag_saturated = 16'h8000;
    end else begin
      imag_saturated = imag_scaled[15:0];
    end
  end

  logic [31:0] a_result_q;
  logic [31:0] b_result_q;

  always_ff @(posedge clk) begin
    a_result_q <= half_delay_q;
    b_result_q <= {imag_saturated, real_saturated};
  end

  assign a_result = a_result_q;
  assign b_result = b_result_q;

endmodule
