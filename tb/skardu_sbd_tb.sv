// Skardu-SBD top-level testbench

`timescale 1ns / 1ps

`ifndef SBD_TOP
`define SBD_TOP skardu_sbd
`endif

module skardu_sbd_tb;

  import sbd_tb_model::*;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SCRIPT = 3;

  localparam int KERNEL_RANDOM = 0;
  localparam int KERNEL_VIRUS = 1;
  localparam int KERNEL_SMALL = 2;

  localparam int VECTOR_DEPTH = 4096;
  localparam logic [3:0] RECORD_WRITE = 4'h1;
  localparam logic [3:0] RECORD_SAMPLE = 4'h2;
  localparam logic [3:0] RECORD_WORD = 4'h3;
  localparam logic [3:0] RECORD_DRAIN = 4'h4;
  localparam logic [3:0] RECORD_HEADER = 4'hA;
  localparam logic [3:0] RECORD_END = 4'hF;
  localparam logic [15:0] VECTOR_MAGIC = 16'h5BD0;
  localparam int HELD_LINE_SAMPLES = 2060;
  localparam int HELD_SHORT_LINES = 22;
  localparam int TEST_MODE_LINES = 20;
  localparam int TEST_MODE_WORDS = 2;

  // test_mode timing
  // The output stage registers test_mode, so its bank writes and reads follow the value
  // of the cycle before. A word waiting in a bank is read in the cycle after test_mode
  // falls and reaches res_valid two cycles later.
  localparam int RESUME_DELAY = 3;

  // test_mode windows
  // A one-sample line taken at an idle block has its word written to the output bank
  // WRITE_DELAY cycles after the cycle of its rf handshake. Lines 40 cycles apart find
  // it idle. Windows open from T - 3, so that the output stage sees them open from T - 2.
  localparam int WINDOW_LINE_GAP = 39;
  localparam int WINDOW_FIRST = -3;
  localparam int WINDOW_LAST = 6;
  localparam int WINDOW_LENGTHS [3] = '{1, 2, 4};

  localparam int VIRUS_CYCLE_CAP = 20000;
  localparam int VIRUS_PACED_TAPS = 25;
  localparam int VIRUS_PACE = 39;
  localparam int VIRUS_END_MARGIN = 20;

  // resets at their minimum length
  // The core reset covers its synchronizer, one reset edge and three cycles of the
  // nominal 4 ns cfg_clk, so its length in clk cycles follows from the clk period.
  localparam real CFG_NOMINAL_NS = 4.0;
  localparam int PORT_RESET_MINIMUM = 8;

  // The core raises ack_level for a register access two synchronizer edges and one
  // decode cycle after the first clk edge that sees req_level high.
  localparam int ACK_EDGES = 3;

  // Each of a kernel write's two bubbles can wait OUTPUTS_PER_BUBBLE outputs while
  // samples stream, so the reset sweeps across a write are that much longer than
  // with a bubble after every output.
  localparam int KERNEL_WAIT_EXTRA = 2 * (OUTPUTS_PER_BUBBLE - 1) * STEPS;

  // An idle kernel write reads its bank word in the bubble after the decode, gets it
  // three edges later and writes it back in the bubble after the merge, so the core
  // grants the write bubble six edges after it would acknowledge a register.
  localparam int KERNEL_WRITE_EDGES = ACK_EDGES + 6;

  // kernel writes across a core reset
  localparam int WRITE_IDLE = 0;
  localparam int WRITE_STREAMING = 1;
  localparam int WRITE_RELEASED = 2;
  localparam int WRITE_LEAD_FIRST = -2;
  localparam int WRITE_LEAD_LAST = 4;
  localparam int WRITE_LINE_SAMPLES = 24;

  typedef struct {
    logic [15:0] data;
    bit first;
    bit last;
    logic [1:0] code;
    int gap;
  } sample_t;

  typedef struct packed {
    logic [31:0] data;
    logic first;
    logic last;
    logic [3:0] keep;
  } word_t;

  // clocks
  real clk_period;
  real cfg_period;
  real cfg_phase;
  real cfg_stretch;
  logic clk;
  logic cfg_clk;
  realtime clk_rise;
  realtime cfg_rise;
  longint clk_cycles;

  initial begin
    clk_period = 1.0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    clk = 1'b0;
    clk_rise = 0.0;
    forever begin
      #(clk_period / 2.0);
      clk_rise = $realtime;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // Run the port clock 0.05% slow with a non-integer phase so that its edges walk across
  // every position of the core clock during a run. A test may lengthen the low phase of
  // one cycle by cfg_stretch to move the edges against clk.
  initial begin
    cfg_period = 4.002;
    cfg_phase = 1.37;
    cfg_stretch = 0.0;
    cfg_clk = 1'b0;
    cfg_rise = 0.0;
    #(cfg_phase);
    forever begin
      cfg_rise = $realtime;
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0 + cfg_stretch);
      cfg_stretch = 0.0;
    end
  end

  initial clk_cycles = 0;
  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // design
  logic rst_n;
  logic rf_valid;
  logic rf_ready;
  logic [15:0] rf_data;
  logic rf_first;
  logic rf_last;
  logic [1:0] rf_code;
  logic res_valid;
  logic res_ready;
  logic [31:0] res_data;
  logic res_first;
  logic res_last;
  logic [3:0] res_keep;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_error;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  `SBD_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .rf_valid(rf_valid),
    .rf_ready(rf_ready),
    .rf_data(rf_data),
    .rf_first(rf_first),
    .rf_last(rf_last),
    .rf_code(rf_code),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_first(res_first),
    .res_last(res_last),
    .res_keep(res_keep),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error reporting
  int errors;
  string test_name;
  bit verbose;

  initial begin
    errors = 0;
    verbose = $test$plusargs("verbose");
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == 40) $display("further errors are counted but not printed");
  endfunction

  function automatic void say(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // scoreboard

  int kernel_i[CODES][BANDS][TAPS];
  int kernel_q[CODES][BANDS][TAPS];
  bit kernel_known[CODES][BANDS][TAPS];
  bit tap_read_back[BANDS][TAPS];
  bit tap_in_result[BANDS][TAPS];

  bit sb_mode;
  int sb_weight[BANDS];
  int sb_gain[BANDS];
  int sb_offset[BANDS];

  bit sb_open;
  int sb_code;
  int sb_window[TAPS];
  int sb_pending[4];
  int sb_count;
  bit sb_first_word;
  int sb_open_words;
  word_t expected[$];
  logic [3:0] expected_care[$];
  bit expected_defined[$];
  logic [3:0] sb_care;
  bit sb_dont_care;
  word_t vector_words[$];
  bit vector_mode;
  longint words_seen;
  longint results_made;
  longint words_made;

  function automatic void sb_settings_reset();
    sb_mode = 1'b0;
    for (int b = 0; b < BANDS; b++) begin
      sb_weight[b] = WEIGHT_RESET;
      sb_gain[b] = GAIN_RESET;
      sb_offset[b] = OFFSET_RESET;
    end
  endfunction

  function automatic void sb_core_reset();
    sb_settings_reset();
    sb_open = 1'b0;
    sb_count = 0;
    sb_care = 4'h0;
    sb_open_words = 0;
    expected.delete();
    expected_care.delete();
    expected_defined.delete();
  endfunction

  initial begin
    for (int c = 0; c < CODES; c++)
      for (int b = 0; b < BANDS; b++)
        for (int k = 0; k < TAPS; k++) begin
          kernel_i[c][b][k] = 0;
          kernel_q[c][b][k] = 0;
          kernel_known[c][b][k] = 1'b0;
          tap_read_back[b][k] = 1'b0;
          tap_in_result[b][k] = 1'b0;
        end
    for (int k = 0; k < TAPS; k++) sb_window[k] = 0;
    for (int i = 0; i < 4; i++) sb_pending[i] = 0;
    sb_code = 0;
    sb_first_word = 1'b0;
    sb_dont_care = 1'b0;
    vector_mode = 1'b0;
    words_seen = 0;
    results_made = 0;
    words_made = 0;
    sb_core_reset();
  end

  function automatic bit is_kernel(logic [15:0] addr);
    return addr >= 16'h2000 && addr < 16'h2800 && addr[6:0] < 7'd96;
  endfunction

  function automatic void sb_write(logic [15:0] addr, logic [31:0] data);
    int code;
    int band;
    int tap;
    if (addr == ADDR_CTRL) sb_mode = data[0];
    else if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + 4) sb_weight[addr - ADDR_WEIGHT] = int'(data[7:0]);
    else if (addr >= ADDR_GAIN && addr < ADDR_GAIN + 4) sb_gain[addr - ADDR_GAIN] = int'(data[7:0]);
    else if (addr >= ADDR_OFFSET && addr < ADDR_OFFSET + 4) sb_offset[addr - ADDR_OFFSET] = int'(data[11:0]);
    else if (is_kernel(addr) && test_mode !== 1'b1) begin
      code = int'(addr[10:9]);
      band = int'(addr[8:7]);
      tap = int'(addr[6:0]);
      kernel_i[code][band][tap] = int'($signed(data[11:0]));
      kernel_q[code][band][tap] = int'($signed(data[27:16]));
      kernel_known[code][band][tap] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] kernel_word(int code, int band, int tap);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'(kernel_i[code][band][tap]);
    q_part = 16'(kernel_q[code][band][tap]);
    return {q_part, i_part};
  endfunction

  function automatic int sb_result();
    int d[BANDS];
    int i_sum;
    int q_sum;
    for (int b = 0; b < BANDS; b++) begin
      i_sum = 0;
      q_sum = 0;
      for (int k = 0; k < TAPS; k++) begin
        if (sb_window[k] != 0) begin
          if (!kernel_known[sb_code][b][k] && !sb_dont_care)
            fail($sformatf("testbench fault: code %0d band %0d tap %0d used before it was written", sb_code, b, k));
          i_sum += kernel_i[sb_code][b][k] * sb_window[k];
          q_sum += kernel_q[sb_code][b][k] * sb_window[k];
          if (!sb_dont_care && (kernel_i[sb_code][b][k] != 0 || kernel_q[sb_code][b][k] != 0))
            tap_in_result[b][k] = 1'b1;
        end
      end
      d[b] = detect(i_sum, q_sum, sb_gain[b], sb_offset[b]);
    end
    return compound(d[0], d[1], d[2], d[3], sb_mode, sb_weight[0], sb_weight[1], sb_weight[2], sb_weight[3]);
  endfunction

  function automatic void sb_emit(bit last);
    word_t word;
    word.data = 32'h0;
    for (int i = 0; i < sb_count; i++) word.data[8 * i +: 8] = 8'(sb_pending[i]);
    word.first = sb_first_word;
    word.last = last;
    word.keep = last ? 4'((1 << sb_count) - 1) : 4'hF;
    expected.push_back(word);
    expected_care.push_back(sb_care);
    expected_defined.push_back(1'b1);
    words_made++;
    sb_count = 0;
    sb_care = 4'h0;
    sb_first_word = 1'b0;
  endfunction

  function automatic void sb_sample(logic [15:0] data, bit first, bit last, logic [1:0] code);
    int x;
    x = round_sample(data);
    if (first) begin
      if (sb_open) sb_emit(1'b1);
      sb_open = 1'b1;
      sb_open_words = 0;
      sb_code = int'(code);
      for (int k = 0; k < TAPS; k++) sb_window[k] = 0;
      sb_count = 0;
      sb_care = 4'h0;
      sb_first_word = 1'b1;
    end else if (!sb_open) begin
      return;
    end
    for (int k = TAPS - 1; k > 0; k--) sb_window[k] = sb_window[k - 1];
    sb_window[0] = x;
    if (sb_count == 4) begin
      sb_emit(1'b0);
      sb_open_words++;
    end
    sb_pending[sb_count] = sb_result();
    sb_care[sb_count] = !sb_dont_care;
    sb_count++;
    results_made++;
    if (last) begin
      sb_emit(1'b1);
      sb_open = 1'b0;
      sb_open_words = 0;
    end
  endfunction

  function automatic string word_text(word_t word);
    return $sformatf("%08h first %0d last %0d keep %4b", word.data, word.first, word.last, word.keep);
  endfunction

  // mark a word whose bank write was blocked, by its number counted from the start
  function automatic void sb_lose_data(longint word);
    longint position;
    position = word - (words_made - expected.size());
    if (position < 0 || position >= expected.size()) fail($sformatf("testbench fault: word %0d is not waiting", word));
    else expected_defined[position] = 1'b0;
  endfunction

  // Bytes whose result was made while the kernel was being written are compared only
  // where the word's flags are concerned, because either coefficient value is allowed.
  // A word whose bank write was blocked keeps only its flags and its place.
  function automatic void sb_check(word_t seen);
    word_t wanted;
    logic [3:0] care;
    words_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result word %s", word_text(seen)));
    end else begin
      wanted = expected.pop_front();
      care = expected_care.pop_front();
      for (int i = 0; i < 4; i++)
        if (!care[i] && wanted.keep[i]) wanted.data[8 * i +: 8] = seen.data[8 * i +: 8];
      if (!expected_defined.pop_front()) wanted.data = seen.data;
      if (seen !== wanted)
        fail($sformatf("result word %0d: seen %s, expected %s", words_seen, word_text(seen), word_text(wanted)));
    end
    if (vector_mode) begin
      if (vector_words.size() == 0) begin
        fail($sformatf("result word %s is beyond the vector file", word_text(seen)));
      end else begin
        wanted = vector_words.pop_front();
        if (seen !== wanted)
          fail($sformatf("vector word %0d: seen %s, file %s", words_seen, word_text(seen), word_text(wanted)));
      end
    end
  endfunction

  // core clock monitor

  // Every value is sampled at the falling edge, half a cycle before the rising edge at
  // which a transfer completes, because the bench drives inputs a quarter cycle after
  // the rising edge and the design changes its outputs only at the rising edge.
  bit clk_armed;
  int core_low_edges;
  int core_high_edges;
  realtime core_fall_time;
  realtime core_rise_time;
  bit res_waiting;
  word_t res_held;
  bit rf_taken;
  longint rf_count;
  realtime rf_time;
  longint rf_cycle;
  longint res_rise_cycle;
  bit res_valid_before;
  bit release_seen;
  bit offered_at_release;

  initial begin
    clk_armed = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    res_waiting = 1'b0;
    res_held = '0;
    rf_taken = 1'b0;
    rf_count = 0;
    rf_time = 0.0;
    rf_cycle = 0;
    res_rise_cycle = 0;
    res_valid_before = 1'b0;
    release_seen = 1'b0;
    offered_at_release = 1'b0;
  end

  always @(negedge clk) begin
    int low_next;
    int high_next;
    word_t word;

    // check outputs after the edge just passed
    if (clk_armed) begin
      if (core_low_edges >= 3 && (rf_ready || res_valid))
        fail($sformatf("rf_ready %0d res_valid %0d after edge k+%0d of the core reset", rf_ready, res_valid, core_low_edges - 1));
      if (core_high_edges >= 1 && core_high_edges <= 3 && release_seen && (rf_ready || res_valid))
        fail($sformatf("rf_ready %0d res_valid %0d after edge j+%0d of the core reset release", rf_ready, res_valid, core_high_edges - 1));
      if (core_high_edges == 4 && release_seen && !rf_ready)
        fail("rf_ready did not rise at edge j+3 after the core reset");
      if (res_waiting && core_low_edges <= 2) begin
        word = {res_data, res_first, res_last, res_keep};
        if (!res_valid) fail("res_valid fell before the word was taken");
        else if (word !== res_held) fail($sformatf("result word changed from %s to %s before it was taken", word_text(res_held), word_text(word)));
      end
    end

    // count reset edges up to the coming edge
    low_next = rst_n ? 0 : core_low_edges + 1;
    high_next = rst_n ? core_high_edges + 1 : 0;
    if (low_next >= 4 && clk_armed) release_seen = 1'b1;
    if (high_next == 1) offered_at_release = release_seen && rf_valid;
    if (!rst_n) offered_at_release = 1'b0;

    // drop the model state when the core logic enters reset
    if (low_next == 4 && clk_armed) begin
      if (verbose) $display("%0.1f ns: core logic in reset, %0d expected words dropped", $realtime + clk_period / 2.0, expected.size());
      sb_core_reset();
    end

    // sample handshake
    if (clk_armed && rf_valid && rf_ready) begin
      if (low_next >= 4) fail($sformatf("sample accepted at edge k+%0d of the core reset", low_next - 1));
      else sb_sample(rf_data, rf_first, rf_last, rf_code);
      if (verbose) $display("%0.1f ns: sample %04h first %0d last %0d code %0d, %0d words expected", $realtime + clk_period / 2.0, rf_data, rf_first, rf_last, rf_code, expected.size());
      rf_taken = 1'b1;
      rf_count++;
      rf_time = $realtime + clk_period / 2.0;
      rf_cycle = clk_cycles;
      // a sample offered from the first cycle after the release is taken at edge j+4
      if (offered_at_release && high_next != 5)
        fail($sformatf("first sample after the core reset taken at edge j+%0d, expected j+4", high_next - 1));
      offered_at_release = 1'b0;
    end

    // result handshake
    if (clk_armed && res_valid && res_ready) begin
      if (low_next >= 4) fail($sformatf("result word taken at edge k+%0d of the core reset", low_next - 1));
      else sb_check({res_data, res_first, res_last, res_keep});
      if (verbose) $display("%0.1f ns: word %s", $realtime + clk_period / 2.0, word_text({res_data, res_first, res_last, res_keep}));
    end
    if (res_valid && !res_valid_before) res_rise_cycle = clk_cycles;
    res_valid_before = res_valid;
    res_waiting = clk_armed && res_valid && !res_ready;
    res_held = {res_data, res_first, res_last, res_keep};

    if (low_next >= 3) clk_armed = 1'b1;
    core_low_edges = low_next;
    core_high_edges = high_next;
  end

  // port clock monitor

  bit cfg_armed;
  int port_low_edges;
  int port_high_edges;
  bit cfg_ack_before;
  bit port_release_seen;
  realtime cfg_ack_time;
  longint cfg_acks;

  initial begin
    cfg_acks = 0;
    cfg_armed = 1'b0;
    port_low_edges = 0;
    port_high_edges = 0;
    cfg_ack_before = 1'b0;
    port_release_seen = 1'b0;
    cfg_ack_time = 0.0;
  end

  always @(negedge cfg_clk) begin
    int low_next;
    int high_next;

    // check cfg_ack after the edge just passed
    if (cfg_armed) begin
      if (port_low_edges >= 3 && cfg_ack)
        fail($sformatf("cfg_ack high after edge k+%0d of the port reset", port_low_edges - 1));
      if (port_high_edges >= 1 && port_high_edges <= 3 && port_release_seen && cfg_ack)
        fail($sformatf("cfg_ack high after edge j+%0d of the port reset release", port_high_edges - 1));
    end

    // count reset edges up to the coming edge
    low_next = cfg_rst_n ? 0 : port_low_edges + 1;
    high_next = cfg_rst_n ? port_high_edges + 1 : 0;
    if (low_next >= 4 && cfg_armed) port_release_seen = 1'b1;

    // acknowledge handshake
    if (cfg_armed && cfg_ack) begin
      cfg_ack_time = $realtime + cfg_period / 2.0;
      cfg_acks++;
      if (low_next >= 4) fail($sformatf("cfg_ack at edge k+%0d of the port reset", low_next - 1));
      if (cfg_ack_before) fail("cfg_ack high for more than one cycle");
      if (!cfg_req) fail("cfg_ack without a request");
      if (cfg_write && cfg_rdata != 32'h0) fail($sformatf("cfg_rdata %08h on a write acknowledge", cfg_rdata));
      // An access completed just before a core reset may still be acknowledged, but never
      // 10 port cycles into the reset, by which time its acknowledge has crossed over.
      if (!rst_n && core_low_edges > 0 && ($realtime - core_fall_time) > 10.0 * cfg_period)
        fail("cfg_ack while the core has been in reset for 10 cfg_clk cycles");
    end
    cfg_ack_before = cfg_armed && cfg_ack;
    if (verbose && cfg_ack) $display("%0.1f ns: cfg_ack rdata %08h error %0d for %s %04h", $realtime + cfg_period / 2.0, cfg_rdata, cfg_error, cfg_write ? "write" : "read", cfg_addr);

    if (low_next >= 3) cfg_armed = 1'b1;
    port_low_edges = low_next;
    port_high_edges = high_next;
  end

  // check outputs change only at their own rising edge
  always @(rf_ready or res_valid or res_data or res_first or res_last or res_keep)
    if (clk_armed && ($realtime - clk_rise) > 0.001)
      fail($sformatf("a core output changed %0.3f ns after the clk edge", $realtime - clk_rise));

  always @(cfg_ack or cfg_rdata or cfg_error)
    if (cfg_armed && ($realtime - cfg_rise) > 0.001)
      fail($sformatf("a port output changed %0.3f ns after the cfg_clk edge", $realtime - cfg_rise));

  // drivers

  sample_t rf_queue[$];
  bit random_inputs;
  bit rf_offering;
  int rf_gap_left;
  int res_mode;
  int res_percent;

  initial begin
    random_inputs = 1'b0;
    rf_offering = 1'b0;
    rf_gap_left = -1;
    res_mode = READY_HIGH;
    res_percent = 100;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    rf_valid = 1'b0;
    rf_data = 16'h0;
    rf_first = 1'b0;
    rf_last = 1'b0;
    rf_code = 2'd0;
    res_ready = 1'b0;
  end

  task automatic drive_rf_idle();
    rf_valid = 1'b0;
    rf_data = 16'($urandom);
    rf_first = 1'($urandom);
    rf_last = 1'($urandom);
    rf_code = 2'($urandom);
  endtask

  // drive samples
  initial begin
    forever begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (rf_taken) begin
        rf_taken = 1'b0;
        rf_offering = 1'b0;
        if (rf_queue.size() > 0) void'(rf_queue.pop_front());
      end
      if (random_inputs) begin
        drive_rf_idle();
        rf_valid = 1'($urandom);
      end else if (rf_queue.size() == 0) begin
        drive_rf_idle();
      end else if (!rf_offering && rf_gap_left != 0 && (rf_gap_left > 0 || rf_queue[0].gap > 0)) begin
        if (rf_gap_left < 0) rf_gap_left = rf_queue[0].gap;
        rf_gap_left--;
        drive_rf_idle();
      end else begin
        rf_gap_left = -1;
        rf_offering = 1'b1;
        rf_valid = 1'b1;
        rf_data = rf_queue[0].data;
        rf_first = rf_queue[0].first;
        rf_last = rf_queue[0].last;
        rf_code = rf_queue[0].code;
      end
    end
  end

  // drive result ready
  initial begin
    forever begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (random_inputs) res_ready = 1'($urandom);
      else if (res_mode == READY_HIGH) res_ready = 1'b1;
      else if (res_mode == READY_LOW) res_ready = 1'b0;
      else if (res_mode == READY_RANDOM) res_ready = ($urandom_range(99) < res_percent);
    end
  end

  // register port host

  realtime cfg_drive_time;
  bit cfg_hold_on_reset;
  bit host_busy;
  longint accesses;

  initial begin
    cfg_drive_time = -1.0;
    cfg_hold_on_reset = 1'b0;
    host_busy = 1'b0;
    accesses = 0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'h0;
    cfg_wdata = 32'h0;
  end

  // One access. The request is raised a quarter cycle after a cfg_clk edge and held until
  // cfg_ack, or until the port has been in reset for three edges unless cfg_hold_on_reset
  // is set. With chain set the request stays high for the next call, which must follow
  // at once (back-to-back access).
  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done,
                            input bit chain = 1'b0);
    int waited;
    int low;
    if ($realtime != cfg_drive_time) begin
      @(posedge cfg_clk);
      #(cfg_period / 4.0);
    end
    host_busy = 1'b1;
    if (verbose) $display("%0.1f ns: cfg_req %s %04h %08h", $realtime, write ? "write" : "read", addr, wdata);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    done = 1'b0;
    error = 1'b0;
    rdata = 32'h0;
    waited = 0;
    low = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack) begin
        rdata = cfg_rdata;
        error = cfg_error;
        done = 1'b1;
        break;
      end
      low = cfg_rst_n ? 0 : low + 1;
      if (low >= 3 && !cfg_hold_on_reset) break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no cfg_ack for %s of %04h", write ? "write" : "read", addr));
        break;
      end
    end
    @(posedge cfg_clk);
    #(cfg_period / 4.0);
    cfg_drive_time = $realtime;
    if (!(chain && done)) begin
      cfg_req = 1'b0;
      cfg_write = 1'($urandom);
      cfg_addr = 16'($urandom);
      cfg_wdata = $urandom;
    end
    host_busy = 1'b0;
    accesses++;
    if (done && write && !error) sb_write(addr, wdata);
    if (done && !write && !error && is_kernel(addr) && kernel_known[addr[10:9]][addr[8:7]][addr[6:0]]
        && rdata === kernel_word(int'(addr[10:9]), int'(addr[8:7]), int'(addr[6:0])))
      tap_read_back[addr[8:7]][addr[6:0]] = 1'b1;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input bit chain = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit done;
    cfg_access(1'b1, addr, data, rdata, error, done, chain);
    if (done && error) fail($sformatf("cfg_error on a write of %04h", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input bit chain = 1'b0);
    bit error;
    bit done;
    cfg_access(1'b0, addr, 32'h0, data, error, done, chain);
    if (done && error) fail($sformatf("cfg_error on a read of %04h", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== wanted) fail($sformatf("%s: read %08h from %04h, expected %08h", what, data, addr, wanted));
  endtask

  // Mix full-scale and small parts into the uniform ones, so that both the top and the
  // bottom bits of every lane are exercised.
  function automatic logic [11:0] random_part();
    case ($urandom_range(7))
      0: return $urandom_range(1) ? 12'h7FF : 12'h800;
      1, 2: return 12'(int'($urandom_range(15)) - 8);
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] random_coefficient();
    logic [3:0] noise;
    noise = 4'($urandom);
    return {noise, random_part(), ~noise, random_part()};
  endfunction

  function automatic logic [31:0] small_coefficient();
    logic [3:0] noise;
    noise = 4'($urandom);
    return {noise, 12'(int'($urandom_range(15)) - 8), 4'($urandom), 12'(int'($urandom_range(15)) - 8)};
  endfunction

  // load kernel taps 0 to taps-1 of every band of one code, back-to-back
  task automatic load_kernel(input int code, input int taps, input int pattern, input bit chain_last = 1'b0);
    logic [31:0] value;
    for (int k = 0; k < taps; k++) begin
      for (int b = 0; b < BANDS; b++) begin
        if (pattern == KERNEL_VIRUS) value = k[0] ? 32'h07FF_0800 : 32'h0800_07FF;
        else if (pattern == KERNEL_SMALL) value = small_coefficient();
        else value = random_coefficient();
        reg_write(kernel_address(code, b, k), value, chain_last || !(k == taps - 1 && b == BANDS - 1));
      end
    end
  endtask

  task automatic write_settings(input bit mode, input int w0, input int w1, input int w2, input int w3,
                                input int gain, input int offset);
    reg_write(ADDR_CTRL, 32'(mode), 1'b1);
    reg_write(ADDR_WEIGHT + 0, 32'(w0), 1'b1);
    reg_write(ADDR_WEIGHT + 1, 32'(w1), 1'b1);
    reg_write(ADDR_WEIGHT + 2, 32'(w2), 1'b1);
    reg_write(ADDR_WEIGHT + 3, 32'(w3), 1'b1);
    for (int b = 0; b < BANDS; b++) begin
      reg_write(ADDR_GAIN + 16'(b), 32'(gain + 3 * b), 1'b1);
      reg_write(ADDR_OFFSET + 16'(b), 32'(offset + 17 * b), b != BANDS - 1);
    end
  endtask

  // stimulus helpers

  function automatic void queue_sample(logic [15:0] data, bit first, bit last, int code, int gap);
    sample_t sample;
    sample.data = data;
    sample.first = first;
    sample.last = last;
    sample.code = first ? 2'(code) : 2'($urandom);
    sample.gap = gap;
    rf_queue.push_back(sample);
  endfunction

  function automatic logic [15:0] random_data(int scale);
    int value;
    if ($urandom_range(99) < 3) begin
      case ($urandom_range(5))
        0: return 16'h7FF0;
        1: return 16'h7FF8;
        2: return 16'h8000;
        3: return 16'h8007;
        4: return 16'hFFF7;
        default: return 16'hFFF8;
      endcase
    end
    value = int'($urandom_range(2 * scale - 1)) - scale;
    return 16'(value);
  endfunction

  function automatic void queue_line(int length, int code, int scale, int max_gap, bit close);
    for (int n = 0; n < length; n++)
      queue_sample(random_data(scale), n == 0, close && n == length - 1, code,
                   max_gap > 0 ? int'($urandom_range(max_gap)) : 0);
  endfunction

  // Queue a random line of 1 to max_length samples: most are closed by rf_last, some are
  // cut short by the next line, and some are followed by a sample outside any line.
  function automatic void queue_random_line(int code, int max_length, int max_gap);
    int length;
    int kind;
    int scale;
    length = 1 + int'($urandom_range(max_length - 1));
    kind = int'($urandom_range(9));
    scale = 1 << (8 + $urandom_range(7));
    queue_line(length, code, scale, max_gap, kind != 0);
    if (kind == 1) queue_sample(random_data(scale), 1'b0, $urandom_range(1), code, 0);
  endfunction

  bit stream_on;
  int stream_codes[$];
  int stream_length;
  int stream_gap;

  initial begin
    stream_on = 1'b0;
    stream_length = 16;
    stream_gap = 0;
  end

  // keep the input busy while stream_on is set
  initial begin
    forever begin
      @(posedge clk);
      if (stream_on && rf_queue.size() < 16 && stream_codes.size() > 0)
        queue_random_line(stream_codes[$urandom_range(stream_codes.size() - 1)], stream_length, stream_gap);
    end
  end

  // stop the stream and end the line it may have left open
  task automatic stop_stream(input int code);
    stream_on = 1'b0;
    wait_clk(2);
    queue_line(1, code, 1 << 12, 0, 1'b1);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait until every queued sample is taken and every expected word is out. Full words
  // of a line that is still open may be held back until the line ends, since no
  // latency is given for them.
  task automatic wait_drain(input int limit, input string what);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 64) begin
      @(posedge clk);
      cycles++;
      if (rf_queue.size() == 0 && !rf_offering && expected.size() <= (sb_open ? sb_open_words : 0)) quiet++;
      else quiet = 0;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d samples and %0d result words still waiting after %0d cycles%s",
                       what, rf_queue.size(), expected.size(), limit,
                       expected.size() > 0 ? {", first ", word_text(expected[0])} : ""));
        break;
      end
    end
  endtask

  // wait until no sample has been taken for a while
  task automatic wait_input_stall(input int quiet_cycles, input int limit);
    longint count;
    int quiet;
    int cycles;
    count = rf_count;
    quiet = 0;
    cycles = 0;
    while (quiet < quiet_cycles && cycles < limit) begin
      @(posedge clk);
      cycles++;
      if (rf_count == count) quiet++;
      else quiet = 0;
      count = rf_count;
    end
  endtask

  // count how many one-sample lines the block takes while results are held back
  task automatic stall_count(input int lines, input int code, output int taken);
    longint start;
    res_mode = READY_LOW;
    wait_clk(4);
    start = rf_count;
    for (int n = 0; n < lines; n++) queue_line(1, code, 1 << 14, 0, 1'b1);
    wait_input_stall(200, 4000);
    taken = int'(rf_count - start);
    res_mode = READY_HIGH;
    wait_drain(lines * 40 + 2000, "stall drain");
  endtask

  // let at least a number of held words leave, then hold the rest again
  task automatic take_words(input int words);
    longint start;
    start = words_seen;
    res_mode = READY_HIGH;
    wait (words_seen >= start + words);
    res_mode = READY_LOW;
  endtask

  task automatic core_reset(input int edges);
    @(posedge clk);
    #(clk_period / 4.0);
    assert_core_reset(edges);
  endtask

  // hold rst_n low from now, a quarter cycle after a clk edge
  task automatic assert_core_reset(input int edges);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    if (verbose) $display("%0.1f ns: rst_n low for %0d edges", $realtime, edges);
    repeat (edges) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic port_reset(input int edges);
    @(posedge cfg_clk);
    #(cfg_period / 4.0);
    cfg_rst_n = 1'b0;
    if (verbose) $display("%0.1f ns: cfg_rst_n low for %0d edges", $realtime, edges);
    repeat (edges) @(posedge cfg_clk);
    #(cfg_period / 4.0);
    cfg_rst_n = 1'b1;
    cfg_drive_time = $realtime;
  endtask

  task automatic both_resets();
    fork
      core_reset(16);
      port_reset(8);
    join
  endtask

  // Drive random values on every input with both resets released, then apply both
  // resets together at their minimum length.
  task automatic random_start();
    say("random inputs before the first reset");
    random_inputs = 1'b1;
    fork
      repeat (24) begin
        @(posedge cfg_clk);
        #(cfg_period / 4.0);
        cfg_req = 1'($urandom);
        cfg_write = 1'($urandom);
        cfg_addr = 16'($urandom);
        cfg_wdata = $urandom;
      end
    join
    random_inputs = 1'b0;
    cfg_req = 1'b0;
    say("both resets at minimum length");
    both_resets();
    wait_clk(40);
    if (!clk_armed || !cfg_armed) fail("reset monitors did not arm");
  endtask

  task automatic measure_rate(input longint from, input longint to, output real msps);
    realtime start;
    wait (rf_count >= from);
    start = rf_time;
    wait (rf_count >= to);
    msps = (rf_time > start) ? real'(to - from) * 1000.0 / (rf_time - start) : 0.0;
  endtask

  // sustained streaming
  task automatic test_workload();
    longint start;
    real msps;
    random_start();
    say("loading code 0");
    start = clk_cycles;
    load_kernel(0, TAPS, KERNEL_RANDOM);
    say($sformatf("kernel load took %0d cycles", clk_cycles - start));
    res_mode = READY_HIGH;
    start = rf_count;
    say("streaming 3 lines of 160 samples");
    $display("FIGURE stream_start_ns %0.1f", $realtime);
    for (int n = 0; n < 3; n++) queue_line(160, 0, 1 << (n == 2 ? 12 : 15), 0, 1'b1);
    measure_rate(start + 32, start + 470, msps);
    wait_drain(4000, "workload");
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    say($sformatf("%0d results, %0d words", results_made, words_seen));
    $display("FIGURE throughput_msps %0.2f", msps);
    $display("FIGURE cycles %0d", clk_cycles);
    if (msps < MIN_MSPS) fail($sformatf("throughput %0.2f MS/s is below %0.2f", msps, MIN_MSPS));
  endtask

  // While the input FIFO is full a sample is taken in the cycle after each output
  // starts, so the outputs of the window follow each other with no cycle between
  // them exactly when the samples are taken STEPS cycles apart.
  bit virus_watch;
  longint virus_cycle;
  longint virus_last_take;
  longint virus_idle_cycles;

  initial begin
    virus_watch = 1'b0;
    virus_cycle = 0;
    virus_last_take = 0;
    virus_idle_cycles = 0;
  end

  always @(negedge clk) begin
    longint gap;
    if (virus_watch) begin
      virus_cycle++;
      if (rf_valid && rf_ready) begin
        gap = virus_cycle - virus_last_take;
        if (gap > STEPS) virus_idle_cycles += gap - STEPS;
        if (gap > STEPS || (gap < STEPS && virus_last_take > 0))
          fail($sformatf("samples taken %0d cycles apart in the window, %0d expected", gap, STEPS));
        virus_last_take = virus_cycle;
      end
    end
  end

  function automatic void check_issue_cycles(longint window);
    if (virus_cycle != window) fail($sformatf("%0d window cycles watched, %0d expected", virus_cycle, window));
    if (window - virus_last_take > STEPS) begin
      virus_idle_cycles += window - virus_last_take - STEPS;
      fail($sformatf("no sample taken in the last %0d cycles of the window", window - virus_last_take));
    end
    $display("FIGURE virus_issue_cycles %0d", window - virus_idle_cycles);
  endfunction

`ifdef SBD_TB_MACRO_READS
  // Every slot macro must be read in every cycle of the window, and each lane must
  // see full-scale data that alternates from one read to the next. A window bank
  // repeats its sample once per output, where the last step reads the newest sample
  // and the next step 0 reads one STEPS - 2 samples older.
  function automatic void check_macro_reads(longint window);
    sbd_tb_reads::macro_t by_label [string];
    string label;
    longint fewest;
    longint repeats;
    foreach (sbd_tb_reads::macros[i]) begin
      label = sbd_tb_reads::label(sbd_tb_reads::macros[i].place);
      if (label == "") fail($sformatf("no slot macro is named in %s", sbd_tb_reads::macros[i].place));
      else if (by_label.exists(label)) fail($sformatf("two macros are named %s", label));
      else by_label[label] = sbd_tb_reads::macros[i];
    end
    if (by_label.size() != SLOT_MACROS) fail($sformatf("%0d slot macros found, %0d expected", by_label.size(), SLOT_MACROS));
    fewest = window;
    foreach (by_label[name]) begin
      sbd_tb_reads::macro_t entry;
      entry = by_label[name];
      repeats = entry.full_scale - entry.alternating;
      $display("FIGURE virus_reads_%s %0d", name, entry.reads);
      if (entry.full_scale < fewest) fewest = entry.full_scale;
      if (entry.cycles != window) fail($sformatf("%s counted %0d window cycles, expected %0d", name, entry.cycles, window));
      if (entry.reads < window) fail($sformatf("%s read in %0d of %0d window cycles", name, entry.reads, window));
      if (entry.full_scale < entry.reads)
        fail($sformatf("%s returned %0d reads that are not full scale", name, entry.reads - entry.full_scale));
      if (repeats > (entry.coefficient ? 0 : entry.reads / STEPS + 1))
        fail($sformatf("%s returned the previous value in %0d reads", name, repeats));
    end
    $display("FIGURE virus_full_scale_reads %0d", fewest);
  endfunction
