// ============================================================================
// cfr_kernel_engine.sv : kernel engine, IFFT, window pass and kernel swap
// ============================================================================
module cfr_kernel_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_sync_s2,
  output logic        active_sel,
  output logic        kernel_valid,
  output logic        shadow_we,
  output logic [6:0]  shadow_addr,
  output logic [63:0] shadow_wdata,
  input  logic        plan_change,
  input  logic [15:0] window_a0,
  input  logic [15:0] window_a1,
  input  logic [3:0]  out_shift,
  input  logic        table_req,
  input  logic        table_write,
  input  logic        table_twiddle,
  input  logic [9:0]  table_addr,
  input  logic [31:0] table_wdata,
  input  logic [1:0]  table_write_parity,
  output logic        table_done,
  output logic [31:0] table_rdata,
  output logic        engine_busy,
  output logic        kernel_ready,
  output logic [7:0]  swap_count,
  output logic        regen_done,
  input  logic        parity_enable,
  input  logic [1:0]  parity_invert,
  output logic [1:0]  check_fail,
  output logic [10:0] check_address,
  output logic        check_ring
);

  localparam logic [1:0] SOURCE_SPECTRUM = 2'd0;
  localparam logic [1:0] SOURCE_A        = 2'd1;
  localparam logic [1:0] SOURCE_B        = 2'd2;

  // A pulse granted just before a swap reads the old active macro, now the
  // shadow, for up to 130 cycles.
  localparam logic [7:0] SWAP_GUARD      = 8'd130;

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  logic engine_busy_q;
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = engine_busy_q | rst_q;

  cfr_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // ==========================================================================
  // Kernel swap
  // ==========================================================================
  logic       kernel_ready_q;
  logic       active_sel_q;
  logic       kernel_valid_q;
  logic [7:0] swap_count_q;
  logic [7:0] since_swap_q;
  logic       swap;
  logic       guard_met;

  assign swap      = frame_sync_s2 & kernel_ready_q;
  assign guard_met = since_swap_q == SWAP_GUARD;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      active_sel_q   <= 1'b0;
      kernel_valid_q <= 1'b0;
      swap_count_q   <= '0;
      since_swap_q   <= SWAP_GUARD;
    end else if (swap) begin
      active_sel_q   <= ~active_sel_q;
      kernel_valid_q <= 1'b1;
      swap_count_q   <= swap_count_q + 8'd1;
      since_swap_q   <= '0;
    end else if (!guard_met) begin
      since_swap_q <= since_swap_q + 8'd1;
    end
  end

  assign active_sel   = active_sel_q;
  assign kernel_valid = kernel_valid_q;
  assign swap_count   = swap_count_q;

  // ==========================================================================
  // Engine state
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE,
    IFFT,
    WAIT,
    WINDOW,
    READY
  } engine_state_t;

  engine_state_t state_q;
  engine_state_t state_next;
  logic          repeat_q;
  logic          ifft_done;
  logic          window_done;
  logic          read_failed;
  logic          buffer_failed_q;
  logic          window_failed_q;
  logic          restart_q;
  logic          pass_failed;

  // The results of a pass's last reads arrive several cycles before its end,
  // and one arriving with window_done still fails the pass.
  assign pass_failed = buffer_failed_q | window_failed_q | read_failed;

  // A pass does not start in the cycle of a command, so every pass that
  // starts after a command uses its settings.
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (plan_change) begin
          state_next = IFFT;
        end
      end
      IFFT: begin
        if (ifft_done) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (guard_met && !plan_change) begin
          state_next = WINDOW;
        end
      end
      WINDOW: begin
        if (window_done && pass_failed && (restart_q || plan_change)) begin
          state_next = IFFT;
        end else if (window_done && pass_failed) begin
          state_next = IDLE;
        end else if (window_done && (repeat_q || plan_change)) begin
          state_next = WAIT;
        end else if (window_done) begin
          state_next = READY;
        end
      end
      READY: begin
        if (plan_change) begin
          state_next = IFFT;
        end else if (swap) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  logic regen_done_q;
  logic ifft_start_q;
  logic window_start_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state_q        <= IDLE;
      engine_busy_q  <= 1'b0;
      kernel_ready_q <= 1'b0;
      regen_done_q   <= 1'b0;
      repeat_q       <= 1'b0;
      ifft_start_q   <= 1'b0;
      window_start_q <= 1'b0;
    end else begin
      state_q        <= state_next;
      engine_busy_q  <= (state_next == IFFT) | (state_next == WAIT) | (state_next == WINDOW);
      kernel_ready_q <= state_next == READY;
      regen_done_q   <= (state_q == WINDOW) & (state_next == READY);
      ifft_start_q   <= (state_q != IFFT) & (state_next == IFFT);
      window_start_q <= (state_q != WINDOW) & (state_next == WINDOW);
      if (state_q != WINDOW || window_done) begin
        repeat_q <= 1'b0;
      end else if (plan_change) begin
        repeat_q <= 1'b1;
      end
    end
  end

  assign engine_busy  = engine_busy_q;
  assign kernel_ready = kernel_ready_q;
  assign regen_done   = regen_done_q;

  // Failed run: a failed stage-0 or IFFT read fails buffer B's result until
  // the next IFFT starts, a failed twiddle read fails its window pass. Every
  // command that joins a run is completed by a full run if the run fails.
  // Ring reads never fall in a run, so the state tells the reader.
  logic run_start;
  logic pass_start;

  assign run_start  = (state_q != IFFT) & (state_next == IFFT);
  assign pass_start = (state_q != WINDOW) & (state_next == WINDOW);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      buffer_failed_q <= 1'b0;
      window_failed_q <= 1'b0;
      restart_q       <= 1'b0;
    end else begin
      if (run_start) begin
        buffer_failed_q <= 1'b0;
      end else if (read_failed && state_q == IFFT) begin
        buffer_failed_q <= 1'b1;
      end
      if (pass_start) begin
        window_failed_q <= 1'b0;
      end else if (read_failed && state_q == WINDOW) begin
        window_failed_q <= 1'b1;
      end
      if (run_start) begin
        restart_q <= 1'b0;
      end else if (plan_change && engine_busy_q) begin
        restart_q <= 1'b1;
      end
    end
  end

  // Command set, copied at every command
  logic [15:0] command_a0_q;
  logic [15:0] command_a1_q;
  logic [3:0]  command_shift_q;

  always_ff @(posedge clk) begin
    if (plan_change) begin
      command_a0_q    <= window_a0;
      command_a1_q    <= window_a1;
      command_shift_q <= out_shift;
    end
  end

  // Pass set, copied when a window pass starts
  logic [15:0] pass_a0_q;
  logic [15:0] pass_a1_q;
  logic [3:0]  pass_shift_q;

  always_ff @(posedge clk) begin
    if (state_q != WINDOW && state_next == WINDOW) begin
      pass_a0_q    <= command_a0_q;
      pass_a1_q    <= command_a1_q;
      pass_shift_q <= command_shift_q;
    end
  end

  // ==========================================================================
  // Table port
  // ==========================================================================
  logic        table_valid_q;
  logic        table_write_q;
  logic        table_twiddle_q;
  logic [1:0]  table_bank_q;
  logic [7:0]  table_row_q;
  logic [31:0] table_wdata_q;
  logic [1:0]  table_write_parity_q;
  logic [1:0]  table_bank;

  cfr_engine_bank u_table_bank (
    .point (table_addr),
    .bank  (table_bank)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_valid_q <= 1'b0;
    end else begin
      table_valid_q <= table_req;
    end
  end

  always_ff @(posedge clk) begin
    if (table_req) begin
      table_write_q        <= table_write;
      table_twiddle_q      <= table_twiddle;
      table_bank_q         <= table_bank;
      table_wdata_q        <= table_wdata;
      table_write_parity_q <= table_write_parity;
      if (table_twiddle) begin
        table_row_q <= table_addr[7:0];
      end else begin
        table_row_q <= table_addr[9:2];
      end
    end
  end

  // Bank and table of the access, carried to the read data
  logic [2:0]      table_pending_q;
  logic [2:0]      table_read_twiddle_q;
  logic [2:0][1:0] table_read_bank_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_pending_q <= '0;
    end else begin
      table_pending_q <= {table_pending_q[1:0], table_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    table_read_twiddle_q <= {table_read_twiddle_q[1:0], table_twiddle_q};
    table_read_bank_q    <= {table_read_bank_q[1:0], table_bank_q};
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic            read_valid;
  logic [3:0]      read_enable;
  logic [3:0][7:0] read_row;
  logic [3:0][1:0] read_bank;
  logic [1:0]      read_source;
  logic [3:0][1:0] select_bank;
  logic [1:0]      select_source;
  logic            rotate;
  logic            twiddle_valid;
  logic [7:0]      twiddle_addr;
  logic            write_valid;
  logic [3:0][7:0] write_row;
  logic [3:0][1:0] write_bank;
  logic            write_buffer_b;
  logic            tap_valid;
  logic [1:0]      tap_quadrant;

  cfr_engine_sequencer u_sequencer (
    .clk            (gated_clk),
    .rst            (rst_q),
    .ifft_start     (ifft_start_q),
    .window_start   (window_start_q),
    .ifft_done      (ifft_done),
    .read_valid     (read_valid),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .read_bank      (read_bank),
    .read_source    (read_source),
    .select_bank    (select_bank),
    .select_source  (select_source),
    .rotate         (rotate),
    .twiddle_valid  (twiddle_valid),
    .twiddle_addr   (twiddle_addr),
    .write_valid    (write_valid),
    .write_row      (write_row),
    .write_bank     (write_bank),
    .write_buffer_b (write_buffer_b),
    .tap_valid      (tap_valid),
    .tap_quadrant   (tap_quadrant)
  );

  // ==========================================================================
  // Bank crossbars
  // ==========================================================================
  // Points to banks for the read addresses
  logic [3:0]      bank_read;
  logic [3:0][7:0] bank_read_row;

  always_comb begin
    bank_read     = '0;
    bank_read_row = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (read_valid && read_enable[i] && read_bank[i] == 2'(j)) begin
          bank_read[j]     = 1'b1;
          bank_read_row[j] = read_row[i];
        end
      end
    end
  end

  // Points to banks for the write addresses and data
  logic [3:0][31:0] point_result;
  logic [3:0][7:0]  bank_write_row;
  logic [3:0][31:0] bank_write_data;

  always_comb begin
    bank_write_row  = '0;
    bank_write_data = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (write_bank[i] == 2'(j)) begin
          bank_write_row[j]  = write_row[i];
          bank_write_data[j] = point_result[i];
        end
      end
    end
  end

  // ==========================================================================
  // Macro inputs
  // ==========================================================================
  // Every macro input is a register on the ungated clock, so the table port
  // works while the engine's gate is closed.
  logic [3:0]       spectrum_ce_q;
  logic [3:0]       spectrum_we_q;
  logic [3:0][7:0]  spectrum_addr_q;
  logic [31:0]      spectrum_wdata_q;
  logic [1:0]       spectrum_write_parity_q;
  logic [3:0]       buffer_a_ce_q;
  logic [3:0]       buffer_a_we_q;
  logic [3:0][7:0]  buffer_a_addr_q;
  logic [3:0]       buffer_b_ce_q;
  logic [3:0]       buffer_b_we_q;
  logic [3:0][7:0]  buffer_b_addr_q;
  logic [3:0][31:0] buffer_wdata_q;
  logic             twiddle_ce_q;
  logic             twiddle_we_q;
  logic [7:0]       twiddle_addr_q;
  logic [31:0]      twiddle_wdata_q;
  logic [1:0]       twiddle_write_parity_q;

  logic [3:0] spectrum_engine_read;
  logic [3:0] spectrum_table_access;
  logic [3:0] buffer_a_read;
  logic [3:0] buffer_b_read;
  logic       buffer_a_write;
  logic       buffer_b_write;
  logic       twiddle_table_access;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      spectrum_engine_read[j]  = bank_read[j] & (read_source == SOURCE_SPECTRUM);
      spectrum_table_access[j] = table_valid_q & ~table_twiddle_q & (table_bank_q == 2'(j));
      buffer_a_read[j]         = bank_read[j] & (read_source == SOURCE_A);
      buffer_b_read[j]         = bank_read[j] & (read_source == SOURCE_B);
    end
  end

  assign buffer_a_write       = write_valid & ~write_buffer_b;
  assign buffer_b_write       = write_valid & write_buffer_b;
  assign twiddle_table_access = table_valid_q & table_twiddle_q;

  // Control
  always_ff @(posedge clk) begin
    if (rst_q) begin
      spectrum_ce_q <= '0;
      spectrum_we_q <= '0;
      buffer_a_ce_q <= '0;
      buffer_a_we_q <= '0;
      buffer_b_ce_q <= '0;
      buffer_b_we_q <= '0;
      twiddle_ce_q  <= 1'b0;
      twiddle_we_q  <= 1'b0;
    end else begin
      spectrum_ce_q <= spectrum_engine_read | spectrum_table_access;
      spectrum_we_q <= ~spectrum_engine_read & spectrum_table_access & {4{table_write_q}};
      buffer_a_ce_q <= buffer_a_read | {4{buffer_a_write}};
      buffer_a_we_q <= {4{buffer_a_write}};
      buffer_b_ce_q <= buffer_b_read | {4{buffer_b_write}};
      buffer_b_we_q <= {4{buffer_b_write}};
      twiddle_ce_q  <= twiddle_valid | twiddle_table_access;
      twiddle_we_q  <= ~twiddle_valid & twiddle_table_access & table_write_q;
    end
  end

  // Addresses and data, held between accesses
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (spectrum_engine_read[j]) begin
        spectrum_addr_q[j] <= bank_read_row[j];
      end else if (spectrum_table_access[j]) begin
        spectrum_addr_q[j] <= table_row_q;
      end
      if (buffer_a_write) begin
        buffer_a_addr_q[j] <= bank_write_row[j];
      end else if (buffer_a_read[j]) begin
        buffer_a_addr_q[j] <= bank_read_row[j];
      end
      if (buffer_b_write) begin
        buffer_b_addr_q[j] <= bank_write_row[j];
      end else if (buffer_b_read[j]) begin
        buffer_b_addr_q[j] <= bank_read_row[j];
      end
    end
    if (write_valid) begin
      buffer_wdata_q <= bank_write_data;
    end
    if (table_valid_q) begin
      spectrum_wdata_q        <= table_wdata_q;
      spectrum_write_parity_q <= table_write_parity_q;
      twiddle_wdata_q         <= table_wdata_q;
      twiddle_write_parity_q  <= table_write_parity_q;
    end
    if (twiddle_valid) begin
      twiddle_addr_q <= twiddle_addr;
    end else if (twiddle_table_access) begin
      twiddle_addr_q <= table_row_q;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // The spectrum and twiddle tables store two parity bits above the data,
  // inverted on request so that a failure can be planted from the ring.
  logic [33:0]      spectrum_wword;
  logic [33:0]      twiddle_wword;
  logic [3:0][33:0] spectrum_rword;
  logic [33:0]      twiddle_rword;
  logic [3:0][31:0] spectrum_rdata;
  logic [3:0][31:0] buffer_a_rdata;
  logic [3:0][31:0] buffer_b_rdata;
  logic [31:0]      twiddle_rdata;

  assign spectrum_wword = {spectrum_write_parity_q ^ parity_invert, spectrum_wdata_q};
  assign twiddle_wword  = {twiddle_write_parity_q ^ parity_invert, twiddle_wdata_q};

  for (genvar j = 0; j < 4; j++) begin : gen_spectrum_data
    assign spectrum_rdata[j] = spectrum_rword[j][31:0];
  end

  assign twiddle_rdata = twiddle_rword[31:0];

  cfr_sram_256x34 u_spectrum_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (spectrum_ce_q[0]),
    .we      (spectrum_we_q[0]),
    .addr    (spectrum_addr_q[0]),
    .wdata   (spectrum_wword),
    .rdata   (spectrum_rword[0])
  );

  cfr_sram_256x34 u_spectrum_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (spectrum_ce_q[1]),
    .we      (spectrum_we_q[1]),
    .addr    (spectrum_addr_q[1]),
    .wdata   (spectrum_wword),
    .rdata   (spectrum_rword[1])
  );

  cfr_sram_256x34 u_spectrum_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (spectrum_ce_q[2]),
    .we      (spectrum_we_q[2]),
    .addr    (spectrum_addr_q[2]),
    .wdata   (spectrum_wword),
    .rdata   (spectrum_rword[2])
  );

  cfr_sram_256x34 u_spectrum_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (spectrum_ce_q[3]),
    .we      (spectrum_we_q[3]),
    .addr    (spectrum_addr_q[3]),
    .wdata   (spectrum_wword),
    .rdata   (spectrum_rword[3])
  );

  cfr_sram_256x32 u_buffer_a_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_a_ce_q[0]),
    .we      (buffer_a_we_q[0]),
    .addr    (buffer_a_addr_q[0]),
    .wdata   (buffer_wdata_q[0]),
    .rdata   (buffer_a_rdata[0])
  );

  cfr_sram_256x32 u_buffer_a_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_a_ce_q[1]),
    .we      (buffer_a_we_q[1]),
    .addr    (buffer_a_addr_q[1]),
    .wdata   (buffer_wdata_q[1]),
    .rdata   (buffer_a_rdata[1])
  );

  cfr_sram_256x32 u_buffer_a_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_a_ce_q[2]),
    .we      (buffer_a_we_q[2]),
    .addr    (buffer_a_addr_q[2]),
    .wdata   (buffer_wdata_q[2]),
    .rdata   (buffer_a_rdata[2])
  );

  cfr_sram_256x32 u_buffer_a_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_a_ce_q[3]),
    .we      (buffer_a_we_q[3]),
    .addr    (buffer_a_addr_q[3]),
    .wdata   (buffer_wdata_q[3]),
    .rdata   (buffer_a_rdata[3])
  );

  cfr_sram_256x32 u_buffer_b_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_b_ce_q[0]),
    .we      (buffer_b_we_q[0]),
    .addr    (buffer_b_addr_q[0]),
    .wdata   (buffer_wdata_q[0]),
    .rdata   (buffer_b_rdata[0])
  );

  cfr_sram_256x32 u_buffer_b_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_b_ce_q[1]),
    .we      (buffer_b_we_q[1]),
    .addr    (buffer_b_addr_q[1]),
    .wdata   (buffer_wdata_q[1]),
    .rdata   (buffer_b_rdata[1])
  );

  cfr_sram_256x32 u_buffer_b_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_b_ce_q[2]),
    .we      (buffer_b_we_q[2]),
    .addr    (buffer_b_addr_q[2]),
    .wdata   (buffer_wdata_q[2]),
    .rdata   (buffer_b_rdata[2])
  );

  cfr_sram_256x32 u_buffer_b_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_b_ce_q[3]),
    .we      (buffer_b_we_q[3]),
    .addr    (buffer_b_addr_q[3]),
    .wdata   (buffer_wdata_q[3]),
    .rdata   (buffer_b_rdata[3])
  );

  cfr_sram_256x34 u_twiddle (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (twiddle_ce_q),
    .we      (twiddle_we_q),
    .addr    (twiddle_addr_q),
    .wdata   (twiddle_wword),
    .rdata   (twiddle_rword)
  );

  // ==========================================================================
  // Macro outputs
  // ==========================================================================
  // The spectrum and twiddle outputs are on the ungated clock for the table
  // port, the ping-pong outputs behind the gate.
  logic [3:0][31:0] spectrum_rdata_q;
  logic [31:0]      twiddle_rdata_q;
  logic [3:0][31:0] buffer_a_rdata_q;
  logic [3:0][31:0] buffer_b_rdata_q;

  always_ff @(posedge clk) begin
    spectrum_rdata_q <= spectrum_rdata;
    twiddle_rdata_q  <= twiddle_rdata;
  end

  always_ff @(posedge gated_clk) begin
    buffer_a_rdata_q <= buffer_a_rdata;
    buffer_b_rdata_q <= buffer_b_rdata;
  end

  // Table read data
  logic        table_done_q;
  logic [31:0] table_rdata_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_done_q <= 1'b0;
    end else begin
      table_done_q <= table_pending_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (table_pending_q[2]) begin
      if (table_read_twiddle_q[2]) begin
        table_rdata_q <= twiddle_rdata_q;
      end else begin
        table_rdata_q <= spectrum_rdata_q[table_read_bank_q[2]];
      end
    end
  end

  assign table_done  = table_done_q;
  assign table_rdata = table_rdata_q;

  // ==========================================================================
  // Parity checks
  // ==========================================================================
  // A real read is a chip enable with write low. Held words, writes and the
  // words that writes return are never checked.
  logic [3:0]      spectrum_read;
  logic [3:0][1:0] spectrum_fail;
  logic [3:0][7:0] spectrum_fail_row;
  logic            twiddle_read;
  logic [1:0]      twiddle_fail;
  logic [7:0]      twiddle_fail_address;

  assign spectrum_read = spectrum_ce_q & ~spectrum_we_q;
  assign twiddle_read  = twiddle_ce_q & ~twiddle_we_q;

  for (genvar j = 0; j < 4; j++) begin : gen_spectrum_check
    cfr_parity_check u_spectrum_check (
      .clk          (clk),
      .rst          (rst_q),
      .enable       (parity_enable),
      .read         (spectrum_read[j]),
      .read_address (spectrum_addr_q[j]),
      .word         (spectrum_rword[j]),
      .fail         (spectrum_fail[j]),
      .fail_address (spectrum_fail_row[j])
    );
  end

  cfr_parity_check u_twiddle_check (
    .clk          (clk),
    .rst          (rst_q),
    .enable       (parity_enable),
    .read         (twiddle_read),
    .read_address (twiddle_addr_q),
    .word         (twiddle_rword),
    .fail         (twiddle_fail),
    .fail_address (twiddle_fail_address)
  );

  // The lowest failing word of the four banks. A stage-0 group reads points
  // 256 apart, whose rows differ in bits 7:6 alone, and a ring read takes
  // one bank, so those two bits order the words of one cycle.
  logic [3:0][3:0] row_below;
  logic [3:0]      spectrum_first;

  always_comb begin
    row_below = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = j + 1; k < 4; k++) begin
        row_below[j][k] = spectrum_fail_row[j][7:6] < spectrum_fail_row[k][7:6];
        row_below[k][j] = ~row_below[j][k];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      spectrum_first[j] = spectrum_fail[j] != 2'b00;
      for (int k = 0; k < 4; k++) begin
        if (k != j && spectrum_fail[k] != 2'b00 && !row_below[j][k]) begin
          spectrum_first[j] = 1'b0;
        end
      end
    end
  end

  // Row and bank of the first failure, and its point: the low digit is the
  // one that gives the point its bank's digit sum.
  logic [1:0] first_fail;
  logic [7:0] first_row;
  logic [1:0] first_bank;
  logic [9:0] first_point;

  always_comb begin
    first_fail = '0;
    first_row  = '0;
    first_bank = '0;
    for (int j = 0; j < 4; j++) begin
      if (spectrum_first[j]) begin
        first_fail = spectrum_fail[j];
        first_row  = spectrum_fail_row[j];
        first_bank = 2'(j);
      end
    end
  end

  assign first_point = {first_row, first_bank - first_row[1:0] - first_row[3:2] - first_row[5:4] - first_row[7:6]};

  // Failure record, spectrum before twiddles as in the ring address map.
  // Ring reads never meet the engine's, so the ring's pending read marks the
  // reader.
  always_comb begin
    if (first_fail != 2'b00) begin
      check_fail    = first_fail;
      check_address = {1'b0, first_point};
    end else begin
      check_fail    = twiddle_fail;
      check_address = {3'b100, twiddle_fail_address};
    end
  end

  // Rows read in one cycle differ in bits 7:6 and agree in bits 5:0, which
  // the order of the failure record relies on. The check arms as the pulse
  // generator's does, at the fifth edge in a row with rst_q high.
`ifndef SYNTHESIS
  int unsigned reset_edges   = 0;
  bit          reset_applied = 1'b0;
  logic        spectrum_rows_ordered;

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

  always_comb begin
    spectrum_rows_ordered = 1'b1;
    for (int j = 0; j < 4; j++) begin
      for (int k = j + 1; k < 4; k++) begin
        if (spectrum_read[j] && spectrum_read[k] && (spectrum_addr_q[j][7:6] == spectrum_addr_q[k][7:6]
            || spectrum_addr_q[j][5:0] != spectrum_addr_q[k][5:0])) begin
          spectrum_rows_ordered = 1'b0;
        end
      end
    end
  end

  spectrum_rows_of_one_cycle : assert property (
    @(posedge clk) disable iff (!reset_applied || rst_q !== 1'b0)
      spectrum_rows_ordered
  );
`endif

  assign check_ring = table_pending_q[2];

  assign read_failed = (spectrum_fail != '0) | (twiddle_fail != 2'b00);

  // ==========================================================================
  // Butterflies
  // ==========================================================================
  // Banks to points for the read data
  logic [3:0][31:0] point_q;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      case (select_source)
        SOURCE_SPECTRUM: point_q[i] <= spectrum_rdata_q[select_bank[i]];
        SOURCE_A:        point_q[i] <= buffer_a_rdata_q[select_bank[i]];
        default:         point_q[i] <= buffer_b_rdata_q[select_bank[i]];
      endcase
    end
  end

  cfr_engine_butterfly u_butterfly_0 (
    .clk      (gated_clk),
    .rotate   (1'b0),
    .a_word   (point_q[0]),
    .b_word   (point_q[1]),
    .twiddle  (twiddle_rdata_q),
    .a_result (point_result[0]),
    .b_result (point_result[1])
  );

  cfr_engine_butterfly u_butterfly_1 (
    .clk      (gated_clk),
    .rotate   (rotate),
    .a_word   (point_q[2]),
    .b_word   (point_q[3]),
    .twiddle  (twiddle_rdata_q),
    .a_result (point_result[2]),
    .b_result (point_result[3])
  );

  // ==========================================================================
  // Window pass
  // ==========================================================================
  cfr_engine_window u_window (
    .clk          (gated_clk),
    .rst          (rst_q),
    .tap_valid    (tap_valid),
    .tap_quadrant (tap_quadrant),
    .twiddle      (twiddle_rdata_q),
    .sample       (point_q[0]),
    .window_a0    (pass_a0_q),
    .window_a1    (pass_a1_q),
    .out_shift    (pass_shift_q),
    .shadow_we    (shadow_we),
    .shadow_addr  (shadow_addr),
    .shadow_wdata (shadow_wdata),
    .window_done  (window_done)
  );

endmodule
