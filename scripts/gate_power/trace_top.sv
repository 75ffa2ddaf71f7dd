// Netlist trace over a window

`timescale 1ns / 1ps

module trace_top;

  skardu_sbd_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // dump the block's nets from the window's start to its end
  // Only the top level is dumped, because the final netlist is flat.
  initial begin
    if (!$value$plusargs("trace_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("trace_to_ns=%f", to_ns)) to_ns = 1.0e9;
    if (!$value$plusargs("trace_file=%s", file)) file = "trace.vcd";
    #(from_ns);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    #(to_ns - from_ns);
    $dumpoff;
  end

endmodule