`endif

  // full-scale activity for IR analysis
  task automatic test_power_virus();
    longint start;
    longint load_start;
    longint load_cycles;
    longint line_start;
    longint window;
    longint window_start;
    bit high;
    random_start();
    say("loading code 0 with full-scale alternating coefficients");
    load_start = clk_cycles;
    load_kernel(0, TAPS - VIRUS_PACED_TAPS, KERNEL_VIRUS, 1'b1);

    // Start the line while the last taps are written, so that no lane has a zeroed
    // sample in the window. The samples are paced at one per write, because a sample
    // that waits when a write's read returns puts a whole output before the write.
    // Results made before the last write are not compared.
    say($sformatf("starting the line, one sample per %0d cycles, while the last %0d taps are written", VIRUS_PACE, VIRUS_PACED_TAPS));
    sb_dont_care = 1'b1;
    high = 1'b0;
    line_start = rf_count;
    for (int n = 0; n < VIRUS_PACED_TAPS * BANDS + 16; n++) begin
      queue_sample(high ? 16'h7FF0 : 16'h8000, n == 0, 1'b0, 0, VIRUS_PACE - 1);
      high = !high;
    end
    for (int k = TAPS - VIRUS_PACED_TAPS; k < TAPS; k++)
      for (int b = 0; b < BANDS; b++)
        reg_write(kernel_address(0, b, k), k[0] ? 32'h07FF_0800 : 32'h0800_07FF, !(k == TAPS - 1 && b == BANDS - 1));
    sb_dont_care = 1'b0;
    load_cycles = clk_cycles - load_start;
    say($sformatf("kernel load took %0d cycles, %0d samples taken meanwhile", load_cycles, rf_count - line_start));

    // stream back-to-back from here
    foreach (rf_queue[i]) rf_queue[i].gap = 0;
    if (rf_gap_left > 0) rf_gap_left = 0;
    for (int n = 0; n < 320; n++) begin
      queue_sample(high ? 16'h7FF0 : 16'h8000, 1'b0, 1'b0, 0, 0);
      high = !high;
    end

    // Open the window once 96 samples of the line have started and the input FIFO
    // is full, from which point the sequencer issues a step in every cycle.
    wait (rf_count >= line_start + TAPS + 5);
    wait (rf_ready === 1'b0);
    @(posedge clk);
    window = VIRUS_CYCLE_CAP - VIRUS_END_MARGIN - clk_cycles;
    window_start = clk_cycles;
    start = rf_count;
    virus_watch = 1'b1;
`ifdef SBD_TB_MACRO_READS
    sbd_tb_reads::window_open = 1'b1;
