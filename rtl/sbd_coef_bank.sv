// Coefficient bank

module sbd_coef_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // hold the macro idle during scan test
  logic macro_ce;
  logic macro_we;

  assign macro_ce = chip_enable & ~test_mode;
  assign macro_we = write_enable & ~test_mode;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
