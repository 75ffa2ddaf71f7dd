// Envelope and log compression

module sbd_envelope_log
  import sbd_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [1:0]          in_band,
  input  logic [31:0]         i,
  input  logic [31:0]         q,
  input  logic [BANDS*8-1:0]  gain,
  input  logic [BANDS*12-1:0] offset,
  output logic                out_valid,
  output logic [1:0]          out_band,
  output logic [7:0]          d
);

  localparam int STAGES = 7;

  // valid and band pipeline
  logic [STAGES:1] stage_valid;
  logic [1:0]      stage_band [1:STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_band = stage_band[STAGES];

  // gate data clock
  logic data_enable;
  logic data_clk;

  assign data_enable = in_valid | (|stage_valid[STAGES-1:1]) | reset;

  sbd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage_band[1] <= in_band;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_band[stage] <= stage_band[stage-1];
    end
  end

  // stage 1: magnitudes
  // Negate as each bit XOR any lower bit set. The lower-bit flags come from
  // 8-bit blocks so that no 31-bit chain forms. |-2^31| does not fit in 31
  // bits and is taken as 2^31-1.
  function automatic logic [31:0] negate(input logic [31:0] value);
    logic [3:0]  block_any;
    logic [31:0] result;

    for (int block = 0; block < 4; block++) begin
      block_any[block] = |value[8*block+:8];
    end

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [7:0] same_block;
      logic [3:0] lower_blocks;

      same_block = value[8*(bit_index/8)+:8] & ((8'd1 << (bit_index % 8)) - 8'd1);
      lower_blocks = block_any & ((4'd1 << (bit_index / 8)) - 4'd1);
      result[bit_index] = value[bit_index] ^ ((|same_block) | (|lower_blocks));
    end

    return result;
  endfunction

  logic [31:0] negated_i;
  logic [31:0] negated_q;
  logic [30:0] magnitude_i;
  logic [30:0] magnitude_q;

  assign negated_i = negate(i);
  assign negated_q = negate(q);

  always_ff @(posedge data_clk) begin
    if (!i[31]) begin
      magnitude_i <= i[30:0];
    end else if (negated_i[31]) begin
      magnitude_i <= {31{1'b1}};
    end else begin
      magnitude_i <= negated_i[30:0];
    end
  end

  always_ff @(posedge data_clk) begin
    if (!q[31]) begin
      magnitude_q <= q[30:0];
    end else if (negated_q[31]) begin
      magnitude_q <= {31{1'b1}};
    end else begin
      magnitude_q <= negated_q[30:0];
    end
  end

  // stage 2: larger and smaller
  // Compare in 8-bit blocks from the top to avoid a 31-bit borrow chain.
  logic [31:0] padded_i;
  logic [31:0] padded_q;
  logic [3:0]  block_greater;
  logic [3:0]  block_equal;
  logic        i_larger;
  logic [30:0] larger;
  logic [30:0] smaller;

  assign padded_i = {1'b0, magnitude_i};
  assign padded_q = {1'b0, magnitude_q};

  for (genvar block = 0; block < 4; block++) begin : g_compare
    assign block_greater[block] = padded_i[8*block+:8] > padded_q[8*block+:8];
    assign block_equal[block] = padded_i[8*block+:8] == padded_q[8*block+:8];
  end

  assign i_larger = block_greater[3] | (block_equal[3] & (block_greater[2] | (block_equal[2] & (block_greater[1] | (block_equal[1] & (block_greater[0] | block_equal[0]))))));

  always_ff @(posedge data_clk) begin
    if (i_larger) begin
      larger <= magnitude_i;
      smaller <= magnitude_q;
    end else begin
      larger <= magnitude_q;
      smaller <= magnitude_i;
    end
  end

  // stage 3: alpha-max-beta-min
  // Compress the three terms to two, then add in 8-bit carry-select blocks.
  logic [31:0] term_a;
  logic [31:0] term_b;
  logic [31:0] term_c;
  logic [31:0] save_sum;
  logic [31:0] save_carry;
  logic [31:0] envelope_next;
  logic [31:0] envelope;

  // The carry out of the top block is always 0, because the envelope stays
  // below 2^32.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  envelope_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign term_a = 32'(larger);
  assign term_b = 32'(smaller >> 2);
  assign term_c = 32'(smaller >> 3);
  assign save_sum = term_a ^ term_b ^ term_c;
  assign save_carry = ((term_a & term_b) | (term_a & term_c) | (term_b & term_c)) << 1;
  assign envelope_carry[0] = 1'b0;

  for (genvar block = 0; block < 4; block++) begin : g_envelope_block
    logic [8:0] with_zero;
    logic [8:0] with_one;

    assign with_zero = 9'(save_sum[8*block+:8]) + 9'(save_carry[8*block+:8]);
    assign with_one = 9'(save_sum[8*block+:8]) + 9'(save_carry[8*block+:8]) + 9'd1;
    assign envelope_next[8*block+:8] = envelope_carry[block] ? with_one[7:0] : with_zero[7:0];
    assign envelope_carry[block+1] = envelope_carry[block] ? with_one[8] : with_zero[8];
  end

  always_ff @(posedge data_clk) begin
    envelope <= envelope_next;
  end

  // stage 4: leading one
  // An envelope of 0 gives exponent 0 and so a log of 0, the same as 1.
  logic [4:0]  leading_one;
  logic [4:0]  exponent;
  logic [30:0] mantissa;

  always_comb begin
    leading_one = 5'd0;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      if (envelope[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge data_clk) begin
    exponent <= leading_one;
    mantissa <= envelope[30:0];
  end

  // stage 5: log
  // Append four zero bits so that an envelope below 16 gets a zero-filled
  // fraction, then take the four bits below the leading one.
  logic [34:0] extended;
  logic [3:0]  fraction;
  logic [8:0]  log_value;

  assign extended = {mantissa, 4'd0};
  assign fraction = 4'(extended >> exponent);

  always_ff @(posedge data_clk) begin
    log_value <= {exponent, fraction};
  end

  // stage 6: gain
  // Reduce the eight rows of the 9x8 product to two, then add in 6-bit
  // carry-select blocks. Bits below 5 are dropped afterwards.
  localparam int GAIN_ROWS = 8;
  localparam int GAIN_LEVELS = 5;

  logic [BANDS-1:0][7:0] gains;
  logic [7:0]            band_gain;

  // select the band's gain a stage early
  // The gain word is taken with the log value, from the band that stage 5
  // will hold, so the select and its fan-out to the product rows leave the
  // multiply stage. The settings are held from the band sum's capture until
  // the last band has left, so the early read sees the same value.
  assign gains = gain;

  always_ff @(posedge data_clk) begin
    band_gain <= gains[stage_band[4]];
  end

  function automatic int gain_rows_at(input int level);
    int count;
    count = GAIN_ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  for (genvar level = 0; level < GAIN_LEVELS; level++) begin : g_gain_level
    localparam int COUNT = gain_rows_at(level);

    logic [17:0] rows [COUNT];

    if (level == 0) begin : g_rows
      for (genvar row = 0; row < GAIN_ROWS; row++) begin : g_row
        assign rows[row] = 18'(log_value & {9{band_gain[row]}}) << row;
      end
    end else begin : g_reduce
      localparam int GROUPS = gain_rows_at(level - 1) / 3;
      localparam int REST = gain_rows_at(level - 1) % 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [17:0] a;
        logic [17:0] b;
        logic [17:0] c;

        assign a = g_gain_level[level-1].rows[3*group];
        assign b = g_gain_level[level-1].rows[3*group+1];
        assign c = g_gain_level[level-1].rows[3*group+2];
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < REST; rest++) begin : g_pass
        assign rows[2*GROUPS+rest] = g_gain_level[level-1].rows[3*GROUPS+rest];
      end
    end
  end

  logic [17:0] gain_sum;
  logic [17:0] gain_carry;
  logic [17:0] gain_product;
  logic [11:0] scaled;

  // The product stays below 2^17, so no carry leaves the top block.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  gain_block_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gain_sum = g_gain_level[GAIN_LEVELS-1].rows[0];
  assign gain_carry = g_gain_level[GAIN_LEVELS-1].rows[1];
  assign gain_block_carry[0] = 1'b0;

  for (genvar block = 0; block < 3; block++) begin : g_gain_block
    logic [6:0] with_zero;
    logic [6:0] with_one;

    assign with_zero = 7'(gain_sum[6*block+:6]) + 7'(gain_carry[6*block+:6]);
    assign with_one = 7'(gain_sum[6*block+:6]) + 7'(gain_carry[6*block+:6]) + 7'd1;
    assign gain_product[6*block+:6] = gain_block_carry[block] ? with_one[5:0] : with_zero[5:0];
    assign gain_block_carry[block+1] = gain_block_carry[block] ? with_one[6] : with_zero[6];
  end

  always_ff @(posedge data_clk) begin
    scaled <= 12'(gain_product >> 5);
  end

  // stage 7: offset and clamp
  logic [BANDS-1:0][11:0] offsets;
  logic [11:0]            band_offset;
  logic signed [12:0]     shifted;

  assign offsets = offset;
  assign band_offset = offsets[stage_band[6]];
  assign shifted = $signed({1'b0, scaled}) - $signed({1'b0, band_offset});

  always_ff @(posedge data_clk) begin
    if (shifted < 0) begin
      d <= 8'd0;
    end else if (shifted > 13'sd255) begin
      d <= 8'd255;
    end else begin
      d <= shifted[7:0];
    end
  end

endmodule
