// Sample window bank

module sbd_window_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [11:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [11:0] read_data
);

  // hold the macro idle during scan test
  logic macro_wen;
  logic macro_ren;

  assign macro_wen = write_enable & ~test_mode;
  assign macro_ren = read_enable & ~test_mode;

  // widen the sample to a full word
  logic [63:0] write_word;

  assign write_word = {52'd0, write_data};

  // The upper 52 bits of every word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_64x64 u_regfile (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_word)
  );

  assign read_data = read_word[11:0];

endmodule
