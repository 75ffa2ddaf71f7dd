// Skardu-SBD shared constants

package sbd_pkg;

  // array geometry
  // SLOTS is the three-slot block's count. The units take it as the default
  // of their own SLOTS parameter, and the unit testbenches read it.
  parameter int SLOTS = 3;
  parameter int TAPS = 96;
  parameter int BANDS = 4;

  // widths
  parameter int SAMPLE_WIDTH = 12;
  parameter int RESULT_WIDTH = 8;

  // buffering
  parameter int INPUT_DEPTH = 4;
  parameter int OUTPUT_WORDS = 512;
  parameter int LINE_RECORDS = 16;

  // register map
  // ID reads by field: [31:16] ID_BLOCK names the block, [15:8] is 0 and
  // [7:0] is the number of tap slots (Skardu-SBD Interface, register map).
  parameter logic [15:0] ID_BLOCK = 16'h5BD0;
  parameter logic [15:0] ADDR_ID = 16'h0000;
  parameter logic [15:0] ADDR_CTRL = 16'h0001;
  parameter logic [15:0] ADDR_STATUS = 16'h0002;
  parameter logic [15:0] ADDR_WEIGHT = 16'h0004;
  parameter logic [15:0] ADDR_GAIN = 16'h0008;
  parameter logic [15:0] ADDR_OFFSET = 16'h000C;
  parameter logic [15:0] ADDR_KERNEL = 16'h2000;

  // register reset values
  parameter logic [7:0] WEIGHT_RESET = 8'h40;
  parameter logic [7:0] GAIN_RESET = 8'h10;
  parameter logic [11:0] OFFSET_RESET = 12'h000;

endpackage
