// ============================================================================
// fakeram7_256x34.v : simulation model of the 256x34 SRAM macro
// ============================================================================
`timescale 1ns/1ps

// A bench plants a parity failure by flipping one stored bit: it sets
// fakeram7_256x34_flip::name (an instance name of the design, such as
// "u_spectrum_2" or "u_gain_table"), addr and bit, and advances request.
// Every model instance whose path holds that name as a whole part of it
// (bounded by ".", a space, a backslash or an end, so that it works on RTL
// and on flat netlists with escaped names) inverts the bit at once and
// advances hits. Likewise peek_request makes the matching instance copy the
// stored word to peek_word and advance peek_hits. The bench checks the hits,
// so a name that matches no macro, or two, fails the run. While log_on is
// set, every read (chip enable with write low) appends the instance path,
// the address and the time of its edge (in ns) to the read log.
package fakeram7_256x34_flip;
  string       name = "";
  int          addr = 0;
  int          bit_index = 0;
  int          request = 0;
  int          hits = 0;
  int          peek_request = 0;
  int          peek_hits = 0;
  logic [33:0] peek_word = 34'h0;
  bit          log_on = 0;
  string       log_path [$];
  int          log_addr [$];
  realtime     log_time [$];

  // 1 when NAME is a whole part of PATH
  function automatic bit path_has(string path, string name);
    int n;
    int p;
    bit left;
    bit right;
    n = name.len();
    p = path.len();
    if (n == 0) return 0;
    for (int i = 0; i + n <= p; i++) begin
      if (path.substr(i, i + n - 1) == name) begin
        left  = (i == 0) || (path[i - 1] == "." || path[i - 1] == " " || path[i - 1] == "\\");
        right = (i + n == p) || (path[i + n] == "." || path[i + n] == " " || path[i + n] == "\\");
        if (left && right) return 1;
      end
    end
    return 0;
  endfunction
endpackage

module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  // Starts unknown: no initial value, as the other macro models
  reg [33:0] mem [0:255];
  string     path;

  initial path = $sformatf("%m");

  // Read data is registered and holds while the macro is idle. A write
  // returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (!we_in && fakeram7_256x34_flip::log_on) begin
        fakeram7_256x34_flip::log_path.push_back(path);
        fakeram7_256x34_flip::log_addr.push_back(int'(addr_in));
        fakeram7_256x34_flip::log_time.push_back($realtime);
      end
    end
  end

  // Bit flips and peeks requested by a bench
  always @(fakeram7_256x34_flip::request) begin
    if (fakeram7_256x34_flip::path_has(path, fakeram7_256x34_flip::name)) begin
      mem[fakeram7_256x34_flip::addr[7:0]][fakeram7_256x34_flip::bit_index] =
        ~mem[fakeram7_256x34_flip::addr[7:0]][fakeram7_256x34_flip::bit_index];
      fakeram7_256x34_flip::hits = fakeram7_256x34_flip::hits + 1;
    end
  end

  always @(fakeram7_256x34_flip::peek_request) begin
    if (fakeram7_256x34_flip::path_has(path, fakeram7_256x34_flip::name)) begin
      fakeram7_256x34_flip::peek_word = mem[fakeram7_256x34_flip::addr[7:0]];
      fakeram7_256x34_flip::peek_hits = fakeram7_256x34_flip::peek_hits + 1;
    end
  end

endmodule
