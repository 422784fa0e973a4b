// =============================================================================
// cfr_ring_host.sv : configuration ring host, forwarding and answer checker
// =============================================================================
`timescale 1ns/1ps

package cfr_ring_pkg;

  import cfr_tb_pkg::*;

  class cfr_ring_host;


    localparam int DEPTH = 64;
    localparam int ANSWER_TIMEOUT = 400;

    // a command taken this many ring edges after the ring side last saw the
    // core in reset may still be refused
    localparam int CORE_RESET_GRACE = 6;

    // Latest first input word of the pair an answer must take, in ring edges
    // after its command's data word or after the input word of the previous
    // answer's header
    localparam int DUE_REGISTER        = 3;
    localparam int DUE_TABLE           = 4;
    localparam int DUE_GAIN            = 20;
    localparam int DUE_BEHIND_REGISTER = 2;
    localparam int DUE_BEHIND_TABLE    = 3;
    localparam int DUE_BEHIND_GAIN     = 18;

    typedef enum int {SLOT_IDLE, SLOT_IGNORED, SLOT_TAKEN, SLOT_FORWARD} slot_kind_t;

    typedef struct {
      bit          valid;
      bit          sop;
      logic [31:0] data;
      int          command;
    } word_t;

    typedef struct {
      bit          write;
      logic [15:0] addr;
      logic [31:0] wdata;
      logic [7:0]  tag;
      int          expect_answer;
      int          kind;
      int          aux;
      longint      send_clk;
      longint      send_edge;
      longint      answer_clk;
      longint      answer_edge;
      bit          done;
      bit          dropped;
      bit          late;
      logic [3:0]  op;
      logic [31:0] rdata;
    } command_t;

    word_t      tx_queue [$];
    word_t      driven;
    command_t   commands [int];
    int         next_command = 0;
    int         in_flight = 0;
    logic [7:0] next_tag = 8'h00;
    int         outstanding [$];
    int         completed [$];
    int         queued [$];

    word_t      sampled [DEPTH];
    slot_kind_t slot_kind [DEPTH];
    bit         reset_effect [DEPTH];
    bit         ring_rst_sampled [8];
    // Time of the latest edge, and of the first edge of the latest ring
    // reset that samples ring_rst_n low
    realtime    edge_time = 0.0;
    realtime    reset_time = 0.0;
    longint     edge_index = 0;
    longint     core_low_edge = -1000;
    bit         header_taken = 0;
    bit         answer_open = 0;
    logic [31:0] answer_header;
    longint     answer_words = 0;
    longint     forwarded_words = 0;
    longint     last_answer_word = -1000;
    longint     unused_word = -1000;
    longint     pairs_checked = 0;
    longint     closest_due [3] = '{1000, 1000, 1000};
    int         reset_left = RING_RESET_MIN - 1;
    int         reset_elapsed = 4;
    bit         releasing = 0;
    bit         garbage_in_reset = 1;
    word_t      after_reset [$];

    logic        ring_rst_n = 1'b0;
    logic        ring_out_valid;
    logic        ring_out_sop;
    logic [31:0] ring_out_data;
    logic        rst_n;

    function new();
      driven = '{valid: 0, sop: 0, data: 0, command: -1};
      for (int i = 0; i < DEPTH; i++) begin
        sampled[i] = '{valid: 0, sop: 0, data: 0, command: -1};
        slot_kind[i] = SLOT_IDLE;
        reset_effect[i] = 1;
      end
      for (int i = 0; i < 8; i++) ring_rst_sampled[i] = 0;
    endfunction

    // =========================================================================
    // Answer handling
    // =========================================================================
    function void finish_command(int id, logic [3:0] op, logic [31:0] rdata);
      bit allowed;
      bit near_reset;
      int expect_answer;
      commands[id].done        = 1;
      commands[id].op          = op;
      commands[id].rdata       = rdata;
      commands[id].answer_clk  = clk_cycle;
      commands[id].answer_edge = edge_index;
      in_flight--;
      near_reset = (core_low_edge >= commands[id].send_edge - CORE_RESET_GRACE);
      expect_answer = commands[id].expect_answer;
      case (expect_answer)
        EXPECT_REFUSE: allowed = (op == OP_NACK);
        EXPECT_EITHER: allowed = (op == OP_NACK) || (op == (commands[id].write ? OP_ACK : OP_RDATA));
        default:       allowed = (op == (commands[id].write ? OP_ACK : OP_RDATA)) || (near_reset && op == OP_NACK);
      endcase
      if (!allowed) begin
        fail($sformatf("ring: %s of address %04h (tag %02h) answered with opcode %h",
                       commands[id].write ? "write" : "read", commands[id].addr, commands[id].tag, op));
      end
      completed.push_back(id);
    endfunction

    function void drop_outstanding();
      while (outstanding.size() > 0) begin
        int id;
        id = outstanding.pop_front();
        commands[id].done = 1;
        commands[id].dropped = 1;
        commands[id].answer_clk = clk_cycle;
        in_flight--;
        completed.push_back(id);
      end
      answer_open = 0;
      last_answer_word = -1000;
    endfunction

    // =========================================================================
    // First free pair
    // =========================================================================
    // 0 register or unmapped, 1 spectrum or twiddle, 2 gain table
    function int due_class(logic [15:0] addr);
      if (addr[15:8] == 8'h18) return 2;
      if (addr[15:10] == 6'b000100 || addr[15:8] == 8'h14) return 1;
      return 0;
    endfunction

    function longint answer_due(int id);
      longint after_data;
      longint after_answer;
      case (due_class(commands[id].addr))
        2: begin
          after_data   = DUE_GAIN;
          after_answer = DUE_BEHIND_GAIN;
        end
        1: begin
          after_data   = DUE_TABLE;
          after_answer = DUE_BEHIND_TABLE;
        end
        default: begin
          after_data   = DUE_REGISTER;
          after_answer = DUE_BEHIND_REGISTER;
        end
      endcase
      after_data   = commands[id].send_edge + 1 + after_data;
      after_answer = last_answer_word + after_answer;
      return (after_data > after_answer) ? after_data : after_answer;
    endfunction

    function string closest_text(int due_kind);
      if (closest_due[due_kind] == 1000) return "none";
      return $sformatf("%0d", closest_due[due_kind]);
    endfunction

    // Output slot of input word a, idle and with a free input word. Two such
    // slots in a row are a pair that the oldest answer must not let pass once
    // it is due. Commands that a core reset may have cut short are left out.
    function void unused_slot(longint a);
      int     id;
      longint due;
      if (!(slot_kind[a % DEPTH] inside {SLOT_IDLE, SLOT_TAKEN})) begin
        unused_word = -1000;
        return;
      end
      if (unused_word == a - 1 && outstanding.size() > 0) begin
        id = outstanding[0];
        due = answer_due(id);
        if (core_low_edge < commands[id].send_edge - CORE_RESET_GRACE && !commands[id].dropped) begin
          pairs_checked++;
          if (a - 1 < due && due - (a - 1) < closest_due[due_class(commands[id].addr)]) begin
            closest_due[due_class(commands[id].addr)] = due - (a - 1);
          end
          if (a - 1 >= due && !commands[id].late) begin
            commands[id].late = 1;
            fail($sformatf("ring: answer to address %04h (tag %02h) due by the pair at ring edge %0d, the free pair at edge %0d passed",
                           commands[id].addr, commands[id].tag, due, a - 1));
          end
        end
      end
      unused_word = a;
    endfunction

    // =========================================================================
    // Output slot driven after edge t, whose input was sampled at edge t - 2
    // =========================================================================
    function void check_output(longint t);
      longint source;
      word_t  input_word;
      logic [31:0] expected;
      if (t < 5) return;
      if (reset_effect[t % DEPTH]) begin
        if (ring_out_valid !== 1'b0) fail($sformatf("ring: ring_out_valid high after edge %0d, inside the ring reset", t));
        answer_open = 0;
        unused_word = -1000;
        return;
      end
      source = t - 2;
      input_word = sampled[source % DEPTH];
      if (slot_kind[source % DEPTH] == SLOT_FORWARD && !reset_effect[(source + 1) % DEPTH]) begin
        expected = input_word.data;
        if (input_word.sop) expected[31:28] = input_word.data[31:28] - 4'd1;
        if (answer_open) begin
          fail($sformatf("ring: answer header %08h has no data slot, the next slot forwards a word", answer_header));
          answer_open = 0;
        end
        if (ring_out_valid !== 1'b1 || ring_out_sop !== input_word.sop || ring_out_data !== expected) begin
          fail($sformatf("ring: word sampled at ring edge %0d should leave after edge %0d as %0b/%08h, saw valid %b sop %b data %08h",
                         source, t, input_word.sop, expected, ring_out_valid, ring_out_sop, ring_out_data));
        end
        forwarded_words++;
        unused_word = -1000;
        return;
      end

      // free slot: idle or one word of an answer
      if (ring_out_valid !== 1'b1) begin
        if (answer_open) begin
          fail($sformatf("ring: answer header %08h not followed by its data word", answer_header));
          answer_open = 0;
        end
        unused_slot(source);
        return;
      end
      unused_word = -1000;
      if (ring_out_sop) begin
        if (answer_open) fail($sformatf("ring: answer header %08h followed by another header", answer_header));
        answer_open = 1;
        answer_header = ring_out_data;
        answer_words++;
        last_answer_word = source;
        if (outstanding.size() == 0) begin
          fail($sformatf("ring: answer %08h with no command outstanding", ring_out_data));
          answer_open = 0;
          return;
        end
        begin
          int id;
          id = outstanding[0];
          if (ring_out_data[31:28] != 4'hF || ring_out_data[23:16] != commands[id].tag ||
              ring_out_data[15:0] != commands[id].addr ||
              !(ring_out_data[27:24] inside {OP_ACK, OP_RDATA, OP_NACK})) begin
            fail($sformatf("ring: answer header %08h, expected hop F, tag %02h, address %04h",
                           ring_out_data, commands[id].tag, commands[id].addr));
          end
        end
      end else begin
        if (!answer_open) begin
          fail($sformatf("ring: data word %08h after edge %0d belongs to no packet", ring_out_data, t));
          return;
        end
        answer_open = 0;
        if (outstanding.size() == 0) return;
        begin
          int id;
          logic [3:0] op;
          id = outstanding.pop_front();
          op = answer_header[27:24];
          if (op != OP_RDATA && ring_out_data != 0) begin
            fail($sformatf("ring: answer %08h carries data %08h, expected zero", answer_header, ring_out_data));
          end
          finish_command(id, op, ring_out_data);
        end
      end
    endfunction

    // =========================================================================
    // Word sampled by the slice at edge a
    // =========================================================================
    function void classify(longint a, word_t word);
      int slot;
      slot = int'(a % DEPTH);
      sampled[slot] = word;
      if (reset_effect[slot]) begin
        slot_kind[slot] = SLOT_IGNORED;
        header_taken = 0;
        if (word.command >= 0 && word.sop && !commands[word.command].done) begin
          commands[word.command].done = 1;
          commands[word.command].dropped = 1;
          in_flight--;
          completed.push_back(word.command);
        end
        return;
      end
      if (!word.valid) begin
        slot_kind[slot] = SLOT_IDLE;
        header_taken = 0;
      end else if (header_taken) begin
        slot_kind[slot] = SLOT_TAKEN;
        header_taken = 0;
      end else if (word.sop && word.data[31:28] == 4'h0 &&
                   (word.data[27:24] == OP_WRITE || word.data[27:24] == OP_READ)) begin
        slot_kind[slot] = SLOT_TAKEN;
        header_taken = 1;
        if (word.command >= 0) begin
          outstanding.push_back(word.command);
          commands[word.command].send_edge = a;
        end else begin
          fail("testbench: a command header without a record");
        end
      end else begin
        slot_kind[slot] = SLOT_FORWARD;
        header_taken = 0;
      end
    endfunction

    // =========================================================================
    // Per ring edge
    // =========================================================================
    // Output ports as seen at this edge, and the core reset port
    function void clock(logic out_valid, logic out_sop, logic [31:0] out_data, logic core_rst_n);
      int slot;
      ring_out_valid = out_valid;
      ring_out_sop   = out_sop;
      ring_out_data  = out_data;
      rst_n          = core_rst_n;
      edge_index++;
      ring_cycle = edge_index;
      edge_time = $realtime;
      slot = int'(edge_index % DEPTH);

      ring_rst_sampled[edge_index % 8] = ring_rst_n;
      if (!ring_rst_n && ring_rst_sampled[(edge_index + 7) % 8]) reset_time = $realtime;
      reset_effect[slot] = (edge_index < 5) || !ring_rst_sampled[(edge_index - 4) % 8];
      if (!rst_n) core_low_edge = edge_index;

      check_output(edge_index - 1);

      if (reset_effect[slot]) drop_outstanding();
      classify(edge_index, driven);

      foreach (outstanding[o]) begin
        if (edge_index - commands[outstanding[o]].send_edge > ANSWER_TIMEOUT && !commands[outstanding[o]].dropped) begin
          fail($sformatf("ring: no answer to the command of tag %02h, address %04h, after %0d ring cycles",
                         commands[outstanding[o]].tag, commands[outstanding[o]].addr, ANSWER_TIMEOUT));
          commands[outstanding[o]].dropped = 1;
        end
      end

      // ring_rst_n and the word driven now are both sampled at the next edge
      // The slice still handles the words sampled in the four edges before
      // the reset reaches it, so traffic goes on until then. Later words are
      // ignored, and random ones test that.
      if (reset_left > 0) begin
        ring_rst_n = 1'b0;
        reset_left--;
        reset_elapsed++;
        if (reset_left == 0) releasing = 1;
      end else begin
        ring_rst_n = 1'b1;
      end
      if (!ring_rst_n && reset_elapsed <= 4) begin
        if (tx_queue.size() > 0) driven = tx_queue.pop_front();
        else driven = '{valid: 0, sop: 0, data: 0, command: -1};
      end else if (!ring_rst_n) begin
        flush_queue();
        if (garbage_in_reset && $urandom_range(1) == 1) begin
          driven = '{valid: 1, sop: 1'($urandom_range(1)), data: $urandom(), command: -1};
        end else begin
          driven = '{valid: 0, sop: 0, data: 0, command: -1};
        end
      end else begin
        if (releasing) begin
          releasing = 0;
          foreach (after_reset[w]) tx_queue.push_back(after_reset[w]);
          after_reset.delete();
        end
        if (tx_queue.size() > 0) driven = tx_queue.pop_front();
        else driven = '{valid: 0, sop: 0, data: 0, command: -1};
      end
      if (driven.command >= 0 && driven.sop) commands[driven.command].send_clk = clk_cycle;
    endfunction

    // =========================================================================
    // Calls from the tests
    // =========================================================================
    function int queue_command(bit write, logic [15:0] addr, logic [31:0] data,
                                         int expect_answer, int kind, int aux);
      command_t command;
      word_t    word;
      int       id;
      id = next_command;
      next_command++;
      command.write         = write;
      command.addr          = addr;
      command.wdata         = data;
      command.tag           = next_tag;
      command.expect_answer = expect_answer;
      command.kind          = kind;
      command.aux           = aux;
      command.send_clk      = clk_cycle;
      command.send_edge     = edge_index + tx_queue.size() + 1;
      command.answer_clk    = -1;
      command.answer_edge   = -1;
      command.done          = 0;
      command.dropped       = 0;
      command.late          = 0;
      command.op            = 4'h0;
      command.rdata         = 32'h0;
      commands[id] = command;
      queued.push_back(id);
      next_tag++;
      in_flight++;
      word.valid   = 1;
      word.sop     = 1;
      word.data    = {4'h0, write ? OP_WRITE : OP_READ, command.tag, addr};
      word.command = id;
      tx_queue.push_back(word);
      word.sop     = 0;
      word.data    = write ? data : $urandom();
      tx_queue.push_back(word);
      return id;
    endfunction

    task send(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        input int expect_answer, input int kind, input int aux, output int id);
      while (in_flight >= 4) @(ring_tick);
      id = queue_command(write, addr, data, expect_answer, kind, aux);
    endtask

    task wait_done(input int id);
      while (!commands[id].done) @(ring_tick);
    endtask

    function void queue_foreign(logic [3:0] hop, logic [3:0] op, logic [31:0] data);
      word_t word;
      word.valid   = 1;
      word.sop     = 1;
      word.data    = {hop, op, 8'($urandom()), 16'($urandom())};
      word.command = -1;
      tx_queue.push_back(word);
      word.sop     = 0;
      word.data    = data;
      tx_queue.push_back(word);
    endfunction

    function void queue_idle(int count);
      word_t word;
      word = '{valid: 0, sop: 0, data: 0, command: -1};
      for (int i = 0; i < count; i++) tx_queue.push_back(word);
    endfunction

    task drain();
      while (tx_queue.size() > 0) @(ring_tick);
    endtask

    function void flush_queue();
      foreach (tx_queue[w]) begin
        if (tx_queue[w].command >= 0 && tx_queue[w].sop && !commands[tx_queue[w].command].done) begin
          commands[tx_queue[w].command].done = 1;
          commands[tx_queue[w].command].dropped = 1;
          in_flight--;
          completed.push_back(tx_queue[w].command);
        end
      end
      tx_queue.delete();
    endfunction

    // ring_rst_n is sampled low at exactly this many edges. The words queued
    // with queue_after_reset are driven from the edge that samples it high, so
    // the fifth of them is the first the slice may take.
    function void ring_reset(int cycles);
      reset_left = cycles;
      reset_elapsed = 0;
    endfunction

    function bit in_reset();
      return reset_left > 0 || releasing;
    endfunction

    function int queue_command_after_reset(bit write, logic [15:0] addr, logic [31:0] data,
                                                     int expect_answer, int kind, int aux);
      int id;
      int position;
      position = tx_queue.size();
      id = queue_command(write, addr, data, expect_answer, kind, aux);
      after_reset.push_back(tx_queue[position]);
      after_reset.push_back(tx_queue[position + 1]);
      tx_queue.delete(position + 1);
      tx_queue.delete(position);
      return id;
    endfunction

    function void idle_after_reset(int count);
      for (int i = 0; i < count; i++) after_reset.push_back('{valid: 0, sop: 0, data: 0, command: -1});
    endfunction

    function void foreign_after_reset(logic [3:0] hop, logic [3:0] op, logic [31:0] data);
      after_reset.push_back('{valid: 1, sop: 1, data: {hop, op, 8'($urandom()), 16'($urandom())}, command: -1});
      after_reset.push_back('{valid: 1, sop: 0, data: data, command: -1});
    endfunction

    function int outstanding_count();
      return outstanding.size();
    endfunction

  endclass

endpackage
