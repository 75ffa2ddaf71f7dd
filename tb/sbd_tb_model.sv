// Skardu-SBD testbench arithmetic

`ifndef SBD_SLOTS
`define SBD_SLOTS 3
`endif

package sbd_tb_model;

  localparam int TAPS = 96;
  localparam int SLOTS = `SBD_SLOTS;
  localparam int STEPS = TAPS / SLOTS;
  localparam int BANDS = 4;
  localparam int CODES = 4;

  // slot macros
  // Every slot has a window bank and coefficient banks A and B.
  localparam int SLOT_MACROS = 3 * SLOTS;

  // kernel bubbles
  // A waiting kernel access takes a bubble after every output with three
  // slots and after every second output with four, so an output takes
  // STEPS + 1 / OUTPUTS_PER_BUBBLE cycles under continuous register traffic.
  localparam int OUTPUTS_PER_BUBBLE = (SLOTS == 4) ? 2 : 1;
  localparam int TRAFFIC_CYCLES_PER_BUBBLE = OUTPUTS_PER_BUBBLE * STEPS + 1;

  // Rates are bounded at 1.0 GHz, the slowest grade, with 1% left for the
  // edges of a measurement and the discarded samples of a stream. That is
  // 30.0 MS/s with three slots and 40.4 MS/s with four.
  localparam real MIN_MSPS = 990.0 * OUTPUTS_PER_BUBBLE / TRAFFIC_CYCLES_PER_BUBBLE;

  // latency of an idle one-sample line
  // A sample taken at an idle block has its word written to an output bank
  // STEPS + 31 cycles after its handshake.
  localparam int WRITE_DELAY = STEPS + 31;

  // ID by field: block, 0, tap slots
  localparam logic [31:0] ID_VALUE = {16'h5BD0, 8'h00, 8'(SLOTS)};
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_WEIGHT = 16'h0004;
  localparam logic [15:0] ADDR_GAIN = 16'h0008;
  localparam logic [15:0] ADDR_OFFSET = 16'h000C;
  localparam logic [15:0] ADDR_KERNEL = 16'h2000;

  localparam int WEIGHT_RESET = 'h40;
  localparam int GAIN_RESET = 'h10;
  localparam int OFFSET_RESET = 'h000;

  function automatic int round_sample(logic [15:0] raw);
    int r;
    r = (int'($signed(raw)) + 8) >>> 4;
    if (r > 2047) r = 2047;
    return r;
  endfunction

  function automatic logic [31:0] magnitude(int value);
    if (value == int'(32'h8000_0000)) return 32'h7FFF_FFFF;
    if (value < 0) return 32'(-value);
    return 32'(value);
  endfunction

  function automatic logic [31:0] envelope(int i_sum, int q_sum);
    logic [31:0] a;
    logic [31:0] q;
    logic [31:0] largest;
    logic [31:0] smallest;
    a = magnitude(i_sum);
    q = magnitude(q_sum);
    largest = (a > q) ? a : q;
    smallest = (a > q) ? q : a;
    return largest + (smallest >> 2) + (smallest >> 3);
  endfunction

  function automatic int log_compress(logic [31:0] m);
    int e;
    int f;
    if (m == 0) return 0;
    e = 31;
    while (!m[e]) e--;
    if (e >= 4) f = int'((m >> (e - 4)) & 32'hF);
    else f = int'((m << (4 - e)) & 32'hF);
    return 16 * e + f;
  endfunction

  function automatic int detect(int i_sum, int q_sum, int gain, int offset);
    int d;
    d = ((log_compress(envelope(i_sum, q_sum)) * gain) >>> 5) - offset;
    if (d < 0) d = 0;
    if (d > 255) d = 255;
    return d;
  endfunction

  function automatic int compound(int d0, int d1, int d2, int d3, bit mode,
                                  int w0, int w1, int w2, int w3);
    int total;
    int smallest;
    if (mode) begin
      smallest = d0;
      if (d1 < smallest) smallest = d1;
      if (d2 < smallest) smallest = d2;
      if (d3 < smallest) smallest = d3;
      return smallest;
    end
    total = (w0 * d0 + w1 * d1 + w2 * d2 + w3 * d3) >>> 8;
    return (total > 255) ? 255 : total;
  endfunction

  function automatic logic [15:0] kernel_address(int code, int band, int tap);
    return ADDR_KERNEL + 16'(code * 'h200 + band * 'h80 + tap);
  endfunction

  // first and last tap of every slot
  function automatic bit slot_edge_tap(int tap);
    return tap % STEPS == 0 || tap % STEPS == STEPS - 1;
  endfunction

endpackage
