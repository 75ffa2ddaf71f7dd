// Band compounding

module sbd_compound
  import sbd_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [1:0]         in_band,
  input  logic [7:0]         d,
  input  logic [1:0]         tag,
  input  logic               mode,
  input  logic [BANDS*8-1:0] weight,
  output logic               out_valid,
  output logic [1:0]         out_tag,
  output logic [7:0]         result
);

  // valid and band pipeline
  logic [3:1] stage_valid;
  logic [2:1] stage_first;
  logic [3:1] stage_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], in_valid};
      out_valid <= stage_valid[3] & stage_last[3];
    end
  end

  // gate data clock
  logic data_enable;
  logic data_clk;

  assign data_enable = in_valid | (|stage_valid) | reset;

  sbd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage_first <= {stage_first[1], in_band == 2'd0};
    stage_last <= {stage_last[2:1], in_band == 2'(BANDS - 1)};
  end

  // stage 1: pick the band's weight
  // The weight is registered before the multiply to keep the band select off
  // the multiplier path.
  logic [BANDS-1:0][7:0] weights;
  logic [7:0]            band_weight;
  logic [7:0]            level;

  assign weights = weight;

  always_ff @(posedge data_clk) begin
    band_weight <= weights[in_band];
    level <= d;
  end

  // stage 2: weight the band
  logic [15:0] weighted;
  logic [7:0]  weighted_level;

  always_ff @(posedge data_clk) begin
    weighted <= level * band_weight;
    weighted_level <= level;
  end

  // stage 3: weighted sum and band minimum
  // Bands arrive every other cycle, so both change only with a valid band,
  // and band 0 loads them.
  logic [17:0] weighted_sum;
  logic [7:0]  band_min;

  always_ff @(posedge data_clk) begin
    if (stage_valid[2]) begin
      if (stage_first[2]) begin
        weighted_sum <= 18'(weighted);
        band_min <= weighted_level;
      end else begin
        weighted_sum <= weighted_sum + 18'(weighted);
        band_min <= (weighted_level < band_min) ? weighted_level : band_min;
      end
    end
  end

  // stage 4: select and clamp
  logic [9:0] average;

  assign average = 10'(weighted_sum >> 8);

  always_ff @(posedge data_clk) begin
    out_tag <= tag;
    if (mode) begin
      result <= band_min;
    end else if (average > 10'd255) begin
      result <= 8'd255;
    end else begin
      result <= average[7:0];
    end
  end

endmodule
