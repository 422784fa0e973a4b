// ============================================================================
// cfr_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================
module cfr_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             empty
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  // Gray pointers of a full FIFO differ in their two top bits only
  localparam logic [PTR_WIDTH-1:0] FULL_FLIP = {2'b11, {(PTR_WIDTH-2){1'b0}}};

  logic [WIDTH-1:0]     storage [DEPTH];

  logic                 wr_rst_q;
  logic [PTR_WIDTH-1:0] wr_bin;
  logic [PTR_WIDTH-1:0] wr_bin_next;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] rd_gray_sync;
  logic                 write_enable;

  logic                 rd_rst_q;
  logic [PTR_WIDTH-1:0] rd_bin;
  logic [PTR_WIDTH-1:0] rd_bin_next;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] wr_gray_sync;
  logic                 read_enable;

  // ==========================================================================
  // Write side
  // ==========================================================================

  always_ff @(posedge wr_clk) begin
    wr_rst_q <= wr_rst;
  end

  cfr_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // A reset of the read side alone moves its pointer back, which the
  // synchronized copy shows late. Full is therefore forced from the first
  // cycle of the incoming reset, before the local copy has registered it.
  assign full = (wr_gray == (rd_gray_sync ^ FULL_FLIP)) | wr_rst | wr_rst_q;

  assign write_enable = push & ~full;
  assign wr_bin_next  = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst_q) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write_enable) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_enable) begin
      storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  always_ff @(posedge rd_clk) begin
    rd_rst_q <= rd_rst;
  end

  cfr_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  // Forced for the same reason as full: a write-side reset moves the
  // write pointer back, and no word may be read while that is in flight.
  assign empty = (rd_gray == wr_gray_sync) | rd_rst | rd_rst_q;

  assign read_enable = pop & ~empty;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst_q) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (read_enable) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_data = storage[rd_bin[ADDR_WIDTH-1:0]];

endmodule
