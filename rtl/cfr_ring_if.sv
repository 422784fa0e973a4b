// ============================================================================
// cfr_ring_if.sv : configuration ring forwarding, command take-off, answers
// ============================================================================
module cfr_ring_if (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        core_in_reset,

  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,

  output logic        cmd_push,
  output logic [63:0] cmd_data,
  input  logic        cmd_full,

  output logic        rsp_pop,
  input  logic [33:0] rsp_data,
  input  logic        rsp_empty
);

  localparam logic [3:0] OPCODE_WRITE     = 4'h1;
  localparam logic [3:0] OPCODE_READ      = 4'h2;
  localparam logic [3:0] OPCODE_ACK       = 4'h8;
  localparam logic [3:0] OPCODE_READ_DATA = 4'h9;
  localparam logic [3:0] OPCODE_REFUSED   = 4'hA;
  localparam logic [3:0] HOP_ANSWER       = 4'hF;

  localparam logic [1:0] KIND_ACK         = 2'd0;
  localparam logic [1:0] KIND_READ_DATA   = 2'd1;

  localparam int         MAX_OUTSTANDING  = 4;
  localparam int         HEADER_DEPTH     = 8;
  localparam int         HEADER_PTR_WIDTH = $clog2(HEADER_DEPTH);
  localparam int         COUNT_WIDTH      = HEADER_PTR_WIDTH + 1;

  logic                        rst_q;
  logic                        core_in_reset_q;

  logic                        in_valid;
  logic                        in_sop;
  logic [31:0]                 in_data;
  logic                        in_for_slice;
  logic                        in_command_header;
  logic                        in_taken;
  logic                        in_free;
  logic                        in_forward_header;

  logic                        mid_valid;
  logic                        mid_sop;
  logic [31:0]                 mid_data;
  logic                        mid_taken;
  logic                        mid_command;
  logic                        mid_free;

  logic [7:0]                  header_tag     [HEADER_DEPTH];
  logic [15:0]                 header_address [HEADER_DEPTH];
  logic [HEADER_DEPTH-1:0]     header_refused;
  logic [HEADER_PTR_WIDTH-1:0] head;
  logic [HEADER_PTR_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0]      count;
  logic                        accept;
  logic                        enqueue;
  logic                        dequeue;

  logic                        head_refused;
  logic                        answer_refused;
  logic                        answer_ready;
  logic                        answer_start;
  logic                        sending_data;
  logic [3:0]                  answer_opcode;
  logic [31:0]                 answer_header;
  logic [31:0]                 answer_data;
  logic [31:0]                 answer_data_q;

  // ==========================================================================
  // Local reset and core reset copy
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    rst_q           <= rst;
    core_in_reset_q <= core_in_reset;
  end

  // ==========================================================================
  // Input register and take-off
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (rst_q) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_sop  <= ring_in_sop;
    in_data <= ring_in_data;
  end

  assign in_for_slice = in_valid
                      & in_sop
                      & (in_data[31:28] == 4'h0)
                      & ((in_data[27:24] == OPCODE_WRITE) | (in_data[27:24] == OPCODE_READ));

  // The word after a command header is its data word, whatever it holds
  assign in_command_header = in_for_slice & ~mid_command;
  assign in_taken          = in_command_header | mid_command;
  assign in_free           = ~in_valid | in_taken;
  assign in_forward_header = in_valid & in_sop & ~in_taken;

  // ==========================================================================
  // Middle stage
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (rst_q) begin
      mid_valid   <= 1'b0;
      mid_taken   <= 1'b0;
      mid_command <= 1'b0;
    end else begin
      mid_valid   <= in_valid;
      mid_taken   <= in_taken;
      mid_command <= in_command_header;
    end
    mid_sop <= in_sop;
    if (in_forward_header) begin
      mid_data <= {in_data[31:28] - 4'd1, in_data[27:0]};
    end else begin
      mid_data <= in_data;
    end
  end

  assign mid_free = ~mid_valid | mid_taken;

  // ==========================================================================
  // Command push
  // ==========================================================================

  // The middle stage holds a command header and the input stage its data.
  // Both are registers, so the FIFO takes the pair from them directly.
  assign accept  = ~core_in_reset_q & (count < COUNT_WIDTH'(MAX_OUTSTANDING)) & ~cmd_full;
  assign enqueue = mid_command & ((count != COUNT_WIDTH'(HEADER_DEPTH)) | dequeue);

  assign cmd_push = mid_command & accept & ~rst_q;
  assign cmd_data = {mid_data, in_data};

  // ==========================================================================
  // Header queue
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (enqueue) begin
      header_tag[tail]     <= mid_data[23:16];
      header_address[tail] <= mid_data[15:0];
    end
  end

  // Every header stored while the core is in reset turns into a refusal, so
  // no answer of the core after the reset is matched to an older command.
  always_ff @(posedge ring_clk) begin
    if (core_in_reset_q) begin
      header_refused <= '1;
    end else if (enqueue) begin
      header_refused[tail] <= ~accept;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst_q) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (enqueue) begin
        tail <= tail + 1'b1;
      end
      if (dequeue) begin
        head <= head + 1'b1;
      end
      if (enqueue & ~dequeue) begin
        count <= count + 1'b1;
      end else if (dequeue & ~enqueue) begin
        count <= count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Answer selection
  // ==========================================================================

  assign head_refused   = header_refused[head];
  assign answer_refused = head_refused | core_in_reset_q;
  assign answer_ready   = (count != '0) & (answer_refused | ~rsp_empty);

  // Both slots of the answer must be free, and the second one is the word
  // now in the input stage, which leaves after this one.
  assign answer_start = answer_ready & mid_free & in_free & ~sending_data & ~rst_q;
  assign dequeue      = answer_start;
  assign rsp_pop      = answer_start & ~answer_refused;

  always_comb begin
    if (answer_refused) begin
      answer_opcode = OPCODE_REFUSED;
    end else if (rsp_data[33:32] == KIND_ACK) begin
      answer_opcode = OPCODE_ACK;
    end else if (rsp_data[33:32] == KIND_READ_DATA) begin
      answer_opcode = OPCODE_READ_DATA;
    end else begin
      answer_opcode = OPCODE_REFUSED;
    end
  end

  assign answer_header = {HOP_ANSWER, answer_opcode, header_tag[head], header_address[head]};

  always_comb begin
    if (answer_opcode == OPCODE_READ_DATA) begin
      answer_data = rsp_data[31:0];
    end else begin
      answer_data = '0;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (rst_q) begin
      sending_data <= 1'b0;
    end else begin
      sending_data <= answer_start;
    end
    if (answer_start) begin
      answer_data_q <= answer_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst_q) begin
      ring_out_valid <= 1'b0;
    end else if (answer_start | sending_data) begin
      ring_out_valid <= 1'b1;
    end else begin
      ring_out_valid <= mid_valid & ~mid_taken;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_start) begin
      ring_out_sop  <= 1'b1;
      ring_out_data <= answer_header;
    end else if (sending_data) begin
      ring_out_sop  <= 1'b0;
      ring_out_data <= answer_data_q;
    end else begin
      ring_out_sop  <= mid_sop;
      ring_out_data <= mid_data;
    end
  end

endmodule
