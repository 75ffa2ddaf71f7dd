// Detection path unit testbench

`timescale 1ns / 1ps

module sbd_detect_tb
  import sbd_pkg::*;
#(
  parameter int SLOTS = sbd_pkg::SLOTS
);

  localparam int LATENCY = 21;
  localparam int RANDOM_SAMPLES = 3000;
  localparam int PACED_SAMPLES = 200;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int FOUR_SLOT_STEPS = TAPS / 4;

  typedef struct {
    logic        mode;
    logic [7:0]  weight [BANDS];
    logic [7:0]  gain [BANDS];
    logic [11:0] offset [BANDS];
  } settings_t;

  typedef struct {
    logic [31:0] sum_i [BANDS];
    logic [31:0] sum_q [BANDS];
    logic [1:0]  tag;
  } sample_t;

  typedef struct {
    int          result;
    logic [1:0]  tag;
    longint      captured;
    string       what;
  } expect_t;

  // clock and cycle count
  logic   clk;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // design inputs, as the slots and the register block drive them
  logic                                   reset;
  logic                                   scan_en;
  logic                                   sum_valid;
  logic [1:0]                             sum_tag;
  logic [SLOTS-1:0][BANDS-1:0][1:0][31:0] slot_i;
  logic [SLOTS-1:0][BANDS-1:0][1:0][31:0] slot_q;
  logic                                   mode;
  logic [BANDS*8-1:0]                     weight;
  logic [BANDS*8-1:0]                     gain;
  logic [BANDS*12-1:0]                    offset;

  // band sum, detection and compounding, wired as in skardu_sbd
  logic                bs_valid;
  logic [1:0]          bs_band;
  logic [31:0]         bs_i;
  logic [31:0]         bs_q;
  logic [1:0]          held_tag;
  logic                held_mode;
  logic [BANDS*8-1:0]  held_weight;
  logic [BANDS*8-1:0]  held_gain;
  logic [BANDS*12-1:0] held_offset;
  logic                detect_valid;
  logic [1:0]          detect_band;
  logic [7:0]          detect_d;
  logic                result_valid;
  logic [1:0]          result_tag;
  logic [7:0]          result_data;

  sbd_band_sum #(
    .SLOTS (SLOTS)
  ) u_band_sum (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (sum_valid),
    .in_tag      (sum_tag),
    .slot_i      (slot_i),
    .slot_q      (slot_q),
    .mode        (mode),
    .weight      (weight),
    .gain        (gain),
    .offset      (offset),
    .out_valid   (bs_valid),
    .out_band    (bs_band),
    .sum_i       (bs_i),
    .sum_q       (bs_q),
    .held_tag    (held_tag),
    .held_mode   (held_mode),
    .held_weight (held_weight),
    .held_gain   (held_gain),
    .held_offset (held_offset)
  );

  sbd_envelope_log u_envelope (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (bs_valid),
    .in_band   (bs_band),
    .i         (bs_i),
    .q         (bs_q),
    .gain      (held_gain),
    .offset    (held_offset),
    .out_valid (detect_valid),
    .out_band  (detect_band),
    .d         (detect_d)
  );

  sbd_compound u_compound (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (detect_valid),
    .in_band   (detect_band),
    .d         (detect_d),
    .tag       (held_tag),
    .mode      (held_mode),
    .weight    (held_weight),
    .out_valid (result_valid),
    .out_tag   (result_tag),
    .result    (result_data)
  );

  // error reporting
  int    errors;
  int    checked;
  int    clamped;
  int    dropped;
  string phase;

  initial begin
    errors = 0;
    checked = 0;
    clamped = 0;
    dropped = 0;
    phase = "start";
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d, %s: %s", cycle, phase, text);
    if (errors == 30) $display("further errors are counted but not printed");
  endfunction

  // settings
  settings_t current;

  function automatic settings_t reset_settings();
    settings_t value;
    value.mode = 1'b0;
    for (int b = 0; b < BANDS; b++) begin
      value.weight[b] = WEIGHT_RESET;
      value.gain[b] = GAIN_RESET;
      value.offset[b] = OFFSET_RESET;
    end
    return value;
  endfunction

  function automatic logic [7:0] random_byte();
    case ($urandom_range(7))
      0: return 8'd0;
      1: return 8'd255;
      default: return 8'($urandom);
    endcase
  endfunction

  // Gains near the reset value, weights that add up to about 256 and small
  // offsets keep most results off the clamps, so that a wrong setting shows.
  function automatic settings_t random_settings();
    settings_t value;
    value.mode = 1'($urandom);
    for (int b = 0; b < BANDS; b++) begin
      case ($urandom_range(9))
        0: value.weight[b] = random_byte();
        default: value.weight[b] = 8'($urandom_range(127));
      endcase
      case ($urandom_range(9))
        0: value.gain[b] = random_byte();
        default: value.gain[b] = 8'(8 + $urandom_range(16));
      endcase
      case ($urandom_range(19))
        0: value.offset[b] = 12'hFFF;
        1: value.offset[b] = 12'($urandom);
        default: value.offset[b] = 12'($urandom_range(40));
      endcase
    end
    return value;
  endfunction

  // Change every register so that no field keeps its value.
  function automatic settings_t other_settings(settings_t from);
    settings_t value;
    value = from;
    value.mode = ~from.mode;
    for (int b = 0; b < BANDS; b++) begin
      value.weight[b] = from.weight[b] ^ 8'(1 + $urandom_range(254));
      value.gain[b] = from.gain[b] ^ 8'(1 + $urandom_range(30));
      value.offset[b] = from.offset[b] ^ 12'(1 + $urandom_range(60));
    end
    return value;
  endfunction

  task automatic drive_settings(settings_t value);
    current = value;
    mode = value.mode;
    for (int b = 0; b < BANDS; b++) begin
      weight[8*b +: 8] = value.weight[b];
      gain[8*b +: 8] = value.gain[b];
      offset[12*b +: 12] = value.offset[b];
    end
  endtask

  // band sums
  function automatic logic [31:0] random_sum();
    int scale;
    case ($urandom_range(31))
      0: return 32'h8000_0000;
      1: return 32'h7FFF_FFFF;
      2: return 32'h0000_0000;
      3: return 32'h8000_0001;
      4: return 32'hFFFF_FFFF;
      5: return 32'h0000_0001;
      6: return -(32'd1 << $urandom_range(31));
      7: return 32'd1 << $urandom_range(30);
      default: begin
        scale = int'($urandom_range(31));
        return ($urandom_range(1) ? 32'hFFFF_FFFF : 32'h0) ^ ($urandom & ((32'd1 << scale) - 32'd1));
      end
    endcase
  endfunction

  function automatic sample_t random_sample();
    sample_t value;
    for (int b = 0; b < BANDS; b++) begin
      value.sum_i[b] = random_sum();
      value.sum_q[b] = random_sum();
    end
    value.tag = 2'($urandom);
    return value;
  endfunction

  function automatic sample_t same_sample(logic [31:0] sum_i, logic [31:0] sum_q);
    sample_t value;
    for (int b = 0; b < BANDS; b++) begin
      value.sum_i[b] = sum_i;
      value.sum_q[b] = sum_q;
    end
    value.tag = 2'($urandom);
    return value;
  endfunction

  // reference of release 1.0
  function automatic int reference(sample_t sample, settings_t applied);
    int d [BANDS];
    for (int b = 0; b < BANDS; b++) begin
      d[b] = sbd_tb_model::detect(int'(sample.sum_i[b]), int'(sample.sum_q[b]), int'(applied.gain[b]), int'(applied.offset[b]));
    end
    return sbd_tb_model::compound(d[0], d[1], d[2], d[3], applied.mode, int'(applied.weight[0]), int'(applied.weight[1]),
                                  int'(applied.weight[2]), int'(applied.weight[3]));
  endfunction

  // drive one cycle
  // Inputs change a quarter cycle after the rising edge. Outside the capture
  // cycle the slot inputs carry random values, as the accumulators do when
  // the next sample's products arrive.
  task automatic next_cycle();
    @(posedge clk);
    #0.25;
    sum_valid = 1'b0;
    sum_tag = 2'($urandom);
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < BANDS; b++) begin
        for (int w = 0; w < 2; w++) begin
          slot_i[s][b][w] = $urandom;
          slot_q[s][b][w] = $urandom;
        end
      end
    end
  endtask

  // split a slot sum into a sum word and a carry word
  // Most pairs are random. The others are the forms a lane can hold: all in
  // one word, or a carry word with bit 0 clear.
  function automatic logic [1:0][31:0] random_pair(logic [31:0] total);
    logic [1:0][31:0] pair;
    case ($urandom_range(9))
      0: pair[1] = 32'd0;
      1: pair[1] = total;
      2: pair[1] = 32'hFFFF_FFFF;
      3: pair[1] = {$urandom_range(1) ? 31'h7FFF_FFFF : 31'($urandom), 1'b0};
      default: pair[1] = $urandom;
    endcase
    pair[0] = total - pair[1];
    return pair;
  endfunction

  // Split each band sum over the slots, and each slot sum into a
  // pair, so the reduction and the capture see arbitrary words.
  task automatic offer_sample(sample_t sample);
    logic [31:0] part_i [SLOTS];
    logic [31:0] part_q [SLOTS];
    sum_valid = 1'b1;
    sum_tag = sample.tag;
    for (int b = 0; b < BANDS; b++) begin
      part_i[SLOTS - 1] = sample.sum_i[b];
      for (int s = 0; s < SLOTS - 1; s++) begin
        part_i[s] = $urandom;
        part_i[SLOTS - 1] -= part_i[s];
      end
      part_q[SLOTS - 1] = sample.sum_q[b];
      for (int s = 0; s < SLOTS - 1; s++) begin
        part_q[s] = $urandom;
        part_q[SLOTS - 1] -= part_q[s];
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_i[s][b] = random_pair(part_i[s]);
        slot_q[s][b] = random_pair(part_q[s]);
      end
    end
  endtask

  // scoreboard
  // Everything is sampled at the falling edge. A sample offered there is
  // captured at the next rising edge with the settings seen there, unless
  // reset is high, which drops it with every sample still in flight.
  expect_t expected[$];
  sample_t offered;
  bit      offered_now;
  longint  result_count;

  initial begin
    offered_now = 1'b0;
    result_count = 0;
  end

  always @(negedge clk) begin
    expect_t entry;
    if (result_valid) begin
      result_count++;
      if (expected.size() == 0) begin
        fail($sformatf("result %0d without a sample in flight", result_data));
      end else begin
        entry = expected.pop_front();
        checked++;
        if (entry.result == 0 || entry.result == 255) clamped++;
        if (int'(result_data) != entry.result || result_tag != entry.tag)
          fail($sformatf("%s: result %0d tag %0d, expected %0d tag %0d", entry.what, result_data, result_tag,
                         entry.result, entry.tag));
        if (cycle - entry.captured != LATENCY)
          fail($sformatf("%s: result %0d cycles after the capture, expected %0d", entry.what,
                         cycle - entry.captured, LATENCY));
      end
    end
    if (sum_valid && offered_now) begin
      entry.result = reference(offered, current);
      entry.tag = offered.tag;
      entry.captured = cycle;
      entry.what = $sformatf("sample captured in cycle %0d", cycle);
      expected.push_back(entry);
    end
    if (reset) begin
      dropped += expected.size();
      expected.delete();
    end
  end

  // band sum outputs
  // Each band's I and Q sums are compared with the offered sums, because the
  // log keeps only four bits below the leading one and would hide most
  // errors in the reduction.
  sample_t summed[$];
  int      next_band;
  int      sums_checked;

  initial begin
    next_band = 0;
    sums_checked = 0;
  end

  always @(negedge clk) begin
    if (bs_valid) begin
      if (summed.size() == 0) begin
        fail($sformatf("band %0d sums without a sample in flight", bs_band));
      end else begin
        sums_checked++;
        if (int'(bs_band) != next_band)
          fail($sformatf("band sum for band %0d, expected band %0d", bs_band, next_band));
        if (bs_i != summed[0].sum_i[next_band] || bs_q != summed[0].sum_q[next_band])
          fail($sformatf("band %0d sums I %h Q %h, expected I %h Q %h", next_band, bs_i, bs_q,
                         summed[0].sum_i[next_band], summed[0].sum_q[next_band]));
        next_band++;
        if (next_band == BANDS) begin
          void'(summed.pop_front());
          next_band = 0;
        end
      end
    end
    if (sum_valid && offered_now) summed.push_back(offered);
    if (reset) begin
      summed.delete();
      next_band = 0;
    end
  end

  // run one sample and the cycles after it
  task automatic run_sample(sample_t sample, int spacing);
    offered = sample;
    offered_now = 1'b1;
    offer_sample(sample);
    next_cycle();
    offered_now = 1'b0;
    repeat (spacing - 1) next_cycle();
  endtask

  task automatic drain();
    repeat (LATENCY + 4) next_cycle();
    if (expected.size() != 0) fail($sformatf("%0d results missing after the drain", expected.size()));
  endtask

  task automatic apply_reset(int cycles);
    reset = 1'b1;
    drive_settings(reset_settings());
    repeat (cycles) next_cycle();
    reset = 1'b0;
  endtask

  task automatic report(string done);
    $display("detect: %s: %s, %0d results checked (%0d at 0 or 255), %0d band sums, %0d errors", phase, done, checked,
             clamped, sums_checked, errors);
  endtask

  // corner sums in every band at once
  task automatic test_corners();
    logic [31:0] corners [10];
    corners = '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001,
                32'h2000_0000, 32'hE000_0000, 32'h0000_000F, 32'hFFFF_FFF0};
    phase = "corners";
    foreach (corners[i]) begin
      foreach (corners[j]) begin
        drive_settings(random_settings());
        run_sample(same_sample(corners[i], corners[j]), 32);
      end
    end
    drive_settings(reset_settings());
    foreach (corners[i]) run_sample(same_sample(corners[i], corners[(i + 3) % 10]), 32);
    drain();
    report("full-scale, -2^31 and zero sums");
  endtask

  // random sums and settings at random spacing
  task automatic test_random();
    phase = "random";
    for (int n = 0; n < RANDOM_SAMPLES; n++) begin
      if ($urandom_range(3) == 0) drive_settings(random_settings());
      case ($urandom_range(3))
        0: run_sample(random_sample(), 32);
        1: run_sample(random_sample(), 33);
        default: run_sample(random_sample(), 32 + int'($urandom_range(40)));
      endcase
      if (n % 1000 == 999) report($sformatf("%0d samples", n + 1));
    end
    drain();
    report("random sums and settings");
  endtask

  // back-to-back samples at one spacing
  task automatic test_paced(int spacing);
    phase = $sformatf("paced %0d", spacing);
    for (int n = 0; n < PACED_SAMPLES; n++) begin
      drive_settings(random_settings());
      run_sample(random_sample(), spacing);
    end
    drain();
    report($sformatf("samples %0d cycles apart", spacing));
  endtask

  // Write the settings in each cycle from the capture to the last band's
  // result. The sample in flight must keep the values taken at its capture,
  // and the next sample must use the new ones.
  task automatic test_settings_write();
    settings_t old_settings;
    phase = "settings write";
    for (int round = 0; round < 4; round++) begin
      for (int delay = 1; delay <= LATENCY + 1; delay++) begin
        old_settings = random_settings();
        drive_settings(old_settings);
        offered = random_sample();
        offered_now = 1'b1;
        offer_sample(offered);
        for (int k = 1; k <= 32; k++) begin
          next_cycle();
          offered_now = 1'b0;
          if (k == delay) drive_settings(other_settings(old_settings));
        end
        run_sample(random_sample(), 32);
      end
    end
    drain();
    report("every register rewritten in each cycle of a sample's flight");
  endtask

  // Reset in each cycle of a sample's flight. No result may follow from that
  // sample, and the samples after the reset must come out right.
  task automatic test_reset();
    phase = "reset in flight";
    for (int delay = 0; delay <= LATENCY + 1; delay++) begin
      drive_settings(random_settings());
      offered = random_sample();
      offered_now = 1'b1;
      offer_sample(offered);
      if (delay == 0) reset = 1'b1;
      for (int k = 1; k <= delay; k++) begin
        next_cycle();
        offered_now = 1'b0;
      end
      apply_reset(1 + int'($urandom_range(19)));
      offered_now = 1'b0;
      repeat ($urandom_range(3)) next_cycle();
      drive_settings(random_settings());
      run_sample(random_sample(), 32);
      run_sample(random_sample(), 32);
      drain();
    end
    report($sformatf("%0d samples dropped by resets", dropped));
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("detect: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("DETECT FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    scan_en = 1'b0;
    reset = 1'b1;
    sum_valid = 1'b0;
    sum_tag = 2'd0;
    slot_i = '0;
    slot_q = '0;
    drive_settings(reset_settings());
    repeat (4) next_cycle();
    reset = 1'b0;
    next_cycle();

    test_corners();
    test_random();
    test_paced(32);
    test_paced(33);

    // pace at the four-slot rate in every build
    // The band sum holds its settings until the next capture whatever its
    // slot count, and results stay right down to 20 cycles apart, so the
    // three-slot build is also paced at the derivative's 24 cycles.
    test_paced(FOUR_SLOT_STEPS);
    test_paced(FOUR_SLOT_STEPS + 1);

    test_settings_write();
    test_reset();

    $display("FIGURE detect_latency_cycles %0d", LATENCY);
    $display("FIGURE detect_results %0d", result_count);
    if (errors == 0 && checked > 0 && sums_checked > 0) begin
      $display("DETECT PASS: %0d results and %0d band sums checked", checked, sums_checked);
      $finish;
    end else begin
      $display("DETECT FAIL: %0d errors in %0d results", errors, checked);
      $fatal(1, "detection path mismatch");
    end
  end

endmodule
