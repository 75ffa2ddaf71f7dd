// Complex MAC lane

module sbd_mac_lane (
  input  logic        clk,
  input  logic [11:0] sample,
  input  logic [11:0] coef_i,
  input  logic [11:0] coef_q,
  input  logic        zero,
  input  logic        partial_valid,
  input  logic        partial_first,
  output logic [31:0] acc_i_sum,
  output logic [31:0] acc_i_carry,
  output logic [31:0] acc_q_sum,
  output logic [31:0] acc_q_carry
);

  // carry-save tree geometry
  // Twelve Baugh-Wooley rows and one constant row reduce to two in five
  // levels of 3:2 compressors.
  localparam int ROWS = 13;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // operand registers
  logic [11:0] sample_reg;
  logic [11:0] coef_reg [2];

  // Apply the zero flag here so that no sample from before the line start
  // reaches the multipliers.
  always_ff @(posedge clk) begin
    sample_reg <= zero ? 12'd0 : sample;
    coef_reg[0] <= coef_i;
    coef_reg[1] <= coef_q;
  end

  // one multiplier and accumulator per part, 0 for I and 1 for Q
  logic [31:0] acc_sum [2];
  logic [2:0]  acc_carry [2];

  for (genvar part = 0; part < 2; part++) begin : g_part

    // partial product rows
    // Inverting the sign terms and adding 2^12 + 2^23 gives the signed
    // product modulo 2^24 without sign-extension bits.
    logic [11:0] coef;

    assign coef = coef_reg[part];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);

      logic [23:0] rows [COUNT];

      if (level == 0) begin : g_rows
        for (genvar row = 0; row < 11; row++) begin : g_row
          assign rows[row] = 24'({~(sample_reg[11] & coef[row]), sample_reg[10:0] & {11{coef[row]}}}) << row;
        end

        assign rows[11] = 24'({sample_reg[11] & coef[11], ~(sample_reg[10:0] & {11{coef[11]}})}) << 11;
        assign rows[12] = 24'h80_1000;
      end else begin : g_reduce
        // reduce the previous level by 3:2 compressors
        localparam int GROUPS = rows_at(level - 1) / 3;
        localparam int REST = rows_at(level - 1) % 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [23:0] a;
          logic [23:0] b;
          logic [23:0] c;

          assign a = g_level[level-1].rows[3*group];
          assign b = g_level[level-1].rows[3*group+1];
          assign c = g_level[level-1].rows[3*group+2];
          assign rows[2*group] = a ^ b ^ c;
          assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar rest = 0; rest < REST; rest++) begin : g_pass
          assign rows[2*GROUPS+rest] = g_level[level-1].rows[3*GROUPS+rest];
        end
      end
    end

    // multiply stage 1
    logic [23:0] partial_sum;
    logic [23:0] partial_carry;

    always_ff @(posedge clk) begin
      partial_sum <= g_level[LEVELS-1].rows[0];
      partial_carry <= g_level[LEVELS-1].rows[1];
    end

    // multiply stage 2
    // Add in 8-bit carry-select blocks to keep the carry path short.
    logic [23:0] product_next;
    // The carry out of the top block is dropped, as the sum is modulo 2^24.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  product_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] product;

    assign product_carry[0] = 1'b0;

    for (genvar block = 0; block < 3; block++) begin : g_product_block
      logic [8:0] with_zero;
      logic [8:0] with_one;

      assign with_zero = 9'(partial_sum[8*block+:8]) + 9'(partial_carry[8*block+:8]);
      assign with_one = 9'(partial_sum[8*block+:8]) + 9'(partial_carry[8*block+:8]) + 9'd1;
      assign product_next[8*block+:8] = product_carry[block] ? with_one[7:0] : with_zero[7:0];
      assign product_carry[block+1] = product_carry[block] ? with_one[8] : with_zero[8];
    end

    // Keep a copy of the step flags per part so that each drives only its
    // own 32-bit accumulator rather than the whole slot.
    logic product_valid;
    logic product_first;

    always_ff @(posedge clk) begin
      product <= product_next;
      product_valid <= partial_valid;
      product_first <= partial_first;
    end

    // accumulate in 8-bit blocks with saved carries
    // Each block adds its byte of the product to its byte of the running sum
    // and to the carry that the block below saved in the last cycle, so the
    // loop holds one 8-bit adder behind the operand gate instead of a 32-bit
    // carry chain. Only the three carries between blocks are kept, which
    // costs 3 flip-flops a part where a full carry word would cost 31. The
    // band sum adds the carries back in its own stages, and the carry out of
    // the top block is dropped, so sum and carries still add up modulo 2^32.
    logic [31:0] kept_sum;
    logic [2:0]  kept_carry;
    logic [31:0] extended;
    logic [31:0] block_sum;
    logic [2:0]  block_carry;

    assign kept_sum = product_first ? 32'd0 : acc_sum[part];
    assign kept_carry = product_first ? 3'd0 : acc_carry[part];
    assign extended = {{8{product[23]}}, product};

    for (genvar block = 0; block < 3; block++) begin : g_block
      logic [8:0] total;

      if (block == 0) begin : g_first
        assign total = 9'(kept_sum[7:0]) + 9'(extended[7:0]);
      end else begin : g_upper
        assign total = 9'(kept_sum[8*block+:8]) + 9'(extended[8*block+:8]) + 9'(kept_carry[block-1]);
      end

      assign block_sum[8*block+:8] = total[7:0];
      assign block_carry[block] = total[8];
    end

    assign block_sum[31:24] = kept_sum[31:24] + extended[31:24] + 8'(kept_carry[2]);

    always_ff @(posedge clk) begin
      if (product_valid) begin
        acc_sum[part] <= block_sum;
        acc_carry[part] <= block_carry;
      end
    end
  end

  // carry words with the saved carries at bits 8, 16 and 24
  assign acc_i_sum = acc_sum[0];
  assign acc_i_carry = {7'd0, acc_carry[0][2], 7'd0, acc_carry[0][1], 7'd0, acc_carry[0][0], 8'd0};
  assign acc_q_sum = acc_sum[1];
  assign acc_q_carry = {7'd0, acc_carry[1][2], 7'd0, acc_carry[1][1], 7'd0, acc_carry[1][0], 8'd0};

endmodule