`endif
    $display("FIGURE virus_start_ns %0.1f", $realtime);
    wait_clk(int'(window));
    virus_watch = 1'b0;
`ifdef SBD_TB_MACRO_READS
    sbd_tb_reads::window_open = 1'b0;
`endif
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    say($sformatf("window of %0d cycles, %0d samples taken", clk_cycles - window_start, rf_count - start));
    if (rf_queue.size() == 0) fail("the input ran dry inside the window");
    rf_queue.delete();
    check_issue_cycles(window);
    wait_clk(2);
`ifdef SBD_TB_MACRO_READS
    check_macro_reads(window);
`endif
    say($sformatf("%0d cycles in all, kernel load %0d", clk_cycles, load_cycles));
    $display("FIGURE virus_cycles %0d", clk_cycles);
    $display("FIGURE virus_load_cycles %0d", load_cycles);
    $display("FIGURE virus_window_cycles %0d", window);
    if (clk_cycles > VIRUS_CYCLE_CAP) fail($sformatf("power virus run took %0d cycles, above %0d", clk_cycles, VIRUS_CYCLE_CAP));
    if (words_seen < (rf_count - line_start) / 4 - 8) fail($sformatf("only %0d result words came out", words_seen));
  endtask

  logic [63:0] stimulus [VECTOR_DEPTH];
  logic [63:0] results [VECTOR_DEPTH];

  // directed line case from the vector files
  task automatic test_vectors();
    logic [63:0] record;
    int count;
    int samples;
    word_t word;
    for (int n = 0; n < VECTOR_DEPTH; n++) begin
      stimulus[n] = 64'h0;
      results[n] = 64'h0;
    end
    $readmemh("tests/cases/lines_stimulus.hex", stimulus);
    $readmemh("tests/cases/lines_expected.hex", results);
    if (stimulus[0][63:60] != RECORD_HEADER || stimulus[0][47:32] != VECTOR_MAGIC
        || results[0][63:60] != RECORD_HEADER || results[0][47:32] != VECTOR_MAGIC) begin
      fail("vector files are missing or have no header");
      return;
    end
    count = int'(results[0][31:0]);
    for (int n = 1; n <= count; n++) begin
      record = results[n];
      if (record[63:60] != RECORD_WORD) fail($sformatf("vector file: record %0d is not a result word", n));
      word.data = record[31:0];
      word.first = record[32];
      word.last = record[33];
      word.keep = record[39:36];
      vector_words.push_back(word);
    end
    if (results[count + 1][63:60] != RECORD_END) fail("vector file: result list does not end where its header says");
    say($sformatf("%0d stimulus records, %0d expected words", stimulus[0][31:0], count));

    random_start();
    vector_mode = 1'b1;
    res_mode = READY_RANDOM;
    res_percent = 85;
    samples = 0;
    for (int n = 1; n < VECTOR_DEPTH; n++) begin
      record = stimulus[n];
      if (record[63:60] == RECORD_WRITE) begin
        // writes are made only while no sample is in flight
        if (rf_queue.size() > 0 || rf_offering || expected.size() > 0) wait_drain(60000, "vectors before a write");
        reg_write(record[47:32], record[31:0], stimulus[n + 1][63:60] == RECORD_WRITE);
      end else if (record[63:60] == RECORD_SAMPLE) begin
        queue_sample(record[15:0], record[16], record[17], int'(record[19:18]), int'(record[31:24]));
        // drive the file's code on every sample, not a random one
        rf_queue[rf_queue.size() - 1].code = record[19:18];
        samples++;
      end else if (record[63:60] == RECORD_DRAIN) begin
        say($sformatf("draining after %0d samples", samples));
        wait_drain(60000, "vectors");
      end else if (record[63:60] == RECORD_END) begin
        break;
      end else begin
        fail($sformatf("vector file: unknown record %016h", record));
        break;
      end
    end
    res_mode = READY_HIGH;
    wait_drain(60000, "vectors");
    say($sformatf("%0d samples, %0d words checked against the file", samples, words_seen));
    if (vector_words.size() != 0) fail($sformatf("%0d words of the vector file never came out", vector_words.size()));
    vector_mode = 1'b0;
    check_edge_taps(1'b0);
  endtask

  // held results and line framing
  task automatic test_backpressure();
    longint start;
    longint taken;
    longint seen;
    random_start();
    say("loading codes 1 and 2");
    load_kernel(1, TAPS, KERNEL_RANDOM);
    load_kernel(2, TAPS, KERNEL_RANDOM);
    write_settings(1'b0, 'h30, 'h50, 'h40, 'h40, 'h14, 'h20);

    say("line boundaries with a code change while results are held");
    for (int round = 0; round < 3; round++) begin
      res_mode = READY_LOW;
      queue_line(12, 1, 1 << 13, 0, 1'b1);
      queue_line(9, 2, 1 << 15, 0, 1'b1);
      queue_line(6, 1, 1 << 12, 0, round != 1);
      queue_line(1, 2, 1 << 15, 0, 1'b1);
      queue_line(3, 1, 1 << 15, 0, 1'b1);
      wait_clk(300 + 200 * round);
      res_mode = READY_HIGH;
      wait_drain(3000, "held line boundaries");
    end

    say("random lines with random res_ready");
    res_mode = READY_RANDOM;
    for (int n = 0; n < 40; n++) begin
      res_percent = 10 + 20 * (n % 5);
      queue_random_line(1 + n % 2, n % 4 == 3 ? 110 : 30, n % 3);
      while (rf_queue.size() > 8) wait_clk(8);
    end
    res_mode = READY_HIGH;
    wait_drain(6000, "random lines");

    // close a line that the random lines left open
    // Its held words would take res_data and the skid register and cost the stall
    // count up to three lines. A lone rf_last is discarded when no line is open.
    queue_sample(random_data(1 << 15), 1'b0, 1'b1, 1, 0);
    wait_drain(2000, "closing line");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS before the one-sample lines");

    // Every line takes one of the 16 line records. The first two words are read into
    // res_data and the skid register, which give their records back, so 18 lines pass
    // the sequencer and 4 more samples wait in the input FIFO. The code change between
    // lines costs no credit.
    say("600 one-sample lines against held results");
    res_mode = READY_LOW;
    start = rf_count;
    for (int n = 0; n < 600; n++) queue_line(1, 1 + n % 2, 1 << 15, 0, 1'b1);
    wait_input_stall(200, 3000);
    say($sformatf("%0d lines taken before the input stalled", rf_count - start));
    if (rf_count - start != HELD_SHORT_LINES)
      fail($sformatf("%0d one-sample lines taken while results were held, %0d expected", rf_count - start, HELD_SHORT_LINES));
    while (rf_queue.size() > 0) begin
      res_mode = READY_HIGH;
      wait_clk(200 + $urandom_range(300));
      res_mode = READY_LOW;
      wait_clk(100 + $urandom_range(400));
    end
    res_mode = READY_HIGH;
    wait_drain(6000, "one-sample lines");

    // The output path holds 514 words and the input FIFO 4 samples, so exactly 2,060
    // samples of one line are taken before rf_ready stays low.
    say("one line of 2200 samples against held results");
    res_mode = READY_LOW;
    wait_clk(4);
    start = rf_count;
    seen = words_seen;
    queue_line(2200, 1, 1 << 15, 0, 1'b1);
    wait_input_stall(300, 90000);
    taken = rf_count - start;
    say($sformatf("%0d samples taken before the input stalled", taken));
    if (taken != HELD_LINE_SAMPLES)
      fail($sformatf("%0d samples of one line taken while results were held, %0d expected", taken, HELD_LINE_SAMPLES));
    if (words_seen != seen) fail("a word was taken while res_ready was low");
    res_mode = READY_HIGH;
    wait_drain(20000, "long line");
    if (words_seen - seen != 550) fail($sformatf("%0d words of the long line came out, 550 expected", words_seen - seen));
    say($sformatf("%0d words checked", words_seen));
  endtask

  // Samples of one line against a full input FIFO are taken one cycle after each
  // output starts, so their spacing is that of the outputs. A kernel bubble makes
  // one spacing STEPS + 1, and at least OUTPUTS_PER_BUBBLE outputs must start
  // between two bubbles.
  bit spacing_watch;
  longint spacing_cycle;
  longint spacing_last_take;
  longint spacing_outputs;
  longint spacing_bubbles;
  int spacing_since_bubble;

  initial begin
    spacing_watch = 1'b0;
    spacing_cycle = 0;
    spacing_last_take = 0;
    spacing_outputs = 0;
    spacing_bubbles = 0;
    spacing_since_bubble = 0;
  end

  always @(negedge clk) begin
    longint gap;
    if (spacing_watch) begin
      spacing_cycle++;
      if (rf_valid && rf_ready) begin
        if (spacing_last_take > 0) begin
          gap = spacing_cycle - spacing_last_take;
          spacing_outputs++;
          spacing_since_bubble++;
          if (gap == STEPS + 1) begin
            if (spacing_bubbles > 0 && spacing_since_bubble < OUTPUTS_PER_BUBBLE)
              fail($sformatf("kernel bubble %0d outputs after the one before, %0d expected at least",
                             spacing_since_bubble, OUTPUTS_PER_BUBBLE));
            spacing_bubbles++;
            spacing_since_bubble = 0;
          end else if (gap != STEPS) begin
            fail($sformatf("samples taken %0d cycles apart under kernel traffic, %0d or %0d expected", gap, STEPS, STEPS + 1));
          end
        end
        spacing_last_take = spacing_cycle;
      end
    end
  end

  // Every kernel read takes one bubble and every write two, each placed by the
  // bubble rule, while a line streams against a full input FIFO.
  task automatic check_bubble_spacing(input int reads, input int writes);
    logic [31:0] data;
    longint start;
    int tap;
    say($sformatf("%0d kernel reads and %0d writes against a full input FIFO", reads, writes));
    queue_line(60 + 3 * (reads + 2 * writes) * OUTPUTS_PER_BUBBLE, 0, 1 << 14, 0, 1'b1);
    wait (rf_ready === 1'b0);
    @(posedge clk);
    spacing_cycle = 0;
    spacing_last_take = 0;
    spacing_outputs = 0;
    spacing_bubbles = 0;
    spacing_since_bubble = 0;
    spacing_watch = 1'b1;
    wait (spacing_last_take > 0);
    start = clk_cycles;
    for (int n = 0; n < reads + writes; n++) begin
      tap = 3 * ((7 * n) % (TAPS / 3));
      if (n < reads) begin
        reg_read(kernel_address(3, n % BANDS, tap), data, 1'b1);
        if (!kernel_known[3][n % BANDS][tap]) fail($sformatf("testbench fault: code 3 band %0d tap %0d is not known", n % BANDS, tap));
        if (data !== kernel_word(3, n % BANDS, tap))
          fail($sformatf("code 3 band %0d tap %0d reads %08h under full input, expected %08h", n % BANDS, tap, data,
                         kernel_word(3, n % BANDS, tap)));
      end else begin
        reg_write(kernel_address(3, n % BANDS, tap), random_coefficient(), n != reads + writes - 1);
      end
    end
    wait_clk(4);
    spacing_watch = 1'b0;
    if (rf_queue.size() == 0) fail("the input ran dry while the bubbles were counted");
    say($sformatf("%0d outputs and %0d bubbles in %0d cycles", spacing_outputs, spacing_bubbles, clk_cycles - start));
    if (spacing_bubbles != reads + 2 * writes)
      fail($sformatf("%0d kernel bubbles for %0d reads and %0d writes, %0d expected", spacing_bubbles, reads, writes,
                     reads + 2 * writes));
    wait_drain(60000, "bubble spacing line");
  endtask

  // kernel writes and reads while streaming
  task automatic test_kernel_traffic();
    logic [31:0] written [128];
    logic [31:0] data;
    longint start;
    realtime start_ns;
    real msps;
    real read_msps;
    int n;
    random_start();
    say("loading code 0");
    load_kernel(0, TAPS, KERNEL_RANDOM);
    write_settings(1'b1, 'h40, 'h40, 'h40, 'h40, 'h12, 'h10);
    stream_codes = '{0};
    stream_length = 100;
    stream_gap = 0;
    res_mode = READY_HIGH;
    stream_on = 1'b1;
    wait_clk(200);

    say("writing 128 coefficients of code 3 while streaming");
    start = results_made;
    start_ns = $realtime;
    n = 0;
    for (int k = 0; k < TAPS; k += 3) begin
      for (int b = 0; b < BANDS; b++) begin
        written[n] = random_coefficient();
        reg_write(kernel_address(3, b, k), written[n], n != 127);
        n++;
      end
    end
    msps = real'(results_made - start) * 1000.0 / ($realtime - start_ns);
    say($sformatf("%0d results started during the writes, %0.2f MS/s", results_made - start, msps));

    say("reading them back while streaming");
    start = results_made;
    start_ns = $realtime;
    n = 0;
    for (int k = 0; k < TAPS; k += 3) begin
      for (int b = 0; b < BANDS; b++) begin
        reg_read(kernel_address(3, b, k), data, n != 127);
        if (data !== kernel_word(3, b, k))
          fail($sformatf("code 3 band %0d tap %0d reads %08h, expected %08h", b, k, data, kernel_word(3, b, k)));
        n++;
      end
    end
    read_msps = real'(results_made - start) * 1000.0 / ($realtime - start_ns);
    say($sformatf("%0.2f MS/s during the reads", read_msps));
    stop_stream(0);
    wait_drain(4000, "kernel traffic");
    check_bubble_spacing(24, 8);
    $display("FIGURE kernel_write_msps %0.2f", msps);
    $display("FIGURE kernel_read_msps %0.2f", read_msps);
    if (msps < MIN_MSPS) fail($sformatf("throughput %0.2f MS/s during kernel writes is below %0.2f", msps, MIN_MSPS));
    if (read_msps < MIN_MSPS)
      fail($sformatf("throughput %0.2f MS/s during kernel reads is below %0.2f", read_msps, MIN_MSPS));
  endtask

  // cycles from sample m to sample m + 1 at MIN_MSPS and 1.0 GHz
  function automatic int front_end_interval(longint m);
    longint numerator;
    longint denominator;
    numerator = 100 * TRAFFIC_CYCLES_PER_BUBBLE;
    denominator = 99 * OUTPUTS_PER_BUBBLE;
    return int'((m + 1) * numerator / denominator - m * numerator / denominator);
  endfunction

  // idle input and the front-end rate
  task automatic test_idle_rate();
    int interval;
    real msps;
    longint start;
    random_start();
    say("loading code 2");
    load_kernel(2, TAPS, KERNEL_RANDOM);
    write_settings(1'b0, 'h20, 'h60, 'h50, 'h30, 'h13, 'h08);

    say("one 10-sample line, then idle");
    res_mode = READY_HIGH;
    queue_line(10, 2, 1 << 15, 0, 1'b1);
    wait_drain(700, "10-sample line");
    say("one 10-sample line with results held, then idle");
    res_mode = READY_LOW;
    queue_line(10, 2, 1 << 14, 0, 1'b1);
    wait_clk(800);
    res_mode = READY_HIGH;
    wait_drain(200, "held 10-sample line");

    // Drive the input at MIN_MSPS at 1.0 GHz, in whole cycles that add up to the
    // exact rate.
    say($sformatf("lines at %0.1f MS/s", MIN_MSPS));
    start = rf_count;
    for (int line = 0; line < 5; line++) begin
      for (int n = 0; n < 100 + 8 * (line % 2); n++) begin
        interval = front_end_interval(start + n);
        queue_sample(random_data(1 << (11 + line)), n == 0, n == 99 + 8 * (line % 2), 2, interval - 1);
      end
      if (line == 3) res_mode = READY_RANDOM;
      res_percent = 60;
    end
    measure_rate(start + 10, start + 200, msps);
    say($sformatf("input rate %0.2f MS/s", msps));
    res_mode = READY_HIGH;
    wait_drain(20000, "front-end rate lines");

    // The log keeps five significant bits, so an error in the low bits of a lane shows
    // only in small sums. Weight one band at a time at unity gain to see its every step.
    say("loading code 3 with small coefficients");
    load_kernel(3, TAPS, KERNEL_SMALL);
    for (int band = 0; band < BANDS; band++) begin
      say($sformatf("small signals, band %0d weighted", band));
      reg_write(ADDR_CTRL, 32'h0, 1'b1);
      for (int b = 0; b < BANDS; b++) begin
        reg_write(ADDR_WEIGHT + 16'(b), b == band ? 32'hFF : 32'h00, 1'b1);
        reg_write(ADDR_GAIN + 16'(b), 32'h20, 1'b1);
        reg_write(ADDR_OFFSET + 16'(b), 32'h50, b != BANDS - 1);
      end
      queue_line(110, 3, 1 << 8, 0, 1'b1);
      queue_line(100, 3, 1 << 6, 0, 1'b1);
      wait_drain(12000, "small signals");
    end
    say($sformatf("%0d words checked", words_seen));
  endtask

  // drive from a quarter cycle into a given clk cycle
  task automatic at_cycle(input longint cycle);
    if (clk_cycles >= cycle) fail($sformatf("testbench fault: cycle %0d has begun", cycle));
    do begin
      @(posedge clk);
      #(clk_period / 4.0);
    end while (clk_cycles < cycle);
  endtask

  // Lower test_mode in the current cycle. With res_valid low and words waiting, res_valid
  // must rise exactly delay cycles later. A word whose read was issued in the cycle in
  // which test_mode rose is not held, so after a one-cycle window it comes sooner.
  task automatic lower_test_mode(input int delay = RESUME_DELAY);
    longint fall;
    bit waiting;
    test_mode = 1'b0;
    fall = clk_cycles;
    waiting = !res_valid && expected.size() > 0;
    if (verbose) say($sformatf("test_mode falls in cycle %0d, %s", fall,
                               waiting ? $sformatf("res_valid due in %0d", fall + delay) : "no words waiting on res_valid"));
    if (waiting) begin
      for (int cycle = 1; cycle <= delay; cycle++) begin
        at_cycle(fall + cycle);
        if (cycle < delay && res_valid) begin
          fail($sformatf("res_valid rose %0d cycles after test_mode fell, %0d expected", cycle, delay));
          break;
        end
        if (cycle == delay && !res_valid)
          fail($sformatf("res_valid low %0d cycles after test_mode fell with words waiting", delay));
      end
    end
  endtask

  // One test_mode window against five one-sample lines held by res_ready: the first on
  // res_data, the second in the skid register, the rest in the banks. The window opens
  // rise cycles after the last word's bank write (cycle T), and res_ready is high in
  // T + 1 only, or from T + 1 on with drain set. Without test_mode the words are read in
  // T + 2, and with drain also in T + 3 and T + 5, and each returns a cycle later.
  task automatic test_mode_window(input int rise, input int length, input bit drain, output bit lost);
    longint start;
    longint first_cycle;
    longint write_cycle;
    bit in_flight;
    res_mode = READY_SCRIPT;
    at_cycle(clk_cycles + 1);
    res_ready = 1'b0;
    start = rf_count;
    for (int line = 0; line < 5; line++)
      queue_sample(random_data(1 << (9 + $urandom_range(6))), 1'b1, 1'b1, 2, line == 0 ? 0 : WINDOW_LINE_GAP);
    wait (rf_count == start + 1);
    first_cycle = rf_cycle;
    wait (rf_count == start + 5);
    write_cycle = rf_cycle + WRITE_DELAY;
    if (res_rise_cycle != first_cycle + WRITE_DELAY + 3)
      fail($sformatf("res_valid rose %0d cycles after the rf handshake of a line at an idle block, %0d expected",
                     res_rise_cycle - first_cycle, WRITE_DELAY + 3));

    // mark a blocked write
    // The write in T is blocked when test_mode is 1 in T - 1, and made when test_mode
    // rises in T or falls in T - 1.
    lost = rise <= -1 && rise + length > -1;
    if (lost) sb_lose_data(words_made - 1);

    // find a read that test_mode lets through
    // A read due in the cycle in which test_mode rises is still issued. After a
    // one-cycle window its word reaches res_valid in the cycle after the fall.
    in_flight = length == 1 && (rise == 2 || (drain && (rise == 3 || rise == 5)));

    fork
      begin
        at_cycle(write_cycle + rise);
        test_mode = 1'b1;
        at_cycle(write_cycle + rise + length);
        lower_test_mode(in_flight ? 1 : RESUME_DELAY);
      end
      begin
        at_cycle(write_cycle + 1);
        res_ready = 1'b1;
        if (!drain) begin
          at_cycle(write_cycle + 2);
          res_ready = 1'b0;
        end
      end
    join
    if (verbose) say($sformatf("test_mode in cycles %0d to %0d, last write in cycle %0d, blocked %0d", write_cycle + rise,
                              write_cycle + rise + length - 1, write_cycle, lost));
    res_mode = READY_HIGH;
    wait_drain(1000, "words after a test_mode window");
  endtask

  // Every slot's first and last tap of every band must have reached a result, and
  // with read_back set also have been read back as written.
  function automatic void check_edge_taps(bit read_back);
    int taps;
    taps = 0;
    for (int k = 0; k < TAPS; k++) begin
      if (!slot_edge_tap(k)) continue;
      taps++;
      for (int b = 0; b < BANDS; b++) begin
        if (!tap_in_result[b][k]) fail($sformatf("band %0d tap %0d never reached a result", b, k));
        if (read_back && !tap_read_back[b][k]) fail($sformatf("band %0d tap %0d was never read back", b, k));
      end
    end
    say($sformatf("taps at the slot edges (%0d of every band) checked in results%s", taps,
                  read_back ? " and read back" : string'("")));
  endfunction

  // Choose 96 magnitudes whose impulse responses differ in the log, from the
  // smallest part that reaches each log value.
  function automatic void impulse_magnitudes(output int magnitudes [TAPS]);
    int found [$];
    int level;
    int last;
    last = -1;
    for (int value = 1; value < 2048; value++) begin
      level = log_compress(envelope(value * 2047, value * 2047));
      if (level > last) begin
        found.push_back(value);
        last = level;
      end
    end
    if (found.size() < TAPS) fail($sformatf("testbench fault: %0d impulse magnitudes", found.size()));
    for (int k = 0; k < TAPS; k++) magnitudes[k] = found[k * found.size() / TAPS];
  endfunction

  // Load a code whose taps all differ in magnitude and send one full-scale sample
  // followed by zeros, so that sample n of the line gives tap n alone. A tap stored
  // in another slot, step, bank or half moves its result to another place. Each
  // band is weighted on its own and its magnitudes are rotated by a quarter of the
  // taps.
  task automatic impulse_response(input int code);
    int magnitudes [TAPS];
    int value;
    logic [11:0] i_part;
    logic [11:0] q_part;
    bit mode;
    int weights [BANDS];
    int gains [BANDS];
    int offsets [BANDS];
    mode = sb_mode;
    weights = sb_weight;
    gains = sb_gain;
    offsets = sb_offset;
    impulse_magnitudes(magnitudes);
    say($sformatf("impulse response of every tap of code %0d", code));
    for (int k = 0; k < TAPS; k++) begin
      for (int b = 0; b < BANDS; b++) begin
        value = magnitudes[(k + b * TAPS / BANDS) % TAPS];
        i_part = 12'($urandom_range(1) ? value : -value);
        q_part = 12'($urandom_range(1) ? value : -value);
        reg_write(kernel_address(code, b, k), {4'($urandom), q_part, 4'($urandom), i_part},
                  !(k == TAPS - 1 && b == BANDS - 1));
      end
    end
    for (int band = 0; band < BANDS; band++) begin
      reg_write(ADDR_CTRL, 32'h0, 1'b1);
      for (int b = 0; b < BANDS; b++) begin
        reg_write(ADDR_WEIGHT + 16'(b), b == band ? 32'hFF : 32'h00, 1'b1);
        reg_write(ADDR_GAIN + 16'(b), 32'h20, 1'b1);
        reg_write(ADDR_OFFSET + 16'(b), 32'h96, b != BANDS - 1);
      end
      for (int n = 0; n < TAPS; n++) queue_sample(n == 0 ? 16'h7FF0 : 16'h0000, n == 0, n == TAPS - 1, code, 0);
      wait_drain(TAPS * STEPS + 2000, "impulse response");
    end

    // restore the settings
    reg_write(ADDR_CTRL, 32'(mode), 1'b1);
    for (int b = 0; b < BANDS; b++) begin
      reg_write(ADDR_WEIGHT + 16'(b), 32'(weights[b]), 1'b1);
      reg_write(ADDR_GAIN + 16'(b), 32'(gains[b]), 1'b1);
      reg_write(ADDR_OFFSET + 16'(b), 32'(offsets[b]), b != BANDS - 1);
    end
  endtask

  // register map
  task automatic test_registers();
    logic [15:0] unmapped [$];
    logic [31:0] data;
    logic [31:0] values [24];
    logic [15:0] edge_addresses [$];
    logic [31:0] edge_words [$];
    bit error;
    bit done;
    bit lost;
    int n;
    longint start;
    longint start_seen;
    longint first_word;
    string pattern;
    string lengths;
    random_start();

    say("reset values");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL reset");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS when idle");
    for (int b = 0; b < BANDS; b++) begin
      reg_expect(ADDR_WEIGHT + 16'(b), WEIGHT_RESET, "WEIGHT reset");
      reg_expect(ADDR_GAIN + 16'(b), GAIN_RESET, "GAIN reset");
      reg_expect(ADDR_OFFSET + 16'(b), OFFSET_RESET, "OFFSET reset");
    end

    say("control registers");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL all ones");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL bit 0 clear");
    for (int b = 0; b < BANDS; b++) begin
      reg_write(ADDR_WEIGHT + 16'(b), 32'hFFFF_FFFF, 1'b1);
      reg_write(ADDR_GAIN + 16'(b), 32'hFFFF_FFFF, 1'b1);
      reg_write(ADDR_OFFSET + 16'(b), 32'hFFFF_FFFF);
      reg_expect(ADDR_WEIGHT + 16'(b), 32'hFF, "WEIGHT all ones");
      reg_expect(ADDR_GAIN + 16'(b), 32'hFF, "GAIN all ones");
      reg_expect(ADDR_OFFSET + 16'(b), 32'hFFF, "OFFSET all ones");
    end
    for (int b = 0; b < BANDS; b++) begin
      values[b] = $urandom;
      values[4 + b] = $urandom;
      values[8 + b] = $urandom;
      reg_write(ADDR_WEIGHT + 16'(b), values[b], 1'b1);
      reg_write(ADDR_GAIN + 16'(b), values[4 + b], 1'b1);
      reg_write(ADDR_OFFSET + 16'(b), values[8 + b]);
    end
    for (int b = 0; b < BANDS; b++) begin
      reg_expect(ADDR_WEIGHT + 16'(b), {24'h0, values[b][7:0]}, "WEIGHT");
      reg_expect(ADDR_GAIN + 16'(b), {24'h0, values[4 + b][7:0]}, "GAIN");
      reg_expect(ADDR_OFFSET + 16'(b), {20'h0, values[8 + b][11:0]}, "OFFSET");
    end

    say("read-only registers ignore writes");
    cfg_access(1'b1, ADDR_ID, 32'h0, data, error, done);
    if (error) fail("write to ID gave cfg_error");
    cfg_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, data, error, done);
    if (error) fail("write to STATUS gave cfg_error");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after a write");

    say("kernel words");
    n = 0;
    for (int c = 0; c < CODES; c += 3) begin
      for (int b = 0; b < BANDS; b++) begin
        for (int t = 0; t < 3; t++) begin
          values[n] = random_coefficient();
          reg_write(kernel_address(c, b, 31 * t + 1 + (b & 1)), values[n], 1'b1);
          n++;
        end
      end
    end
    reg_write(kernel_address(1, 0, 0), 32'h0800_07FF, 1'b1);
    reg_write(kernel_address(1, 1, 0), 32'h07FF_0800);
    n = 0;
    for (int c = 0; c < CODES; c += 3) begin
      for (int b = 0; b < BANDS; b++) begin
        for (int t = 0; t < 3; t++) begin
          reg_expect(kernel_address(c, b, 31 * t + 1 + (b & 1)),
                     {{4{values[n][27]}}, values[n][27:16], {4{values[n][11]}}, values[n][11:0]}, "kernel word");
          n++;
        end
      end
    end
    reg_expect(kernel_address(1, 0, 0), 32'hF800_07FF, "kernel sign extension");
    reg_expect(kernel_address(1, 1, 0), 32'h07FF_F800, "kernel sign extension");

    say("kernel words at the first and last tap of every slot");
    edge_addresses.delete();
    edge_words.delete();
    for (int c = 0; c < CODES; c += 3)
      for (int b = 0; b < BANDS; b++)
        for (int k = 0; k < TAPS; k++)
          if (slot_edge_tap(k)) edge_addresses.push_back(kernel_address(c, b, k));
    foreach (edge_addresses[i]) begin
      edge_words.push_back(random_coefficient());
      reg_write(edge_addresses[i], edge_words[i], i != edge_addresses.size() - 1);
    end
    foreach (edge_addresses[i])
      reg_expect(edge_addresses[i], {{4{edge_words[i][27]}}, edge_words[i][27:16], {4{edge_words[i][11]}}, edge_words[i][11:0]},
                 "kernel word at a slot edge");

    say("full read-back of code 2");
    load_kernel(2, TAPS, KERNEL_RANDOM);
    n = 0;
    for (int k = 0; k < TAPS; k++) begin
      for (int b = 0; b < BANDS; b++) begin
        reg_read(kernel_address(2, b, k), data, !(k == TAPS - 1 && b == BANDS - 1));
        if (data !== kernel_word(2, b, k)) begin
          fail($sformatf("code 2 band %0d tap %0d reads %08h, expected %08h", b, k, data, kernel_word(2, b, k)));
        end
        n++;
      end
    end
    say($sformatf("%0d kernel words read back", n));

    impulse_response(0);

    // While test_mode is high the banks' chip and write enables are held low, so a
    // kernel write is acknowledged but leaves the stored word as it was.
    say("kernel writes while test_mode is high");
    wait_clk(8);
    @(posedge clk);
    #(clk_period / 4.0);
    test_mode = 1'b1;
    for (int k = 0; k < TAPS; k += 19) begin
      for (int b = 0; b < BANDS; b++) begin
        cfg_access(1'b1, kernel_address(2, b, k), ~kernel_word(2, b, k), data, error, done);
        if (!done || error) fail($sformatf("kernel write with test_mode high: done %0d error %0d", done, error));
      end
    end
    wait_clk(8);
    @(posedge clk);
    #(clk_period / 4.0);
    test_mode = 1'b0;
    wait_clk(8);
    for (int k = 0; k < TAPS; k += 19)
      for (int b = 0; b < BANDS; b++)
        reg_expect(kernel_address(2, b, k), kernel_word(2, b, k), "kernel word after a write with test_mode high");

    // hold a line in the output FIFO across test_mode
    // From the cycle in which test_mode rises, the words on res_data, in the skid
    // register and returning from a bank leave, and so does a word whose read is issued
    // in that cycle, because the output stage still sees test_mode low then. That is
    // never more than two words. The first window opens with res_data and the skid
    // register full, the next three in each phase of a stream with res_ready high, which
    // starts as res_valid rises after a fall: a word on res_data and one returning, then
    // a word on res_data and one read, then one returning and one read.
    say("a held line across test_mode");
    res_mode = READY_LOW;
    queue_line(63, 2, 1 << 14, 0, 1'b1);
    wait_clk(63 * STEPS + 300);
    take_words(3);
    wait_clk(20);
    at_cycle(clk_cycles + 1);
    res_mode = READY_SCRIPT;
    for (int phase = -1; phase < 3; phase++) begin
      if (phase > 0) at_cycle(clk_cycles + phase);
      test_mode = 1'b1;
      res_ready = 1'b1;
      start = words_seen;
      wait_clk(40);
      if (words_seen - start != TEST_MODE_WORDS)
        fail($sformatf("%0d words left while test_mode was high (%s), %0d expected", words_seen - start,
                       phase < 0 ? "res_data and skid register full" : $sformatf("stream phase %0d", phase),
                       TEST_MODE_WORDS));
      at_cycle(clk_cycles + 1);
      lower_test_mode();
    end
    res_mode = READY_HIGH;
    wait_drain(1000, "held line after test_mode");

    // sweep test_mode across a word's way out
    // Unity gain and a mid offset spread the results of one-sample lines over most of
    // the byte, so that a word read from an idle bank shows.
    write_settings(1'b0, 'h40, 'h40, 'h40, 'h40, 'h20, 'h60);
    lengths = "";
    foreach (WINDOW_LENGTHS[i]) begin
      if (i > 0) lengths = {lengths, i == $size(WINDOW_LENGTHS) - 1 ? " or " : ", "};
      lengths = {lengths, $sformatf("%0d", WINDOW_LENGTHS[i])};
    end
    for (int drain = 0; drain < 2; drain++) begin
      pattern = drain ? "from T+1 on" : "in T+1 only";
      say($sformatf("test_mode rising at T%0d to T+%0d for %s cycles (T: fifth word's bank write), res_ready high %s",
                    WINDOW_FIRST, WINDOW_LAST, lengths, pattern));
      n = 0;
      for (int rise = WINDOW_FIRST; rise <= WINDOW_LAST; rise++) begin
        foreach (WINDOW_LENGTHS[i]) begin
          test_mode_window(rise, WINDOW_LENGTHS[i], drain, lost);
          n += lost;
        end
      end
      say($sformatf("%0d windows, %0d last words with a blocked write", (WINDOW_LAST - WINDOW_FIRST + 1) * $size(WINDOW_LENGTHS), n));
    end
    res_mode = READY_HIGH;

    // fill the output FIFO under test_mode
    // No word is read while test_mode is high, so res_data and the skid register stay
    // empty and give no line record back: 16 lines pass and 4 samples wait in the input
    // FIFO. The first word reaches its bank some 60 cycles after test_mode rises, long
    // after the output stage has seen it, so the one-cycle delay changes nothing here.
    // The 4 samples are computed and written after test_mode falls.
    say("one-sample lines while test_mode is high");
    at_cycle(clk_cycles + 1);
    test_mode = 1'b1;
    start = rf_count;
    start_seen = words_seen;
    first_word = words_made;
    for (int line = 0; line < 30; line++) queue_line(1, 2, 1 << 15, 0, 1'b1);
    wait_input_stall(200, 3000);
    say($sformatf("%0d lines taken before the input stalled", rf_count - start));
    if (rf_count - start != TEST_MODE_LINES)
      fail($sformatf("%0d one-sample lines taken while test_mode was high, %0d expected", rf_count - start, TEST_MODE_LINES));
    if (words_seen != start_seen) fail("a word left while test_mode was high and the output path was empty");
    else begin
      for (longint word = first_word; word < first_word + TEST_MODE_LINES - 4; word++) sb_lose_data(word);
    end
    at_cycle(clk_cycles + 1);
    lower_test_mode();
    wait_drain(3000, "lines after test_mode");

    say("unmapped addresses");
    unmapped = '{16'h0003, 16'h0010, 16'h0011, 16'h00FF, 16'h1000, 16'h1FFF, 16'h2060, 16'h207F,
                 16'h20E0, 16'h2160, 16'h21FF, 16'h2260, 16'h22E0, 16'h27E0, 16'h27FF, 16'h2800, 16'h4000, 16'h8000, 16'hFFFF};
    for (int i = 0; i < 4; i++) unmapped.push_back(16'h0010 + 16'($urandom_range(16'h1FEF)));
    for (int i = 0; i < 4; i++) unmapped.push_back(16'h2800 + 16'($urandom_range(16'hD7FF)));
    foreach (unmapped[i]) begin
      cfg_access(1'b0, unmapped[i], 32'h0, data, error, done);
      if (!error || data !== 32'h0) fail($sformatf("read of unmapped %04h gave error %0d data %08h", unmapped[i], error, data));
      cfg_access(1'b1, unmapped[i], 32'h0555_0555, data, error, done);
      if (!error) fail($sformatf("write of unmapped %04h gave no cfg_error", unmapped[i]));
    end

    say("nothing changed by the unmapped writes");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    for (int b = 0; b < BANDS; b++) begin
      reg_expect(ADDR_WEIGHT + 16'(b), 32'(sb_weight[b]), "WEIGHT after unmapped writes");
      reg_expect(ADDR_GAIN + 16'(b), 32'(sb_gain[b]), "GAIN after unmapped writes");
      reg_expect(ADDR_OFFSET + 16'(b), 32'(sb_offset[b]), "OFFSET after unmapped writes");
    end
    reg_expect(kernel_address(1, 0, 0), 32'hF800_07FF, "kernel tap 0 after a write to tap 96");
    reg_expect(kernel_address(1, 1, 0), 32'h07FF_F800, "kernel tap 0 after a write to tap 96");

    say("settings change the result");
    res_mode = READY_HIGH;
    for (int round = 0; round < 6; round++) begin
      write_settings(round % 2, 16 * round + 8, 255 - 30 * round, 40 + 9 * round, 7 * round,
                     'h0C + 5 * round, 'h08 + 'h50 * (round % 3));
      for (int line = 0; line < 4; line++) queue_line(1 + 13 * ((line * 3 + round) % 8), 2, 1 << (9 + round), 0, 1'b1);
      wait_drain(12000, "settings lines");
    end

    say("STATUS while a line is open and while results are held");
    queue_line(3, 2, 1 << 15, 0, 1'b0);
    wait_clk(200);
    reg_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1 || data[0] !== 1'b1) fail($sformatf("STATUS %08h with a line open and the input empty", data));
    queue_sample(16'h1234, 1'b0, 1'b1, 0, 0);
    wait_drain(1000, "status line");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after the line closed");
    res_mode = READY_LOW;
    for (int line = 0; line < 3; line++) queue_line(1, 2, 1 << 15, 0, 1'b1);
    wait_clk(400);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS with words held");
    for (int line = 0; line < 30; line++) queue_line(1, 2, 1 << 15, 0, 1'b1);
    wait_input_stall(200, 3000);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS with the input full");
    res_mode = READY_HIGH;
    wait_drain(3000, "status lines");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after the drain");
    check_edge_taps(1'b1);
    say($sformatf("%0d accesses, %0d words checked", accesses, words_seen));
  endtask

  // Short lines need only the first taps, so the detector's corners are reached with a
  // small kernel: tap 0 ranges from tiny to full scale across the bands.
  task automatic test_detector();
    int gains [8];
    int offsets [8];
    int weights [8];
    logic [15:0] data;
    int shift;
    int power;
    logic [11:0] coefficient;
    logic [31:0] value;
    logic [15:0] levels [4];
    random_start();
    say("loading code 1, taps 0 and 1");
    reg_write(kernel_address(1, 0, 0), {4'h0, 12'hFFF, 4'h0, 12'h003}, 1'b1);
    reg_write(kernel_address(1, 1, 0), {4'h0, 12'h025, 4'h0, 12'hF9C}, 1'b1);
    reg_write(kernel_address(1, 2, 0), {4'h0, 12'h800, 4'h0, 12'h7FF}, 1'b1);
    reg_write(kernel_address(1, 3, 0), {4'h0, 12'h384, 4'h0, 12'hFFB}, 1'b1);
    for (int b = 0; b < BANDS; b++) reg_write(kernel_address(1, b, 1), random_coefficient(), b != BANDS - 1);
    gains = '{'h20, 'h18, 'h30, 'h01, 'h12, 'h2B, 'hFF, 'h1F};
    offsets = '{'h000, 'h001, 'h040, 'h0A0, 'h010, 'hFFF, 'h030, 'h005};
    weights = '{'h00, 'hFF, 'h40, 'h01, 'h80, 'hC3, 'h10, 'h55};
    res_mode = READY_HIGH;
    for (int round = 0; round < 8; round++) begin
      say($sformatf("settings round %0d", round));
      reg_write(ADDR_CTRL, 32'(round % 2), 1'b1);
      for (int b = 0; b < BANDS; b++) begin
        reg_write(ADDR_WEIGHT + 16'(b), 32'(weights[(round + b) % 8]), 1'b1);
        reg_write(ADDR_GAIN + 16'(b), 32'(gains[(round + 3 * b) % 8]), 1'b1);
        reg_write(ADDR_OFFSET + 16'(b), 32'(offsets[(round + 5 * b) % 8]), b != BANDS - 1);
      end
      for (int n = 0; n < 40; n++) begin
        shift = n % 16;
        case (n % 8)
          0: data = 16'(int'($urandom_range(15)) - 8);
          1: data = (n % 16 < 8) ? 16'h7FF0 : 16'h8000;
          2: data = 16'h7FFF;
          default: data = 16'((int'($urandom_range(1)) ? 1 : -1) * int'((1 << shift) + $urandom_range((1 << shift) - 1)));
        endcase
        queue_sample(data, 1'b1, n % 5 != 0, 1, 0);
        if (n % 5 == 0) queue_sample(random_data(1 << shift), 1'b0, 1'b1, 1, 0);
      end
      wait_drain(4000, "detector lines");
    end

    // Negative sums with long runs of trailing zero bits carry through every block of
    // the magnitude and put the leading one at every position of the log.
    say("negative powers of two from one tap");
    reg_write(ADDR_CTRL, 32'h0, 1'b1);
    for (int b = 0; b < BANDS; b++) begin
      reg_write(ADDR_WEIGHT + 16'(b), 32'h40, 1'b1);
      reg_write(ADDR_GAIN + 16'(b), 32'h10, 1'b1);
      reg_write(ADDR_OFFSET + 16'(b), 32'h0, b != BANDS - 1);
    end
    for (int step = 0; step < 12; step++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int b = 0; b < BANDS; b++) begin
          power = (step + 3 * b) % 12;
          coefficient = 12'(-(1 << power));
          if ((b + parity) % 2 == 0) value = {4'($urandom), 12'h000, 4'($urandom), coefficient};
          else value = {4'($urandom), coefficient, 4'($urandom), 12'h000};
          reg_write(kernel_address(2, b, 0), value, b != BANDS - 1);
        end
        for (int j = 0; j < 11; j++) begin
          queue_sample(16'((1 << j) << 4), 1'b1, 1'b1, 2, 0);
          queue_sample(16'(-((1 << j) << 4)), 1'b1, 1'b1, 2, 0);
        end
        wait_drain(4000, "negative powers of two");
      end
    end

    // Every tap at -2048 on alternate parts gives sums of -E * 2^21 for E taps, which
    // reach -2^24 to -3 * 2^25 with all lower bits zero.
    say("negative multiples of 2^21 from all 96 taps");
    for (int k = 0; k < TAPS; k++)
      for (int b = 0; b < BANDS; b++)
        reg_write(kernel_address(3, b, k), ((k + b) % 2 == 0) ? 32'hF000_0800 : 32'h0800_F000,
                  !(k == TAPS - 1 && b == BANDS - 1));
    levels = '{16'h4000, 16'h0010, 16'h8000, 16'hFFF0};
    foreach (levels[i])
      for (int n = 0; n < TAPS; n++) queue_sample(levels[i], n == 0, n == TAPS - 1, 3, 0);
    wait_drain(20000, "constant lines");
    say($sformatf("%0d results, %0d words checked", results_made, words_seen));
  endtask

  // A kernel write that meets a reset must leave the new or the old word, never a mix,
  // and must not touch the other coefficient of the same bank word.
  task automatic check_coefficient(input int band, input int tap, input logic [31:0] old_word,
                                   input logic [31:0] new_word, input bit must_be_new, input string what);
    logic [31:0] data;
    logic [31:0] partner;
    reg_read(kernel_address(3, band, tap), data, 1'b1);
    reg_read(kernel_address(3, band ^ 1, tap), partner);
    if (data !== new_word && (must_be_new || data !== old_word))
      fail($sformatf("%s: code 3 band %0d tap %0d reads %08h, expected %08h%s", what, band, tap, data, new_word,
                     must_be_new ? "" : $sformatf(" or %08h", old_word)));
    if (partner !== kernel_word(3, band ^ 1, tap))
      fail($sformatf("%s: partner band %0d tap %0d reads %08h, expected %08h", what, band ^ 1, tap, partner,
                     kernel_word(3, band ^ 1, tap)));
    sb_write(kernel_address(3, band, tap), data);
  endtask

  // core reset alone
  task automatic test_reset_core();
    int baseline;
    int taken;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    bit error;
    bit done;
    realtime ack_at;
    longint start;
    random_start();
    say("loading code 0 and code 3 taps 0 to 7");
    load_kernel(0, TAPS, KERNEL_RANDOM);
    load_kernel(3, 8, KERNEL_RANDOM);

    say("credits before any core reset");
    stall_count(24, 0, baseline);
    say($sformatf("%0d one-sample lines taken while results were held", baseline));
    if (baseline != HELD_SHORT_LINES)
      fail($sformatf("%0d one-sample lines taken while results were held, %0d expected", baseline, HELD_SHORT_LINES));

    say("core reset in mid-line while the samples keep coming");
    res_mode = READY_HIGH;
    start = rf_count;
    queue_line(76, 0, 1 << 15, 0, 1'b1);
    queue_line(20, 0, 1 << 14, 0, 1'b1);
    wait (rf_count >= start + 17);
    core_reset(16);
    wait_drain(4000, "after a mid-line core reset");
    stall_count(24, 0, taken);
    if (taken != baseline) fail($sformatf("%0d one-sample lines taken after the reset, %0d before", taken, baseline));

    say("core reset in mid-line with results held");
    res_mode = READY_LOW;
    start = rf_count;
    for (int n = 0; n < 7; n++) queue_line(1, 0, 1 << 15, 0, 1'b1);
    queue_line(30, 0, 1 << 15, 0, 1'b1);
    queue_line(5, 0, 1 << 15, 0, 1'b1);
    wait (rf_count >= start + 12);
    wait_clk(7);
    core_reset(16);
    wait_clk(50);
    res_mode = READY_HIGH;
    wait_drain(4000, "after a core reset with results held");
    stall_count(24, 0, taken);
    if (taken != baseline) fail($sformatf("%0d one-sample lines taken after the reset, %0d before", taken, baseline));

    say("core reset while held results drain");
    res_mode = READY_LOW;
    for (int n = 0; n < 20; n++) queue_line(1, 0, 1 << 15, 0, 1'b1);
    wait_input_stall(100, 2000);
    res_mode = READY_HIGH;
    wait_clk(90);
    core_reset(16);
    wait_drain(4000, "after a core reset during a drain");
    stall_count(24, 0, taken);
    if (taken != baseline) fail($sformatf("%0d one-sample lines taken after the reset, %0d before", taken, baseline));

    say("a sample and an access in the first cycle after the reset");
    fork
      core_reset(16);
      begin
        wait (!rst_n);
        wait_clk(4);
        queue_line(2, 0, 1 << 15, 0, 1'b1);
      end
    join
    @(posedge cfg_clk);
    #(cfg_period / 4.0);
    cfg_drive_time = $realtime;
    reg_expect(ADDR_WEIGHT + 2, WEIGHT_RESET, "WEIGHT2 read in the first cycle after the core reset");
    wait_drain(1000, "first-cycle sample");

    say("an access that waits while the core is in reset");
    reg_write(ADDR_WEIGHT, 32'h77);
    fork
      core_reset(80);
      begin
        #(8.0);
        cfg_access(1'b0, ADDR_WEIGHT, 32'h0, data, error, done);
        ack_at = cfg_ack_time;
      end
    join
    if (data !== WEIGHT_RESET) fail($sformatf("WEIGHT0 read during the core reset gave %08h, expected %08h", data, WEIGHT_RESET));
    if (ack_at < core_rise_time) fail("an access made during the core reset was acknowledged before the reset ended");

    say("settings written just before a core reset");
    reg_write(ADDR_GAIN + 1, 32'h2F);
    wait_clk(60);
    core_reset(16);
    reg_expect(ADDR_GAIN + 1, GAIN_RESET, "GAIN1 after a core reset");
    reg_write(ADDR_OFFSET + 2, 32'h155);
    wait_clk(60);
    core_reset(16);
    reg_expect(ADDR_OFFSET + 2, OFFSET_RESET, "OFFSET2 after a core reset");
    reg_write(ADDR_CTRL, 32'h1);
    wait_clk(60);
    core_reset(16);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a core reset");

    say("core reset in every cycle of a kernel write");
    stream_codes = '{0};
    stream_length = 100;
    stream_gap = 0;
    for (int offset = 0; offset < 64 + KERNEL_WAIT_EXTRA; offset++) begin
      int band;
      int tap;
      band = offset % 4;
      tap = (offset / 4) % 8;
      stream_on = offset % 2;
      res_mode = (offset % 3 == 0) ? READY_RANDOM : READY_HIGH;
      res_percent = 50;
      old_word = kernel_word(3, band, tap);
      new_word = random_coefficient();
      new_word = {{4{new_word[27]}}, new_word[27:16], {4{new_word[11]}}, new_word[11:0]};
      if (offset % 4 == 1) new_word = old_word;
      fork
        if (offset % 4 == 1) begin
          reg_read(kernel_address(3, band, tap), data);
          if (data !== old_word) fail($sformatf("kernel read across a core reset at offset %0d gave %08h, expected %08h", offset, data, old_word));
        end else begin
          reg_write(kernel_address(3, band, tap), new_word);
        end
        begin
          wait (host_busy);
          #(real'(offset) * clk_period);
          core_reset(16);
        end
      join
      wait_clk(20);
      check_coefficient(band, tap, old_word, new_word, 1'b1, $sformatf("core reset at offset %0d", offset));
    end
    stop_stream(0);
    res_mode = READY_HIGH;
    wait_drain(4000, "after the sweep");
    stall_count(24, 0, taken);
    if (taken != baseline) fail($sformatf("%0d one-sample lines taken after the sweep, %0d before", taken, baseline));
    say($sformatf("%0d words checked", words_seen));
  endtask

  // port reset alone
  task automatic test_reset_port();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    bit error;
    bit done;
    int port_sweep;
    random_start();
    say("loading code 0 and code 3 taps 0 to 7");
    load_kernel(0, TAPS, KERNEL_RANDOM);
    load_kernel(3, 8, KERNEL_RANDOM);
    write_settings(1'b1, 'h40, 'h40, 'h40, 'h40, 'h11, 'h30);
    stream_codes = '{0};
    stream_length = 100;
    stream_gap = 1;
    res_mode = READY_RANDOM;
    res_percent = 80;
    stream_on = 1'b1;

    say("port reset while streaming");
    wait_clk(300);
    port_reset(8);
    reg_expect(ADDR_GAIN + 1, 32'h14, "GAIN1 read in the first cycle after the port reset");
    wait_clk(300);

    say("port reset in every cycle of a kernel write");
    port_sweep = 20 + int'($ceil(real'(KERNEL_WAIT_EXTRA) * clk_period / cfg_period));
    for (int offset = 0; offset < 2 * port_sweep; offset++) begin
      int band;
      int tap;
      band = offset % 4;
      tap = (offset / 4) % 8;
      stream_on = offset < port_sweep;
      cfg_hold_on_reset = offset % 3 == 1;
      old_word = kernel_word(3, band, tap);
      new_word = random_coefficient();
      new_word = {{4{new_word[27]}}, new_word[27:16], {4{new_word[11]}}, new_word[11:0]};
      fork
        cfg_access(1'b1, kernel_address(3, band, tap), new_word, data, error, done);
        begin
          wait (host_busy);
          #(real'(offset % port_sweep) * cfg_period);
          port_reset(8);
        end
      join
      cfg_hold_on_reset = 1'b0;
      // read in the first port cycle after the reset where the host is free
      check_coefficient(band, tap, old_word, new_word, done, $sformatf("port reset at offset %0d", offset));
    end

    // A read that loses its request while it waits for a bubble or for the bank
    // must end without an acknowledge and leave the port free for the next access.
    say("port reset in every third cycle of a kernel read while streaming");
    stream_on = 1'b1;
    for (int offset = 0; offset < port_sweep; offset++) begin
      int band;
      int tap;
      band = offset % 4;
      tap = (offset / 4) % 8;
      cfg_hold_on_reset = offset % 3 == 1;
      old_word = kernel_word(3, band, tap);
      fork
        cfg_access(1'b0, kernel_address(3, band, tap), 32'h0, data, error, done);
        begin
          wait (host_busy);
          #(real'(3 * offset) * clk_period);
          port_reset(8);
        end
      join
      cfg_hold_on_reset = 1'b0;
      if (done && data !== old_word)
        fail($sformatf("kernel read across a port reset at offset %0d gave %08h, expected %08h", offset, data, old_word));
      check_coefficient(band, tap, old_word, old_word, 1'b1, $sformatf("read with a port reset at offset %0d", offset));
    end
    stop_stream(0);
    res_mode = READY_HIGH;
    wait_drain(4000, "after the port resets");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after port resets");
    say($sformatf("%0d words checked", words_seen));
  endtask

  // both resets together
  task automatic test_reset_both();
    int baseline;
    int taken;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    bit error;
    bit done;
    random_start();
    say("loading code 0 and code 3 taps 0 to 7");
    load_kernel(0, TAPS, KERNEL_RANDOM);
    load_kernel(3, 8, KERNEL_RANDOM);
    stall_count(24, 0, baseline);
    if (baseline != HELD_SHORT_LINES)
      fail($sformatf("%0d one-sample lines taken while results were held, %0d expected", baseline, HELD_SHORT_LINES));

    say("both resets in mid-traffic");
    stream_codes = '{0};
    stream_length = 100;
    stream_gap = 0;
    res_mode = READY_RANDOM;
    res_percent = 70;
    stream_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_clk(200 + 150 * round);
      both_resets();
      reg_expect(ADDR_OFFSET + 3, OFFSET_RESET, "OFFSET3 read in the first cycle after both resets");
    end

    say("both resets in every cycle of a kernel access");
    for (int offset = 0; offset < 44 + KERNEL_WAIT_EXTRA; offset++) begin
      int band;
      int tap;
      band = offset % 4;
      tap = (offset / 4) % 8;
      stream_on = offset % 4 != 3;
      cfg_hold_on_reset = offset % 5 == 2;
      old_word = kernel_word(3, band, tap);
      new_word = random_coefficient();
      new_word = {{4{new_word[27]}}, new_word[27:16], {4{new_word[11]}}, new_word[11:0]};
      fork
        if (offset % 4 == 1) cfg_access(1'b0, kernel_address(3, band, tap), 32'h0, data, error, done);
        else cfg_access(1'b1, kernel_address(3, band, tap), new_word, data, error, done);
        begin
          wait (host_busy);
          #(real'(offset) * clk_period);
          both_resets();
        end
      join
      cfg_hold_on_reset = 1'b0;
      if (offset % 4 == 1) begin
        if (done && data !== old_word) fail($sformatf("kernel read across both resets gave %08h, expected %08h", data, old_word));
        check_coefficient(band, tap, old_word, old_word, 1'b1, $sformatf("read with both resets at offset %0d", offset));
      end else begin
        check_coefficient(band, tap, old_word, new_word, 1'b0, $sformatf("both resets at offset %0d", offset));
      end
    end
    stop_stream(0);
    res_mode = READY_HIGH;
    wait_drain(4000, "after both resets");
    stall_count(24, 0, taken);
    if (taken != baseline) fail($sformatf("%0d one-sample lines taken after the resets, %0d before", taken, baseline));
    say($sformatf("%0d words checked", words_seen));
  endtask

  function automatic string edge_name(int lead);
    return lead < 0 ? $sformatf("k-%0d", -lead) : $sformatf("k+%0d", lead);
  endfunction

  // clk cycles of the shortest core reset at the running clk period
  function automatic int core_reset_minimum();
    return 4 + int'($ceil(3.0 * CFG_NOMINAL_NS / clk_period - 0.001));
  endfunction

  function automatic logic [31:0] settings_reset_value(logic [15:0] addr);
    if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + BANDS) return WEIGHT_RESET;
    if (addr >= ADDR_GAIN && addr < ADDR_GAIN + BANDS) return GAIN_RESET;
    if (addr >= ADDR_OFFSET && addr < ADDR_OFFSET + BANDS) return OFFSET_RESET;
    return 32'h0;
  endfunction

  // One settings write whose acknowledge the core raises at edge k + lead of a core
  // reset of the given length, with a port reset of minimum length from the same
  // moment when with_port is set. The port takes the request at the cfg_clk edge
  // after it is raised, and the core first samples it at the clk edge after that.
  // The write is chained to a read, which must get its own answer. A write that is
  // acknowledged before edge j+3 was made before the reset, so the register must
  // read its reset value, and one acknowledged later must have been made after it.
  task automatic reset_on_acknowledge(input int lead, input bit with_port, input int edges, input bit quiet,
                                      output bit caught);
    logic [15:0] addr;
    logic [15:0] follow_addr;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] follow_wanted;
    logic [31:0] data;
    logic [31:0] follow_data;
    bit error;
    bit done;
    bit follow_done;
    realtime request_edge;
    realtime first_edge;
    realtime fall;
    realtime ack_at;
    realtime run_edge;
    int kind;

    // choose a settings register and a value unlike its reset value
    kind = int'($urandom_range(3));
    addr = (kind == 0) ? ADDR_CTRL : (kind == 1 ? ADDR_WEIGHT : (kind == 2 ? ADDR_GAIN : ADDR_OFFSET)) + 16'(kind == 0 ? 0 : $urandom_range(BANDS - 1));
    reset_value = settings_reset_value(addr);
    value = (kind == 0) ? 32'h1 : (kind == 3 ? 32'($urandom_range(12'hFFF)) : 32'($urandom_range(8'hFF)));
    if (value == reset_value) value = reset_value ^ 32'h1;
    follow_addr = quiet ? ADDR_STATUS : ADDR_ID;
    follow_wanted = quiet ? 32'h3 : ID_VALUE;

    // plan the reset from the edge at which the core first sees the request
    repeat (6) @(posedge cfg_clk);
    #(cfg_period / 4.0);
    request_edge = cfg_rise + 3.0 * cfg_period;
    first_edge = clk_rise + clk_period * ($floor((request_edge - clk_rise) / clk_period) + 1.0);
    fall = first_edge + real'(ACK_EDGES - lead - 1) * clk_period + clk_period / 4.0;
    if (fall < $realtime) fail($sformatf("testbench fault: an acknowledge at edge %s comes too soon", edge_name(lead)));
    if (verbose)
      say($sformatf("request taken at %0.3f ns, first clk edge %0.3f ns, rst_n falls at %0.3f ns", request_edge, first_edge, fall));
    ack_at = 0.0;
    follow_done = 1'b0;
    fork
      begin
        #(2.0 * cfg_period);
        cfg_drive_time = $realtime;
        cfg_access(1'b1, addr, value, data, error, done, 1'b1);
        ack_at = cfg_ack_time;
        if (done) cfg_access(1'b0, follow_addr, 32'h0, follow_data, error, follow_done);
      end
      begin
        #(fall - $realtime);
        assert_core_reset(edges);
      end
      if (with_port) begin
        #(fall - $realtime);
        port_reset(PORT_RESET_MINIMUM);
      end
    join

    // judge the write
    run_edge = core_rise_time + 2.25 * clk_period;
    caught = done && ack_at < run_edge;
    if (!with_port && !done) fail($sformatf("write of %04h across a core reset got no cfg_ack", addr));
    if (follow_done && follow_data !== follow_wanted)
      fail($sformatf("read of %04h after the write across the reset gave %08h, expected %08h", follow_addr, follow_data, follow_wanted));
    reg_read(addr, data);
    if (caught || (with_port && done)) begin
      if (data !== reset_value)
        fail($sformatf("%04h reads %08h after a write acknowledged before edge j+3 (due at edge %s), expected its reset value %08h",
                       addr, data, edge_name(lead), reset_value));
    end else if (!with_port) begin
      if (data !== value)
        fail($sformatf("%04h reads %08h after a write acknowledged after edge j+3 (due at edge %s), expected %08h", addr, data,
                       edge_name(lead), value));
    end else if (data !== reset_value && data !== value) begin
      fail($sformatf("%04h reads %08h after both resets (due at edge %s), expected %08h or %08h", addr, data, edge_name(lead),
                   reset_value, value));
    end
    sb_write(addr, data);

    // check where the acknowledge fell
    // An acknowledge raised at edge k+1 or earlier lasts two cycles or more and is
    // always seen by the port, and one due at edge k+3 or later is never raised.
    // Edges that meet within 10 ps are left out, because the simulator may order
    // them either way.
    if (!with_port && first_edge - request_edge > 0.01 && first_edge - request_edge < clk_period - 0.01) begin
      if (lead <= 1 && !caught) fail($sformatf("a write acknowledged at edge %s was not seen before the release", edge_name(lead)));
      if (lead >= ACK_EDGES && caught) fail($sformatf("a write due at edge %s was acknowledged before edge j+3", edge_name(lead)));
    end

    // check the other registers and the kernel
    if (addr != ADDR_CTRL) reg_expect(ADDR_CTRL, 32'h0, "CTRL after a minimum reset");
    for (int b = 0; b < BANDS; b++) begin
      if (addr != ADDR_WEIGHT + 16'(b)) reg_expect(ADDR_WEIGHT + 16'(b), WEIGHT_RESET, "WEIGHT after a minimum reset");
      if (addr != ADDR_GAIN + 16'(b)) reg_expect(ADDR_GAIN + 16'(b), GAIN_RESET, "GAIN after a minimum reset");
      if (addr != ADDR_OFFSET + 16'(b)) reg_expect(ADDR_OFFSET + 16'(b), OFFSET_RESET, "OFFSET after a minimum reset");
    end
    for (int n = 0; n < 2; n++) begin
      int band;
      int tap;
      band = int'($urandom_range(BANDS - 1));
      tap = int'($urandom_range(TAPS - 1));
      reg_expect(kernel_address(0, band, tap), kernel_word(0, band, tap), "kernel word after a minimum reset");
    end
    say($sformatf("acknowledge due at edge %s%s: %04h acknowledged %s, reads %08h", edge_name(lead),
                  with_port ? " with the port reset" : string'(""), addr,
                  !done ? "never" : (caught ? "before edge j+3" : string'("after edge j+3")), data));
  endtask

  // resets of minimum length against an acknowledge
  task automatic test_reset_minimum();
    int edges;
    int baseline;
    int taken;
    int seen [2];
    int leads [$];
    bit quiet;
    bit caught;
    random_start();
    edges = core_reset_minimum();
    say($sformatf("minimum core reset %0d clk cycles at %0.3f ns, port reset %0d cfg_clk cycles", edges, clk_period,
                  PORT_RESET_MINIMUM));
    say("loading code 0");
    load_kernel(0, TAPS, KERNEL_RANDOM);
    stall_count(24, 0, baseline);
    if (baseline != HELD_SHORT_LINES)
      fail($sformatf("%0d one-sample lines taken while results were held, %0d expected", baseline, HELD_SHORT_LINES));

    for (int lead = -2; lead <= 5; lead++) leads.push_back(lead);
    for (int n = 0; n < 4; n++) leads.push_back(2);
    stream_codes = '{0};
    stream_length = 60;
    stream_gap = 0;
    seen = '{0, 0};
    for (int with_port = 0; with_port < 2; with_port++) begin
      say(with_port ? "core and port resets of minimum length against a settings write" :
                      "core reset of minimum length against a settings write");
      foreach (leads[i]) begin
        // make a random state
        // Settings written while samples stream reach the samples that wait in the
        // input FIFO or the pipeline, so results are compared only outside the time
        // from six outputs before the first write until the register under test is
        // known again.
        sb_dont_care = 1'b1;
        wait_clk(6 * STEPS + 64);
        quiet = i % 3 == 2;
        stream_on = !quiet;
        res_mode = int'($urandom_range(READY_RANDOM));
        res_percent = 20 + int'($urandom_range(70));
        for (int n = 0; n < 3; n++) begin
          case ($urandom_range(3))
            0: reg_write(ADDR_CTRL, $urandom);
            1: reg_write(ADDR_WEIGHT + 16'($urandom_range(BANDS - 1)), $urandom);
            2: reg_write(ADDR_GAIN + 16'($urandom_range(BANDS - 1)), $urandom);
            default: reg_write(ADDR_OFFSET + 16'($urandom_range(BANDS - 1)), $urandom);
          endcase
        end
        wait_clk(50 + int'($urandom_range(350)));
        if (quiet) wait (rf_queue.size() == 0 && !rf_offering);

        reset_on_acknowledge(leads[i], with_port, edges, quiet, caught);
        if (leads[i] == 2 && !with_port) seen[caught]++;
        sb_dont_care = 1'b0;
        res_mode = READY_HIGH;
        stream_on = 1'b1;
        wait_clk(100 + int'($urandom_range(200)));
      end
    end
    say($sformatf("writes acknowledged at edge k+2: %0d seen by the port before the release, %0d made again after it",
                  seen[1], seen[0]));

    stop_stream(0);
    res_mode = READY_HIGH;
    wait_drain(4000, "after the minimum resets");
    kernel_writes_on_reset(edges);
    stall_count(24, 0, taken);
    if (taken != baseline) fail($sformatf("%0d one-sample lines taken after the resets, %0d before", taken, baseline));
    say($sformatf("%0d words checked", words_seen));
  endtask

  // Stretch the cfg_clk cycle that is high now so that its next edge, and every edge
  // after it while no other cycle is stretched, falls offset after reference modulo one
  // period.
  task automatic shift_cfg_phase(input realtime reference, input realtime offset);
    realtime stretch;
    if (cfg_clk !== 1'b1) fail("testbench fault: cfg_clk phase shifted while cfg_clk is low");
    stretch = reference + offset - (cfg_rise + cfg_period);
    cfg_stretch = stretch - cfg_period * $floor(stretch / cfg_period);
  endtask

  function automatic string write_situation(int situation);
    case (situation)
      WRITE_IDLE: return "sequencer idle";
      WRITE_STREAMING: return "samples streaming";
      default: return "after a first core reset";
    endcase
  endfunction

  // One kernel write of code 3 whose write bubble is granted at edge k + lead of a
  // minimum core reset, or with no reset there when with_reset is clear. A cfg_clk cycle
  // before the grant is stretched so that the port's first edge after the grant comes
  // phase + 1/2 clk cycles after it. Phase 0 therefore samples the one-cycle ack_level
  // of a grant at edge k+2, and the other phases miss it.
  //
  // The grant edge follows from the access latency. With the sequencer idle it comes
  // KERNEL_WRITE_EDGES after the first clk edge after the port takes the request. While
  // samples stream against a full input FIFO, the read bubble delays the next sample by
  // one cycle, and the write bubble follows OUTPUTS_PER_BUBBLE outputs later, at edge
  // STEPS * OUTPUTS_PER_BUBBLE - 2 after that sample's handshake. A request that waits
  // through a first core reset is decoded at edge j+3, as if first seen at edge j+1.
  // Writes without the reset check this, because the host must then see cfg_ack three
  // cfg_clk edges after the port's first edge after the grant. Phase 0 and the last
  // phase together pin the grant to one clk edge.
  //
  // No cycle after the port's first edge after the grant is stretched, so the port
  // keeps the nominal period on which the minimum reset length relies.
  task automatic kernel_write_on_reset(input int situation, input int lead, input int phase, input bit with_reset,
                                       input int edges, output bit early);
    int band;
    int tap;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    bit error;
    bit done;
    longint acks;
    realtime grant;
    realtime offset;
    realtime fall;
    realtime ack_at;
    realtime expected_ack;
    string what;

    band = int'($urandom_range(BANDS - 1));
    tap = int'($urandom_range(7));
    old_word = kernel_word(3, band, tap);
    new_word = random_coefficient();
    new_word = {{4{new_word[27]}}, new_word[27:16], {4{new_word[11]}}, new_word[11:0]};
    if (new_word == old_word) new_word[0] = ~new_word[0];
    offset = (real'(phase) + 0.5) * clk_period;
    what = with_reset ? $sformatf("%s, write bubble at edge %s, cfg_clk phase %0d", write_situation(situation),
                                  edge_name(lead), phase)
                      : $sformatf("%s, no reset at the write bubble, cfg_clk phase %0d", write_situation(situation), phase);

    // start from a full input FIFO or an idle block, and a quiet port
    if (situation == WRITE_STREAMING) begin
      queue_line(WRITE_LINE_SAMPLES, 0, 1 << 14, 0, 1'b1);
      wait (rf_ready === 1'b0);
    end
    repeat (8) @(posedge cfg_clk);

    // put the cfg_clk edges halfway between clk edges
    shift_cfg_phase(clk_rise, 0.5 * clk_period);
    @(posedge cfg_clk);

    acks = cfg_acks;
    grant = 0.0;
    ack_at = 0.0;
    fork
      begin
        cfg_access(1'b1, kernel_address(3, band, tap), new_word, data, error, done);
        ack_at = cfg_ack_time;
      end
      begin
        wait (host_busy);
        if (situation == WRITE_IDLE) begin
          @(posedge cfg_clk);
          @(posedge clk);
          grant = $realtime + real'(KERNEL_WRITE_EDGES) * clk_period;
          shift_cfg_phase(grant, offset);
        end else if (situation == WRITE_STREAMING) begin
          longint count;
          longint last;
          count = rf_count;
          last = rf_cycle;
          while (grant == 0.0) begin
            wait (rf_count > count);
            if (rf_cycle - last == STEPS + 1) grant = rf_time + real'(STEPS * OUTPUTS_PER_BUBBLE - 2) * clk_period;
            else if (rf_cycle - last != STEPS)
              fail($sformatf("%s: samples taken %0d cycles apart against a full input FIFO, %0d or %0d expected", what,
                             rf_cycle - last, STEPS, STEPS + 1));
            count = rf_count;
            last = rf_cycle;
          end
          @(posedge cfg_clk);
          shift_cfg_phase(grant, offset);
        end else begin
          core_reset(edges);
          grant = core_rise_time + (1.75 + real'(KERNEL_WRITE_EDGES)) * clk_period;
          @(posedge cfg_clk);
          shift_cfg_phase(grant, offset);
        end
        if (with_reset) begin
          fall = grant - (real'(lead) + 0.75) * clk_period;
          if (fall < $realtime) fail($sformatf("testbench fault: %s: the reset comes too late to place", what));
          else #(fall - $realtime);
          if (situation == WRITE_STREAMING && rf_queue.size() == 0) fail($sformatf("%s: the input ran dry", what));
          assert_core_reset(edges);
        end
      end
    join
    if (verbose) say($sformatf("%s: grant due at %0.3f ns, cfg_ack seen at %0.3f ns", what, grant, ack_at));

    // one acknowledge, and the new word in the bank
    repeat (12) @(posedge cfg_clk);
    if (!done) fail($sformatf("%s: no cfg_ack", what));
    if (done && error) fail($sformatf("%s: cfg_error on the kernel write", what));
    if (cfg_acks - acks != 1) fail($sformatf("%s: %0d cfg_ack pulses for one kernel write", what, cfg_acks - acks));
    early = with_reset && done && ack_at < core_rise_time;
    if (!with_reset) begin
      expected_ack = grant + offset + 3.0 * cfg_period;
      if (ack_at < expected_ack - 0.1 * clk_period || ack_at > expected_ack + 0.1 * clk_period)
        fail($sformatf("%s: cfg_ack at %0.3f ns, %0.3f ns expected from the write bubble at %0.3f ns", what, ack_at,
                       expected_ack, grant));
    end
    if (situation == WRITE_STREAMING) wait_drain(4000, what);
    check_coefficient(band, tap, old_word, new_word, 1'b1, what);
  endtask

  // kernel writes whose write bubble meets a minimum core reset
  task automatic kernel_writes_on_reset(input int edges);
    int phases;
    int writes;
    int early_total;
    bit early;
    string during;
    string after;
    phases = int'($floor(cfg_period / clk_period - 0.5)) + 1;
    say($sformatf("kernel writes against a minimum core reset, %0d cfg_clk phases", phases));
    say("loading code 3 taps 0 to 7");
    load_kernel(3, 8, KERNEL_RANDOM);
    res_mode = READY_HIGH;

    writes = 0;
    early_total = 0;
    for (int situation = WRITE_IDLE; situation <= WRITE_RELEASED; situation++) begin
      say($sformatf("%s: write bubble timed by writes without the reset", write_situation(situation)));
      kernel_write_on_reset(situation, 0, 0, 1'b0, edges, early);
      kernel_write_on_reset(situation, 0, phases - 1, 1'b0, edges, early);
      for (int phase = 0; phase < phases; phase++) begin
        during = "";
        after = "";
        for (int lead = WRITE_LEAD_FIRST; lead <= WRITE_LEAD_LAST; lead++) begin
          kernel_write_on_reset(situation, lead, phase, 1'b1, edges, early);
          if (early) during = {during, " ", edge_name(lead)};
          else after = {after, " ", edge_name(lead)};
          writes++;
          early_total += early;
        end
        say($sformatf("%s, cfg_clk edge %0.1f cycles after the write bubble: acknowledged during the reset at%s, after it at%s",
                      write_situation(situation), real'(phase) + 0.5, during == "" ? " none" : during,
                      after == "" ? " none" : after));
      end
    end
    say($sformatf("%0d kernel writes across a core reset, %0d acknowledged during it", writes, early_total));
    wait_drain(4000, "after the kernel writes");
  endtask

  // run selection

  initial begin
    longint limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    limit = 400000;
    if (test_name == "power_virus") limit = 40000;
    fork
      begin
        #(real'(limit) * clk_period);
        fail($sformatf("watchdog: %0d cycles passed", limit));
        finish_run();
      end
      begin
        wait (errors > 200);
        finish_run();
      end
    join_none

    say($sformatf("clk %0.3f ns, cfg_clk %0.3f ns", clk_period, cfg_period));
    case (test_name)
      "workload": test_workload();
      "power_virus": test_power_virus();
      "vectors": test_vectors();
      "backpressure": test_backpressure();
      "kernel_traffic": test_kernel_traffic();
      "idle_rate": test_idle_rate();
      "registers": test_registers();
      "detector": test_detector();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      "reset_both": test_reset_both();
      "reset_minimum": test_reset_minimum();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (expected.size() != 0 && test_name != "power_virus")
      fail($sformatf("%0d result words never came out", expected.size()));
    say($sformatf("done after %0d clk cycles, %0d result words checked", clk_cycles, words_seen));
    finish_run();
  end

endmodule
