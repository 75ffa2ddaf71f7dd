// Skardu-SBD top-level testbench

`timescale 1ns / 1ps

module skardu_sbd_tb;

  import sbd_tb_model::*;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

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
  localparam int VIRUS_CYCLE_CAP = 20000;
  localparam int VIRUS_OVERLAP_TAPS = 12;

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
  // every position of the core clock during a run.
  initial begin
    cfg_period = 4.002;
    cfg_phase = 1.37;
    cfg_clk = 1'b0;
    cfg_rise = 0.0;
    #(cfg_phase);
    forever begin
      cfg_rise = $realtime;
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0);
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

  skardu_sbd dut (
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
  logic [3:0] sb_care;
  bit sb_dont_care;
  word_t vector_words[$];
  bit vector_mode;
  longint words_seen;
  longint results_made;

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
  endfunction

  initial begin
    for (int c = 0; c < CODES; c++)
      for (int b = 0; b < BANDS; b++)
        for (int k = 0; k < TAPS; k++) begin
          kernel_i[c][b][k] = 0;
          kernel_q[c][b][k] = 0;
          kernel_known[c][b][k] = 1'b0;
        end
    for (int k = 0; k < TAPS; k++) sb_window[k] = 0;
    for (int i = 0; i < 4; i++) sb_pending[i] = 0;
    sb_code = 0;
    sb_first_word = 1'b0;
    sb_dont_care = 1'b0;
    vector_mode = 1'b0;
    words_seen = 0;
    results_made = 0;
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

  // Bytes whose result was made while the kernel was being written are compared only
  // where the word's flags are concerned, because either coefficient value is allowed.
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

  initial begin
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
      else res_ready = ($urandom_range(99) < res_percent);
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

  task automatic core_reset(input int edges);
    @(posedge clk);
    #(clk_period / 4.0);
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
    if (msps < 30.0) fail($sformatf("throughput %0.2f MS/s is below 30", msps));
  endtask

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
    load_kernel(0, TAPS - VIRUS_OVERLAP_TAPS, KERNEL_VIRUS, 1'b1);

    // Start the line while the last taps are written, so that the window opens with no
    // zeroed sample at any lane. Results made before the last write are not compared.
    say("starting the line while the last taps are written");
    sb_dont_care = 1'b1;
    high = 1'b0;
    line_start = rf_count;
    for (int n = 0; n < 480; n++) begin
      queue_sample(high ? 16'h7FF0 : 16'h8000, n == 0, 1'b0, 0, 0);
      high = !high;
    end
    for (int k = TAPS - VIRUS_OVERLAP_TAPS; k < TAPS; k++)
      for (int b = 0; b < BANDS; b++)
        reg_write(kernel_address(0, b, k), k[0] ? 32'h07FF_0800 : 32'h0800_07FF, !(k == TAPS - 1 && b == BANDS - 1));
    sb_dont_care = 1'b0;
    load_cycles = clk_cycles - load_start;
    say($sformatf("kernel load took %0d cycles, %0d samples taken meanwhile", load_cycles, rf_count - line_start));
    wait (rf_count >= line_start + TAPS + 5);

    window = VIRUS_CYCLE_CAP - 100 - clk_cycles;
    if (window > 7000) window = 7000;
    window_start = clk_cycles;
    start = rf_count;
    $display("FIGURE virus_start_ns %0.1f", $realtime);
    wait_clk(int'(window));
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    say($sformatf("window of %0d cycles, %0d samples taken", clk_cycles - window_start, rf_count - start));
    if (rf_queue.size() == 0) fail("the input ran dry inside the window");
    rf_queue.delete();
    say($sformatf("%0d cycles in all, kernel load %0d", clk_cycles, load_cycles));
    $display("FIGURE virus_cycles %0d", clk_cycles);
    $display("FIGURE virus_load_cycles %0d", load_cycles);
    $display("FIGURE virus_window_cycles %0d", clk_cycles - window_start);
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

    say("600 one-sample lines against held results");
    res_mode = READY_LOW;
    start = rf_count;
    for (int n = 0; n < 600; n++) queue_line(1, 1 + n % 2, 1 << 15, 0, 1'b1);
    wait_input_stall(200, 3000);
    say($sformatf("%0d lines taken before the input stalled", rf_count - start));
    if (rf_count - start < 17) fail($sformatf("only %0d one-sample lines taken while results were held", rf_count - start));
    while (rf_queue.size() > 0) begin
      res_mode = READY_HIGH;
      wait_clk(200 + $urandom_range(300));
      res_mode = READY_LOW;
      wait_clk(100 + $urandom_range(400));
    end
    res_mode = READY_HIGH;
    wait_drain(6000, "one-sample lines");

    // The output path holds 512 words and the input FIFO 4 samples, so at least 2,052
    // samples of one line must be taken before rf_ready stays low.
    say("one line of 2200 samples against held results");
    res_mode = READY_LOW;
    wait_clk(4);
    start = rf_count;
    seen = words_seen;
    queue_line(2200, 1, 1 << 15, 0, 1'b1);
    wait_input_stall(300, 90000);
    taken = rf_count - start;
    say($sformatf("%0d samples taken before the input stalled", taken));
    if (taken < 2052) fail($sformatf("only %0d samples of one line taken while results were held, at least 2052 expected", taken));
    if (taken >= 2200) fail("the input never stalled while results were held");
    if (words_seen != seen) fail("a word was taken while res_ready was low");
    res_mode = READY_HIGH;
    wait_drain(20000, "long line");
    if (words_seen - seen != 550) fail($sformatf("%0d words of the long line came out, 550 expected", words_seen - seen));
    say($sformatf("%0d words checked", words_seen));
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
    $display("FIGURE kernel_write_msps %0.2f", msps);
    $display("FIGURE kernel_read_msps %0.2f", read_msps);
    if (msps < 30.0) fail($sformatf("throughput %0.2f MS/s during kernel writes is below 30", msps));
    if (read_msps < 30.0) fail($sformatf("throughput %0.2f MS/s during kernel reads is below 30", read_msps));
  endtask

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

    say("lines at 30 MS/s");
    start = rf_count;
    for (int line = 0; line < 5; line++) begin
      for (int n = 0; n < 100 + 8 * (line % 2); n++) begin
        interval = ((start + n) % 3 == 2) ? 34 : 33;
        queue_sample(random_data(1 << (11 + line)), n == 0, n == 99 + 8 * (line % 2), 2, interval - 1);
      end
      if (line == 3) res_mode = READY_RANDOM;
      res_percent = 60;
    end
    measure_rate(start + 10, start + 200, msps);
    say($sformatf("input rate %0.2f MS/s", msps));
    res_mode = READY_HIGH;
    wait_drain(20000, "30 MS/s lines");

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

  // register map
  task automatic test_registers();
    logic [15:0] unmapped [$];
    logic [31:0] data;
    logic [31:0] values [24];
    bit error;
    bit done;
    int n;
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
    if (baseline < 17) fail($sformatf("only %0d one-sample lines taken while results were held", baseline));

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
    for (int offset = 0; offset < 64; offset++) begin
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
    for (int offset = 0; offset < 40; offset++) begin
      int band;
      int tap;
      band = offset % 4;
      tap = (offset / 4) % 8;
      stream_on = offset < 20;
      cfg_hold_on_reset = offset % 3 == 1;
      old_word = kernel_word(3, band, tap);
      new_word = random_coefficient();
      new_word = {{4{new_word[27]}}, new_word[27:16], {4{new_word[11]}}, new_word[11:0]};
      fork
        cfg_access(1'b1, kernel_address(3, band, tap), new_word, data, error, done);
        begin
          wait (host_busy);
          #(real'(offset % 20) * cfg_period);
          port_reset(8);
        end
      join
      cfg_hold_on_reset = 1'b0;
      // read in the first port cycle after the reset where the host is free
      check_coefficient(band, tap, old_word, new_word, done, $sformatf("port reset at offset %0d", offset));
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
    for (int offset = 0; offset < 44; offset++) begin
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (expected.size() != 0 && test_name != "power_virus")
      fail($sformatf("%0d result words never came out", expected.size()));
    say($sformatf("done after %0d clk cycles, %0d result words checked", clk_cycles, words_seen));
    finish_run();
  end

endmodule
