// ============================================================================
// evansite_cfr.sv : crest factor reduction slice, top level
// ============================================================================
module evansite_cfr #(
  parameter int NUM_GENERATORS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        frame_sync,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_clk;
  logic rst_ring;
  logic core_in_reset;
  logic ring_in_reset;

  cfr_reset_sync u_clk_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst_clk)
  );

  cfr_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (rst_ring)
  );

  // Each domain sees the other's reset, so a reset of one domain alone still
  // empties both crossings and ends the commands in flight.
  cfr_sync u_core_reset_to_ring (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (rst_clk),
    .q   (core_in_reset)
  );

  cfr_sync u_ring_reset_to_core (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_ring),
    .q   (ring_in_reset)
  );

  logic ring_side_rst;
  logic core_side_rst;

  assign ring_side_rst = rst_ring | core_in_reset;
  assign core_side_rst = rst_clk | ring_in_reset;

  // ==========================================================================
  // Ring interface and crossings
  // ==========================================================================
  logic        cmd_push;
  logic [63:0] cmd_wr_data;
  logic        cmd_full;
  logic        cmd_pop;
  logic [63:0] cmd_rd_data;
  logic        cmd_empty;
  logic        rsp_push;
  logic [33:0] rsp_wr_data;
  logic        rsp_full;
  logic        rsp_pop;
  logic [33:0] rsp_rd_data;
  logic        rsp_empty;

  cfr_ring_if u_ring_if (
    .ring_clk       (ring_clk),
    .rst            (rst_ring),
    .core_in_reset  (core_in_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .cmd_push       (cmd_push),
    .cmd_data       (cmd_wr_data),
    .cmd_full       (cmd_full),
    .rsp_pop        (rsp_pop),
    .rsp_data       (rsp_rd_data),
    .rsp_empty      (rsp_empty)
  );

  cfr_async_fifo #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_cmd_fifo (
    .wr_clk  (ring_clk),
    .wr_rst  (ring_side_rst),
    .push    (cmd_push),
    .wr_data (cmd_wr_data),
    .full    (cmd_full),
    .rd_clk  (clk),
    .rd_rst  (core_side_rst),
    .pop     (cmd_pop),
    .rd_data (cmd_rd_data),
    .empty   (cmd_empty)
  );

  cfr_async_fifo #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_rsp_fifo (
    .wr_clk  (clk),
    .wr_rst  (core_side_rst),
    .push    (rsp_push),
    .wr_data (rsp_wr_data),
    .full    (rsp_full),
    .rd_clk  (ring_clk),
    .rd_rst  (ring_side_rst),
    .pop     (rsp_pop),
    .rd_data (rsp_rd_data),
    .empty   (rsp_empty)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic [31:0] threshold;
  logic        gain_req;
  logic        gain_write;
  logic [7:0]  gain_addr;
  logic [31:0] gain_wdata;
  logic        gain_done;
  logic [31:0] gain_rdata;
  logic        peak_cancelled;
  logic        peak_dropped;
  logic        peak_blocked;
  logic        plan_change;
  logic [15:0] window_a0;
  logic [15:0] window_a1;
  logic [3:0]  out_shift;
  logic        table_req;
  logic        table_write;
  logic        table_twiddle;
  logic [9:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        engine_busy;
  logic        kernel_ready;
  logic        kernel_valid;
  logic [7:0]  swap_count;
  logic        regen_done;
  logic        out_saturated;
  logic [1:0]  write_parity;
  logic        parity_enable;
  logic [1:0]  parity_invert;
  logic [1:0]  engine_check_fail;
  logic [10:0] engine_check_address;
  logic        engine_check_ring;
  logic [1:0]  gain_check_fail;
  logic [7:0]  gain_check_address;

  cfr_config #(
    .NUM_GENERATORS (NUM_GENERATORS)
  ) u_config (
    .clk                  (clk),
    .rst                  (rst_clk),
    .ring_in_reset        (ring_in_reset),
    .cmd_pop              (cmd_pop),
    .cmd_data             (cmd_rd_data),
    .cmd_empty            (cmd_empty),
    .rsp_push             (rsp_push),
    .rsp_data             (rsp_wr_data),
    .rsp_full             (rsp_full),
    .threshold            (threshold),
    .gain_req             (gain_req),
    .gain_write           (gain_write),
    .gain_addr            (gain_addr),
    .gain_wdata           (gain_wdata),
    .gain_done            (gain_done),
    .gain_rdata           (gain_rdata),
    .peak_cancelled       (peak_cancelled),
    .peak_dropped         (peak_dropped),
    .peak_blocked         (peak_blocked),
    .plan_change          (plan_change),
    .window_a0            (window_a0),
    .window_a1            (window_a1),
    .out_shift            (out_shift),
    .table_req            (table_req),
    .table_write          (table_write),
    .table_twiddle        (table_twiddle),
    .table_addr           (table_addr),
    .table_wdata          (table_wdata),
    .table_done           (table_done),
    .table_rdata          (table_rdata),
    .engine_busy          (engine_busy),
    .kernel_ready         (kernel_ready),
    .kernel_valid         (kernel_valid),
    .swap_count           (swap_count),
    .regen_done           (regen_done),
    .out_saturated        (out_saturated),
    .write_parity         (write_parity),
    .parity_enable        (parity_enable),
    .parity_invert        (parity_invert),
    .engine_check_fail    (engine_check_fail),
    .engine_check_address (engine_check_address),
    .engine_check_ring    (engine_check_ring),
    .gain_check_fail      (gain_check_fail),
    .gain_check_address   (gain_check_address)
  );

  // ==========================================================================
  // Kernel engine
  // ==========================================================================
  logic        frame_sync_s2;
  logic        active_sel;
  logic        shadow_we;
  logic [6:0]  shadow_addr;
  logic [63:0] shadow_wdata;

  cfr_kernel_engine u_engine (
    .clk                (clk),
    .rst                (rst_clk),
    .scan_en            (scan_en),
    .frame_sync_s2      (frame_sync_s2),
    .active_sel         (active_sel),
    .kernel_valid       (kernel_valid),
    .shadow_we          (shadow_we),
    .shadow_addr        (shadow_addr),
    .shadow_wdata       (shadow_wdata),
    .plan_change        (plan_change),
    .window_a0          (window_a0),
    .window_a1          (window_a1),
    .out_shift          (out_shift),
    .table_req          (table_req),
    .table_write        (table_write),
    .table_twiddle      (table_twiddle),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_write_parity (write_parity),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .engine_busy        (engine_busy),
    .kernel_ready       (kernel_ready),
    .swap_count         (swap_count),
    .regen_done         (regen_done),
    .parity_enable      (parity_enable),
    .parity_invert      (parity_invert),
    .check_fail         (engine_check_fail),
    .check_address      (engine_check_address),
    .check_ring         (engine_check_ring)
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================
  logic                            peak_found;
  logic                            peak_lane;
  logic                            gain_forced;
  logic                            input_valid;
  logic [63:0]                     input_pair;
  logic [31:0]                     peak_error;
  logic [NUM_GENERATORS-1:0]       grant;
  logic                            grant_lane;
  logic                            grant_sel;
  logic                            delayed_valid;
  logic [63:0]                     delayed_pair;
  logic [NUM_GENERATORS-1:0][71:0] contribution;
  logic [NUM_GENERATORS-1:0]       contribution_valid;

  cfr_peak_detect u_detect (
    .clk                (clk),
    .rst                (rst_clk),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .frame_sync         (frame_sync),
    .frame_sync_s2      (frame_sync_s2),
    .threshold          (threshold),
    .gain_req           (gain_req),
    .gain_write         (gain_write),
    .gain_addr          (gain_addr),
    .gain_wdata         (gain_wdata),
    .gain_write_parity  (write_parity),
    .gain_done          (gain_done),
    .gain_rdata         (gain_rdata),
    .peak_found         (peak_found),
    .peak_lane          (peak_lane),
    .gain_forced        (gain_forced),
    .input_valid        (input_valid),
    .input_pair         (input_pair),
    .peak_error         (peak_error),
    .parity_enable      (parity_enable),
    .parity_invert      (parity_invert),
    .gain_check_fail    (gain_check_fail),
    .gain_check_address (gain_check_address)
  );

  cfr_allocator #(
    .NUM_GENERATORS (NUM_GENERATORS)
  ) u_alloc (
    .clk            (clk),
    .rst            (rst_clk),
    .peak_found     (peak_found),
    .peak_lane      (peak_lane),
    .gain_forced    (gain_forced),
    .kernel_valid   (kernel_valid),
    .active_sel     (active_sel),
    .grant          (grant),
    .grant_lane     (grant_lane),
    .grant_sel      (grant_sel),
    .peak_cancelled (peak_cancelled),
    .peak_dropped   (peak_dropped),
    .peak_blocked   (peak_blocked)
  );

  for (genvar index = 0; index < NUM_GENERATORS; index++) begin : gen_pulse
    cfr_pulse_gen u_pulse_gen (
      .clk                (clk),
      .rst                (rst_clk),
      .scan_en            (scan_en),
      .grant              (grant[index]),
      .grant_lane         (grant_lane),
      .grant_sel          (grant_sel),
      .peak_error         (peak_error),
      .active_sel         (active_sel),
      .shadow_we          (shadow_we),
      .shadow_addr        (shadow_addr),
      .shadow_wdata       (shadow_wdata),
      .contribution       (contribution[index]),
      .contribution_valid (contribution_valid[index])
    );
  end

  cfr_delay_line u_delay (
    .clk           (clk),
    .rst           (rst_clk),
    .scan_en       (scan_en),
    .input_valid   (input_valid),
    .input_pair    (input_pair),
    .delayed_valid (delayed_valid),
    .delayed_pair  (delayed_pair)
  );

  cfr_output #(
    .NUM_GENERATORS (NUM_GENERATORS)
  ) u_output (
    .clk                (clk),
    .rst                (rst_clk),
    .delayed_valid      (delayed_valid),
    .delayed_pair       (delayed_pair),
    .contribution       (contribution),
    .contribution_valid (contribution_valid),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_saturated      (out_saturated)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The chains are stitched in the layout, which rewires these outputs.
  assign scan_out = '0;

endmodule
