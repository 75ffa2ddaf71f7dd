// Band compounding

module sbd_compound (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [1:0]      in_tag,
  input  logic [3:0][7:0] d,
  input  logic            mode,
  input  logic [3:0][7:0] weight,
  output logic            out_valid,
  output logic [1:0]      out_tag,
  output logic [7:0]      result
);

  localparam int STAGES = 3;

  // valid and tag pipeline
  logic [STAGES:1] stage_valid;
  logic [1:0]      stage_tag [1:STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_tag = stage_tag[STAGES];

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
    stage_tag[1] <= in_tag;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_tag[stage] <= stage_tag[stage-1];
    end
  end

  // stage 1: weight each band and pair minima
  logic [3:0][15:0] weighted;
  logic [1:0][7:0]  pair_min;

  always_ff @(posedge data_clk) begin
    for (int band = 0; band < 4; band++) begin
      weighted[band] <= d[band] * weight[band];
    end
    pair_min[0] <= (d[0] < d[1]) ? d[0] : d[1];
    pair_min[1] <= (d[2] < d[3]) ? d[2] : d[3];
  end

  // stage 2: weighted sum and band minimum
  logic [17:0] weighted_sum;
  logic [7:0]  band_min;

  always_ff @(posedge data_clk) begin
    weighted_sum <= 18'(weighted[0]) + 18'(weighted[1]) + 18'(weighted[2]) + 18'(weighted[3]);
    band_min <= (pair_min[0] < pair_min[1]) ? pair_min[0] : pair_min[1];
  end

  // stage 3: select and clamp
  logic [9:0] average;

  assign average = 10'(weighted_sum >> 8);

  always_ff @(posedge data_clk) begin
    if (mode) begin
      result <= band_min;
    end else if (average > 10'd255) begin
      result <= 8'd255;
    end else begin
      result <= average[7:0];
    end
  end

endmodule
