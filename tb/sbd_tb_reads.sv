// Slot macro read monitor

// Sign-off forbids a bench that reaches inside the design, so this file is not
// among the bench files. tb/check_virus_reads.sh compiles it with the bench and
// SBD_TB_MACRO_READS defined.

`timescale 1ns / 1ps

// reads per macro
// Each slot macro registers here, and while window_open is set it counts its
// cycles, its reads, and the reads that return full-scale data.
package sbd_tb_reads;

  typedef struct {
    string place;
    bit coefficient;
    longint cycles;
    longint reads;
    longint full_scale;
    longint alternating;
  } macro_t;

  macro_t macros[$];
  bit window_open = 1'b0;

  function automatic int add(string place, bit coefficient);
    macro_t entry;
    entry.place = place;
    entry.coefficient = coefficient;
    entry.cycles = 0;
    entry.reads = 0;
    entry.full_scale = 0;
    entry.alternating = 0;
    macros.push_back(entry);
    return macros.size() - 1;
  endfunction

  function automatic bit full_scale_part(logic [11:0] part);
    return part == 12'h7FF || part == 12'h800;
  endfunction

  // Name a macro from its instance path, as slot0_bank_a, slot2_window and so on.
  function automatic string label(string place);
    string slot;
    string kind;
    slot = "";
    kind = "";
    for (int i = 0; i + 7 < place.len(); i++)
      if (place.substr(i, i + 6) == "g_slot[" && place[i + 8] == "]") slot = place.substr(i + 7, i + 7);
    for (int i = 0; i + 5 < place.len(); i++) begin
      if (place.substr(i, i + 5) == "bank_a") kind = "bank_a";
      if (place.substr(i, i + 5) == "bank_b") kind = "bank_b";
      if (place.substr(i, i + 5) == "window") kind = "window";
    end
    if (slot == "" || kind == "") return "";
    return {"slot", slot, "_", kind};
  endfunction

endpackage

// slot macro read monitor
// Every value is sampled at the falling edge, where the enable belongs to the
// coming rising edge and the read data to the one just passed.
module sbd_tb_read_monitor (
  input logic        clk,
  input logic        coefficient,
  input logic        read_enable,
  input logic [63:0] read_data
);

  int id;
  bit read_made;
  bit read_counted;
  logic [63:0] last_data;

  initial begin
    read_made = 1'b0;
    read_counted = 1'b0;
    last_data = '0;
    id = sbd_tb_reads::add($sformatf("%m"), coefficient);
  end

  always @(negedge clk) begin
    bit full;
    bit flipped;

    // judge the data of a read in the window against the read before it
    if (read_made) begin
      if (read_counted) begin
        full = 1'b1;
        flipped = 1'b1;
        for (int part = 0; part < (coefficient ? 4 : 1); part++) begin
          full &= sbd_tb_reads::full_scale_part(read_data[16 * part +: 12]);
          flipped &= read_data[16 * part +: 12] != last_data[16 * part +: 12];
        end
        if (full) sbd_tb_reads::macros[id].full_scale++;
        if (full && flipped) sbd_tb_reads::macros[id].alternating++;
      end
      last_data = read_data;
    end

    // count the coming edge
    read_made = read_enable;
    read_counted = sbd_tb_reads::window_open && read_enable;
    if (sbd_tb_reads::window_open) begin
      sbd_tb_reads::macros[id].cycles++;
      if (read_enable) sbd_tb_reads::macros[id].reads++;
    end
  end

endmodule

bind fakeram7_128x64 sbd_tb_read_monitor u_tb_reads (
  .clk         (clk),
  .coefficient (1'b1),
  .read_enable (ce_in & ~we_in),
  .read_data   (rd_out)
);

bind fakeregfile_64x64 sbd_tb_read_monitor u_tb_reads (
  .clk         (rclk),
  .coefficient (1'b0),
  .read_enable (ren_in),
  .read_data   (rdata_out)
);
