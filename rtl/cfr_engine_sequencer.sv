// ============================================================================
// cfr_engine_sequencer.sv : IFFT and window pass addressing
// ============================================================================
module cfr_engine_sequencer (
  input  logic            clk,
  input  logic            rst,
  input  logic            ifft_start,
  input  logic            window_start,
  output logic            ifft_done,
  output logic            read_valid,
  output logic [3:0]      read_enable,
  output logic [3:0][7:0] read_row,
  output logic [3:0][1:0] read_bank,
  output logic [1:0]      read_source,
  output logic [3:0][1:0] select_bank,
  output logic [1:0]      select_source,
  output logic            rotate,
  output logic            twiddle_valid,
  output logic [7:0]      twiddle_addr,
  output logic            write_valid,
  output logic [3:0][7:0] write_row,
  output logic [3:0][1:0] write_bank,
  output logic            write_buffer_b,
  output logic            tap_valid,
  output logic [1:0]      tap_quadrant
);

  localparam logic [1:0] SOURCE_SPECTRUM = 2'd0;
  localparam logic [1:0] SOURCE_A        = 2'd1;
  localparam logic [1:0] SOURCE_B        = 2'd2;
  localparam logic [3:0] LAST_STAGE      = 4'd9;

  // Issue pauses between stages until the last write of a stage has reached
  // its macro before the first read of the next one.
  localparam logic [2:0] DRAIN_CYCLES    = 3'd7;

  // ==========================================================================
  // Butterfly issue
  // ==========================================================================
  logic [3:0] stage_q;
  logic [7:0] group_q;
  logic       issuing_q;
  logic       draining_q;
  logic [2:0] drain_q;
  logic       ifft_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_q     <= '0;
      group_q     <= '0;
      issuing_q   <= 1'b0;
      draining_q  <= 1'b0;
      drain_q     <= '0;
      ifft_done_q <= 1'b0;
    end else begin
      ifft_done_q <= 1'b0;
      if (ifft_start) begin
        stage_q   <= '0;
        group_q   <= '0;
        issuing_q <= 1'b1;
      end else if (issuing_q) begin
        group_q <= group_q + 8'd1;
        if (group_q == 8'hFF) begin
          issuing_q  <= 1'b0;
          draining_q <= 1'b1;
          drain_q    <= DRAIN_CYCLES - 3'd1;
        end
      end else if (draining_q) begin
        drain_q <= drain_q - 3'd1;
        if (drain_q == 3'd0) begin
          draining_q <= 1'b0;
          if (stage_q == LAST_STAGE) begin
            ifft_done_q <= 1'b1;
          end else begin
            stage_q   <= stage_q + 4'd1;
            issuing_q <= 1'b1;
          end
        end
      end
    end
  end

  assign ifft_done = ifft_done_q;

  // ==========================================================================
  // Tap issue
  // ==========================================================================
  logic [7:0] tap_q;
  logic       tapping_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_q     <= '0;
      tapping_q <= 1'b0;
    end else if (window_start) begin
      tap_q     <= '0;
      tapping_q <= 1'b1;
    end else if (tapping_q) begin
      tap_q <= tap_q + 8'd1;
      if (tap_q == 8'hFF) begin
        tapping_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read addresses
  // ==========================================================================
  logic [3:0][7:0] group_row;
  logic [3:0][1:0] group_bank;

  cfr_engine_group u_read_group (
    .stage (stage_q),
    .group (group_q),
    .row   (group_row),
    .bank  (group_bank)
  );

  // Tap t reads output index (t - 128) mod 1024, stored bit-reversed
  logic [9:0] tap_point;
  logic [1:0] tap_bank;

  assign tap_point = {tap_q[0], tap_q[1], tap_q[2], tap_q[3], tap_q[4], tap_q[5], tap_q[6],
                      ~tap_q[7], ~tap_q[7], ~tap_q[7]};

  cfr_engine_bank u_tap_bank (
    .point (tap_point),
    .bank  (tap_bank)
  );

  logic [1:0] stage_source;

  always_comb begin
    if (stage_q == 4'd0) begin
      stage_source = SOURCE_SPECTRUM;
    end else if (stage_q[0]) begin
      stage_source = SOURCE_A;
    end else begin
      stage_source = SOURCE_B;
    end
  end

  logic            read_valid_q;
  logic            read_tap_q;
  logic [3:0]      read_enable_q;
  logic [3:0][7:0] read_row_q;
  logic [3:0][1:0] read_bank_q;
  logic [1:0]      read_source_q;
  logic            read_rotate_q;
  logic [1:0]      read_quadrant_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_tap_q   <= 1'b0;
    end else begin
      read_valid_q <= issuing_q | tapping_q;
      read_tap_q   <= tapping_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tapping_q) begin
      read_enable_q   <= 4'b0001;
      read_row_q[0]   <= tap_point[9:2];
      read_bank_q[0]  <= tap_bank;
      read_source_q   <= SOURCE_B;
      read_rotate_q   <= 1'b0;
      read_quadrant_q <= tap_q[7:6];
    end else begin
      read_enable_q   <= 4'b1111;
      read_row_q      <= group_row;
      read_bank_q     <= group_bank;
      read_source_q   <= stage_source;
      read_rotate_q   <= stage_q != LAST_STAGE;
      read_quadrant_q <= '0;
    end
  end

  assign read_valid  = read_valid_q;
  assign read_enable = read_enable_q;
  assign read_row    = read_row_q;
  assign read_bank   = read_bank_q;
  assign read_source = read_source_q;

  // ==========================================================================
  // Twiddle addresses
  // ==========================================================================
  // Exponent (a mod S) * 2^s of the first butterfly, always below 256
  logic [7:0] group_twiddle;

  assign group_twiddle = (group_q & (8'hFF >> stage_q)) << stage_q;

  // The butterflies take the twiddle one cycle after their data, and the
  // window pass with its data, so only the butterflies' index is delayed.
  logic            twiddle_delay_valid_q;
  logic [7:0]      twiddle_delay_q;
  logic            twiddle_valid_q;
  logic [7:0]      twiddle_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_delay_valid_q <= 1'b0;
      twiddle_valid_q       <= 1'b0;
    end else begin
      twiddle_delay_valid_q <= issuing_q;
      twiddle_valid_q       <= twiddle_delay_valid_q | tapping_q;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_delay_q <= group_twiddle;
    if (tapping_q) begin
      twiddle_addr_q <= {tap_q[5:0], 2'b00};
    end else begin
      twiddle_addr_q <= twiddle_delay_q;
    end
  end

  assign twiddle_valid = twiddle_valid_q;
  assign twiddle_addr  = twiddle_addr_q;

  // ==========================================================================
  // Read data selection
  // ==========================================================================
  // Bank order of the read data, three cycles after the addresses
  logic [2:0][7:0] select_bank_q;
  logic [2:0][1:0] select_source_q;
  logic [2:0]      select_tap_q;
  logic [2:0][1:0] select_quadrant_q;
  logic [3:0]      select_rotate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_tap_q <= '0;
    end else begin
      select_tap_q <= {select_tap_q[1:0], read_valid_q & read_tap_q};
    end
  end

  always_ff @(posedge clk) begin
    select_bank_q     <= {select_bank_q[1:0], read_bank_q};
    select_source_q   <= {select_source_q[1:0], read_source_q};
    select_quadrant_q <= {select_quadrant_q[1:0], read_quadrant_q};
    select_rotate_q   <= {select_rotate_q[2:0], read_rotate_q};
  end

  assign select_bank   = select_bank_q[2];
  assign select_source = select_source_q[2];
  assign rotate        = select_rotate_q[3];
  assign tap_valid     = select_tap_q[2];
  assign tap_quadrant  = select_quadrant_q[2];

  // ==========================================================================
  // Write addresses
  // ==========================================================================
  // Writes follow the issue order, so a counter of the butterfly pairs
  // leaving the multipliers gives their points.
  logic [6:0] butterfly_valid_q;
  logic [3:0] write_stage_q;
  logic [7:0] write_group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      butterfly_valid_q <= '0;
      write_stage_q     <= '0;
      write_group_q     <= '0;
    end else begin
      butterfly_valid_q <= {butterfly_valid_q[5:0], issuing_q};
      if (ifft_start) begin
        write_stage_q <= '0;
        write_group_q <= '0;
      end else if (butterfly_valid_q[6]) begin
        write_group_q <= write_group_q + 8'd1;
        if (write_group_q == 8'hFF) begin
          write_stage_q <= write_stage_q + 4'd1;
        end
      end
    end
  end

  logic [3:0][7:0] write_group_row;
  logic [3:0][1:0] write_group_bank;

  cfr_engine_group u_write_group (
    .stage (write_stage_q),
    .group (write_group_q),
    .row   (write_group_row),
    .bank  (write_group_bank)
  );

  logic            write_valid_q;
  logic [3:0][7:0] write_row_q;
  logic [3:0][1:0] write_bank_q;
  logic            write_buffer_b_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= butterfly_valid_q[6];
    end
  end

  always_ff @(posedge clk) begin
    write_row_q      <= write_group_row;
    write_bank_q     <= write_group_bank;
    write_buffer_b_q <= write_stage_q[0];
  end

  assign write_valid    = write_valid_q;
  assign write_row      = write_row_q;
  assign write_bank     = write_bank_q;
  assign write_buffer_b = write_buffer_b_q;

endmodule
