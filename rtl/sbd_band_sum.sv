// Band sum across slots

module sbd_band_sum
  import sbd_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              in_valid,
  input  logic [1:0]                        in_tag,
  input  logic [SLOTS-1:0][BANDS-1:0][31:0] slot_i,
  input  logic [SLOTS-1:0][BANDS-1:0][31:0] slot_q,
  input  logic                              mode,
  input  logic [BANDS*8-1:0]                weight,
  input  logic [BANDS*8-1:0]                gain,
  input  logic [BANDS*12-1:0]               offset,
  output logic                              out_valid,
  output logic [1:0]                        out_band,
  output logic [31:0]                       sum_i,
  output logic [31:0]                       sum_q,
  output logic [1:0]                        held_tag,
  output logic                              held_mode,
  output logic [BANDS*8-1:0]                held_weight,
  output logic [BANDS*8-1:0]                held_gain,
  output logic [BANDS*12-1:0]               held_offset
);

  // reduce slot sums to carry-save form
  // The accumulators hold their final sums for one cycle only, and they sit
  // in three columns across the block, so only one full-adder level is
  // spent on this side of the capture register.
  logic [BANDS-1:0][31:0] save_i;
  logic [BANDS-1:0][31:0] save_q;
  logic [BANDS-1:0][31:0] carry_i;
  logic [BANDS-1:0][31:0] carry_q;

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    logic [31:0] level_save_i [SLOTS];
    logic [31:0] level_save_q [SLOTS];
    logic [31:0] level_carry_i [SLOTS];
    logic [31:0] level_carry_q [SLOTS];

    assign level_save_i[1] = slot_i[0][band];
    assign level_save_q[1] = slot_q[0][band];
    assign level_carry_i[1] = slot_i[1][band];
    assign level_carry_q[1] = slot_q[1][band];

    for (genvar slot = 2; slot < SLOTS; slot++) begin : g_slot
      assign level_save_i[slot] = level_save_i[slot-1] ^ level_carry_i[slot-1] ^ slot_i[slot][band];
      assign level_save_q[slot] = level_save_q[slot-1] ^ level_carry_q[slot-1] ^ slot_q[slot][band];
      assign level_carry_i[slot] = {(level_save_i[slot-1][30:0] & level_carry_i[slot-1][30:0]) | (level_save_i[slot-1][30:0] & slot_i[slot][band][30:0]) | (level_carry_i[slot-1][30:0] & slot_i[slot][band][30:0]), 1'b0};
      assign level_carry_q[slot] = {(level_save_q[slot-1][30:0] & level_carry_q[slot-1][30:0]) | (level_save_q[slot-1][30:0] & slot_q[slot][band][30:0]) | (level_carry_q[slot-1][30:0] & slot_q[slot][band][30:0]), 1'b0};
    end

    assign save_i[band] = level_save_i[SLOTS-1];
    assign save_q[band] = level_save_q[SLOTS-1];
    assign carry_i[band] = level_carry_i[SLOTS-1];
    assign carry_q[band] = level_carry_q[SLOTS-1];
  end

  // gate the capture
  logic capture_clk;

  sbd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // capture carry-save sums, tag and settings
  // The settings are taken with the sums so that all four bands of a sample
  // use one value of each register. They are held until the next capture,
  // at least STEPS cycles later, which is after the last band has left
  // compounding.
  logic [BANDS-1:0][31:0] held_save_i;
  logic [BANDS-1:0][31:0] held_save_q;
  logic [BANDS-1:0][31:0] held_carry_i;
  logic [BANDS-1:0][31:0] held_carry_q;

  always_ff @(posedge capture_clk) begin
    held_save_i <= save_i;
    held_save_q <= save_q;
    held_carry_i <= carry_i;
    held_carry_q <= carry_q;
    held_tag <= in_tag;
    held_mode <= mode;
    held_weight <= weight;
    held_gain <= gain;
    held_offset <= offset;
  end

  // step through the bands, I before Q
  // One valid bit per step, which also selects the step's captured words.
  // Step 2b takes band b's I pair and step 2b+1 its Q pair.
  localparam int ADD_STEPS = 2 * BANDS;

  logic [ADD_STEPS-1:0] add_select;
  logic [BANDS-1:0]     select_i;
  logic [BANDS-1:0]     select_q;
  logic                 add_clk;

  for (genvar band = 0; band < BANDS; band++) begin : g_select
    assign select_i[band] = add_select[2*band];
    assign select_q[band] = add_select[2*band+1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_select <= '0;
      out_valid <= 1'b0;
    end else begin
      add_select <= {add_select[ADD_STEPS-2:0], in_valid};
      out_valid <= |select_q;
    end
  end

  sbd_clock_gate u_add_gate (
    .clk         (clk),
    .enable      ((|add_select) | reset),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  // select the step's words
  logic [31:0] part_save;
  logic [31:0] part_carry;

  always_comb begin
    part_save = '0;
    part_carry = '0;
    for (int band = 0; band < BANDS; band++) begin
      part_save |= held_save_i[band] & {32{select_i[band]}};
      part_save |= held_save_q[band] & {32{select_q[band]}};
      part_carry |= held_carry_i[band] & {32{select_i[band]}};
      part_carry |= held_carry_q[band] & {32{select_q[band]}};
    end
  end

  // add one carry-save pair
  // Add in 8-bit carry-select blocks so that the select and the add fit one
  // cycle whatever form synthesis gives the block adders. The carry out of
  // the top block is dropped, because the sums wrap modulo 2^32.
  function automatic logic [31:0] add_blocks(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] sum;
    logic        carry;
    logic [8:0]  with_zero;
    logic [8:0]  with_one;

    carry = 1'b0;
    for (int block = 0; block < 4; block++) begin
      with_zero = 9'(a[8*block+:8]) + 9'(b[8*block+:8]);
      with_one = 9'(a[8*block+:8]) + 9'(b[8*block+:8]) + 9'd1;
      sum[8*block+:8] = carry ? with_one[7:0] : with_zero[7:0];
      carry = carry ? with_one[8] : with_zero[8];
    end

    return sum;
  endfunction

  // The I sum moves on when the Q sum of its band is added, so that the two
  // leave together.
  logic [31:0] part_sum;

  always_ff @(posedge add_clk) begin
    part_sum <= add_blocks(part_save, part_carry);
    sum_i <= part_sum;
    out_band <= {select_q[3] | select_q[2], select_q[3] | select_q[1]};
  end

  assign sum_q = part_sum;

endmodule
