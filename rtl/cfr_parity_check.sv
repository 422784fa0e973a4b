// ============================================================================
// cfr_parity_check.sv : parity check of one table macro's reads
// ============================================================================
module cfr_parity_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic [33:0] word,
  output logic [1:0]  fail,
  output logic [7:0]  fail_address
);

  // ==========================================================================
  // Read in flight
  // ==========================================================================
  // The macro's input registers hold a read for one cycle, and the word
  // appears at the macro output after the next edge. The read bit and its
  // address follow it there.
  logic       read_q;
  logic [7:0] address_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= read_address;
  end

  // ==========================================================================
  // Half parities and result
  // ==========================================================================
  logic low_odd;
  logic high_odd;

  assign low_odd  = ^{word[32], word[15:0]};
  assign high_odd = ^{word[33], word[31:16]};

  logic [1:0] fail_q;
  logic [7:0] fail_address_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_q <= '0;
    end else begin
      fail_q <= {high_odd, low_odd} & {2{read_q & enable}};
    end
  end

  always_ff @(posedge clk) begin
    fail_address_q <= address_q;
  end

  assign fail         = fail_q;
  assign fail_address = fail_address_q;

endmodule
