// Kit cell models for own benches

`timescale 1ns / 1ps

// clock gate
// The enable passes while the clock is low and is held while it is high, so a
// register that changes the enable at a rising edge acts from the next one.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_held;

  always_latch begin
    if (!CLK) enable_held = ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
