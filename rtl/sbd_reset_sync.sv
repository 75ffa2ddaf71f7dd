// Reset synchronizer

module sbd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic hold,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The pin goes to the data input, never to an asynchronous pin, because
  // the scan flip-flops of the library have no reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign hold = ~stage2;
  assign reset = ~stage3;

endmodule
