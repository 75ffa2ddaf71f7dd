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
  output logic                              out_valid,
  output logic [1:0]                        out_tag,
  output logic [BANDS-1:0][31:0]            sum_i,
  output logic [BANDS-1:0][31:0]            sum_q
);

  // track valid sums
  logic reduce_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      reduce_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      reduce_valid <= in_valid;
      out_valid <= reduce_valid;
    end
  end

  // gate both stages
  // The gate is open in the cycle of in_valid and the one after, so each
  // stage also keeps its own enable: the accumulators may take the next
  // output's first product one cycle after in_valid.
  logic capture_clk;

  sbd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_valid | reduce_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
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

  // capture carry-save sums
  logic [1:0]             reduce_tag;
  logic [BANDS-1:0][31:0] reduce_save_i;
  logic [BANDS-1:0][31:0] reduce_save_q;
  logic [BANDS-1:0][31:0] reduce_carry_i;
  logic [BANDS-1:0][31:0] reduce_carry_q;

  always_ff @(posedge capture_clk) begin
    if (in_valid) begin
      reduce_tag <= in_tag;
      reduce_save_i <= save_i;
      reduce_save_q <= save_q;
      reduce_carry_i <= carry_i;
      reduce_carry_q <= carry_q;
    end
  end

  // add carry-save pairs
  always_ff @(posedge capture_clk) begin
    if (reduce_valid) begin
      out_tag <= reduce_tag;
      for (int band = 0; band < BANDS; band++) begin
        sum_i[band] <= reduce_save_i[band] + reduce_carry_i[band];
        sum_q[band] <= reduce_save_q[band] + reduce_carry_q[band];
      end
    end
  end

endmodule
