// MAC lane unit testbench

`timescale 1ns / 1ps

module sbd_lane_tb;

  localparam int RANDOM_OUTPUTS = 4000;
  localparam int WRAP_PRODUCTS = 1100;
  localparam int WATCHDOG_CYCLES = 2000000;

  // one product as the slot issues it
  // The sample, coefficients and zero flag enter two cycles ahead of the
  // step flags, as step_zero[2] and step_valid[4] do in sbd_slot.
  typedef struct {
    logic        valid;
    logic        first;
    logic [11:0] sample;
    logic [11:0] coef_i;
    logic [11:0] coef_q;
    logic        zero;
  } step_t;

  // clock and cycle count
  logic   clk;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // lane
  logic [11:0] sample;
  logic [11:0] coef_i;
  logic [11:0] coef_q;
  logic        zero;
  logic        partial_valid;
  logic        partial_first;
  logic [31:0] acc_i_sum;
  logic [31:0] acc_i_carry;
  logic [31:0] acc_q_sum;
  logic [31:0] acc_q_carry;

  sbd_mac_lane u_lane (
    .clk           (clk),
    .sample        (sample),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .zero          (zero),
    .partial_valid (partial_valid),
    .partial_first (partial_first),
    .acc_i_sum     (acc_i_sum),
    .acc_i_carry   (acc_i_carry),
    .acc_q_sum     (acc_q_sum),
    .acc_q_carry   (acc_q_carry)
  );

  // error reporting
  int    errors;
  int    checked;
  int    products;
  int    outputs;
  string phase;

  initial begin
    errors = 0;
    checked = 0;
    products = 0;
    outputs = 0;
    phase = "start";
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d, %s: %s", cycle, phase, text);
    if (errors == 30) $display("further errors are counted but not printed");
  endfunction

  // reference accumulation
  // The accumulators wrap modulo 2^32, so only the low word of the signed
  // sum is compared. A pair is judged only after the first product of an
  // output has reached it, because the lane has no reset.
  logic [31:0] expected_i;
  logic [31:0] expected_q;
  logic        armed;
  step_t       issued[$];

  initial begin
    expected_i = '0;
    expected_q = '0;
    armed = 1'b0;
  end

  function automatic logic [31:0] product(logic [11:0] sample_word, logic [11:0] coef_word, logic zero_flag);
    if (zero_flag) return 32'd0;
    return 32'(longint'($signed(sample_word)) * longint'($signed(coef_word)));
  endfunction

  // The pair leaves two edges after its flags are driven, one for the
  // product register and one for the accumulator.
  logic [31:0] staged_i [2];
  logic [31:0] staged_q [2];
  logic        staged_armed [2];

  initial begin
    staged_armed[0] = 1'b0;
    staged_armed[1] = 1'b0;
  end

  always @(posedge clk) begin
    staged_i[1] <= staged_i[0];
    staged_q[1] <= staged_q[0];
    staged_armed[1] <= staged_armed[0];
    staged_i[0] <= expected_i;
    staged_q[0] <= expected_q;
    staged_armed[0] <= armed;
  end

  // compare the pair in every cycle
  // The band sum reads the pair in one cycle only, so it must also hold
  // while no product arrives.
  always @(negedge clk) begin
    logic [31:0] resolved_i;
    logic [31:0] resolved_q;
    if (staged_armed[1]) begin
      resolved_i = acc_i_sum + acc_i_carry;
      resolved_q = acc_q_sum + acc_q_carry;
      checked++;
      if (resolved_i != staged_i[1])
        fail($sformatf("I pair %h + %h = %h, expected %h", acc_i_sum, acc_i_carry, resolved_i, staged_i[1]));
      if (resolved_q != staged_q[1])
        fail($sformatf("Q pair %h + %h = %h, expected %h", acc_q_sum, acc_q_carry, resolved_q, staged_q[1]));
    end
  end

  // drive one cycle
  // Inputs change a quarter cycle after the rising edge. The flags of the
  // step issued two cycles earlier go out with this cycle's operands.
  task automatic next_cycle(step_t step);
    step_t due;
    @(posedge clk);
    #0.25;
    sample = step.sample;
    coef_i = step.coef_i;
    coef_q = step.coef_q;
    zero = step.zero;
    issued.push_back(step);

    if (issued.size() > 2) begin
      due = issued.pop_front();
      partial_valid = due.valid;
      partial_first = due.first;
      if (due.valid) begin
        products++;
        if (due.first) begin
          outputs++;
          armed = 1'b1;
          expected_i = product(due.sample, due.coef_i, due.zero);
          expected_q = product(due.sample, due.coef_q, due.zero);
        end else begin
          expected_i += product(due.sample, due.coef_i, due.zero);
          expected_q += product(due.sample, due.coef_q, due.zero);
        end
      end
    end else begin
      partial_valid = 1'b0;
      partial_first = 1'b0;
    end
  endtask

  // operands
  function automatic logic [11:0] random_operand();
    case ($urandom_range(11))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'h000;
      3: return 12'hFFF;
      4: return 12'h001;
      5: return 12'h801;
      default: return 12'($urandom);
    endcase
  endfunction

  // An idle step carries random operands and a random first flag, which
  // the lane must ignore without a valid flag.
  function automatic step_t idle_step();
    step_t step;
    step.valid = 1'b0;
    step.first = 1'($urandom);
    step.sample = 12'($urandom);
    step.coef_i = 12'($urandom);
    step.coef_q = 12'($urandom);
    step.zero = 1'($urandom);
    return step;
  endfunction

  function automatic step_t product_step(logic first);
    step_t step;
    step.valid = 1'b1;
    step.first = first;
    step.sample = random_operand();
    step.coef_i = random_operand();
    step.coef_q = random_operand();
    step.zero = ($urandom_range(7) == 0);
    return step;
  endfunction

  function automatic step_t fixed_step(logic first, logic [11:0] sample_word, logic [11:0] coef_i_word,
                                       logic [11:0] coef_q_word);
    step_t step;
    step.valid = 1'b1;
    step.first = first;
    step.sample = sample_word;
    step.coef_i = coef_i_word;
    step.coef_q = coef_q_word;
    step.zero = 1'b0;
    return step;
  endfunction

  task automatic drain();
    repeat (6) next_cycle(idle_step());
  endtask

  task automatic report(string done);
    $display("lane: %s: %s, %0d outputs and %0d products so far, %0d pairs checked, %0d errors", phase, done,
             outputs, products, checked, errors);
  endtask

  // one output of the given length, with idle steps between its products
  task automatic run_output(int length, int spread);
    for (int n = 0; n < length; n++) begin
      next_cycle(product_step(n == 0));
      if (spread > 0 && $urandom_range(spread) == 0) repeat ($urandom_range(1, 4)) next_cycle(idle_step());
    end
  endtask

  // outputs of one product, each one clearing both words of the last
  task automatic test_single();
    phase = "single";
    for (int n = 0; n < 500; n++) begin
      next_cycle(product_step(1'b1));
      if ($urandom_range(3) == 0) repeat ($urandom_range(1, 3)) next_cycle(idle_step());
    end
    drain();
    report("one-product outputs");
  endtask

  // random lengths and gaps
  task automatic test_random();
    int length;
    phase = "random";
    for (int n = 0; n < RANDOM_OUTPUTS; n++) begin
      case ($urandom_range(7))
        0: length = 1;
        1: length = 2;
        2: length = 48;
        default: length = $urandom_range(3, 24);
      endcase
      run_output(length, ($urandom_range(1) == 0) ? 0 : 6);
      repeat ($urandom_range(2)) next_cycle(idle_step());
      if (n % 1000 == 999) report($sformatf("%0d of %0d outputs", n + 1, RANDOM_OUTPUTS));
    end
    drain();
    report("random outputs");
  endtask

  // largest products, past 2^31 and 2^32 in both directions
  task automatic test_wrap();
    phase = "wrap";
    for (int n = 0; n < WRAP_PRODUCTS; n++) next_cycle(fixed_step(n == 0, 12'h800, 12'h800, 12'h7FF));
    for (int n = 0; n < WRAP_PRODUCTS; n++) next_cycle(fixed_step(n == 0, 12'h7FF, 12'h801, 12'h7FF));
    for (int n = 0; n < WRAP_PRODUCTS; n++) begin
      next_cycle(fixed_step(n == 0, (n % 2 == 0) ? 12'h800 : 12'h7FF, 12'h800, 12'hFFF));
    end
    drain();
    report("accumulations past 2^32");
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("lane: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("LANE FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    sample = '0;
    coef_i = '0;
    coef_q = '0;
    zero = 1'b0;
    partial_valid = 1'b0;
    partial_first = 1'b0;
    repeat (4) next_cycle(idle_step());

    test_single();
    test_random();
    test_wrap();

    if (errors == 0 && checked > 0) begin
      $display("LANE PASS: %0d pairs checked", checked);
      $finish;
    end else begin
      $display("LANE FAIL: %0d errors in %0d pairs", errors, checked);
      $fatal(1, "MAC lane mismatch");
    end
  end

endmodule
