// ============================================================================
// cfr_delay_line.sv : sample delay as a circular buffer
// ============================================================================
module cfr_delay_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        input_valid,
  input  logic [63:0] input_pair,

  output logic        delayed_valid,
  output logic [63:0] delayed_pair
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ==========================================================================
  // Buffer pointers
  // ==========================================================================

  // A pair is written at stage 1 and its read address is registered at
  // stage 76, when the write pointer has moved 75 places on. Its word then
  // leaves the macro into the stage 78 register.
  localparam logic [6:0] READ_OFFSET  = 7'd53;
  localparam int         VALID_STAGES = 78;

  logic [6:0]  write_address;
  logic [6:0]  next_write_address;
  logic [6:0]  read_address;
  logic [63:0] write_data;
  logic [63:0] read_data;

  assign next_write_address = write_address + 7'd1;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_address <= '0;
      read_address  <= READ_OFFSET;
    end else begin
      write_address <= next_write_address;
      read_address  <= next_write_address + READ_OFFSET;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= input_pair;
  end

  // ==========================================================================
  // Delay macro
  // ==========================================================================

  cfr_sram_2clk_128x64 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (1'b1),
    .waddr   (write_address),
    .wdata   (write_data),
    .ren     (1'b1),
    .raddr   (read_address),
    .rdata   (read_data)
  );

  always_ff @(posedge clk) begin
    delayed_pair <= read_data;
  end

  // ==========================================================================
  // Valid delay
  // ==========================================================================

  logic [VALID_STAGES-1:0] valid_delay;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[VALID_STAGES-2:0], input_valid};
    end
  end

  assign delayed_valid = valid_delay[VALID_STAGES-1];

endmodule
