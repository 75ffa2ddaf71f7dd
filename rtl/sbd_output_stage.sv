// Skardu-SBD output stage

module sbd_output_stage
  import sbd_pkg::*;
(
  input  logic                    clk,
  input  logic                    hold,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    result_valid,
  input  logic [RESULT_WIDTH-1:0] result_data,
  input  logic [1:0]              result_tag,
  output logic                    word_credit,
  output logic                    record_credit,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [31:0]             res_data,
  output logic                    res_first,
  output logic                    res_last,
  output logic [3:0]              res_keep,
  output logic                    empty
);

  // write side
  logic                         close;
  logic                         close_partial;
  logic [8:0]                   close_last_word;
  logic                         place_valid;
  logic [7:0]                   place_data;
  logic                         place_last;
  logic                         place_full;
  logic                         place_end;
  logic                         line_active;
  logic [1:0]                   byte_position;
  logic [8:0]                   word_index;
  logic [2:0][7:0]              pack;
  logic [31:0]                  partial_word;
  logic [31:0]                  placed_word;
  logic                         bank_we;
  logic                         bank_select;
  logic [7:0]                   bank_addr;
  logic [31:0]                  bank_wdata;
  logic                         record_push;
  logic [10:0]                  record_value;
  logic [9:0]                   written_pointer;
  logic [4:0]                   record_write_pointer;
  logic [LINE_RECORDS-1:0][10:0] records;

  // read side
  logic                         test_mode_held;
  logic                         read_clk;
  logic                         read_enable;
  logic [9:0]                   read_pointer;
  logic [4:0]                   record_read_pointer;
  logic [9:0]                   stored;
  logic                         records_ready;
  logic [10:0]                  head_record;
  logic                         room;
  logic                         conflict;
  logic                         can_read;
  logic                         read_last;
  logic [3:0]                   read_keep;
  logic                         line_start;
  logic                         read_pending;
  logic                         pending_bank;
  logic                         pending_first;
  logic                         pending_last;
  logic [3:0]                   pending_keep;
  logic [31:0]                  incoming;
  logic                         take;
  logic                         skid_valid;
  logic [31:0]                  skid_data;
  logic                         skid_first;
  logic                         skid_last;
  logic [3:0]                   skid_keep;

  // banks
  logic [1:0]                   bank_ce;
  logic [1:0]                   bank_write;
  logic [1:0][7:0]              bank_port_addr;
  logic [1:0][31:0]             bank_rdata;

  // close a truncated line
  // A line's first result that finds the previous line still open ends that
  // line here, and the result itself is placed one cycle later, so the two
  // word writes and record pushes never fall in the same cycle.
  assign close = result_valid & result_tag[0] & line_active;
  assign close_partial = close & (byte_position != 2'd0);
  assign close_last_word = close_partial ? word_index : word_index - 9'd1;

  always_comb begin
    partial_word = '0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < byte_position) begin
        partial_word[8*i +: 8] = pack[i];
      end
    end
  end

  // place a result
  always_ff @(posedge clk) begin
    place_data <= result_data;
    place_last <= result_tag[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= result_valid;
    end
  end

  assign place_full = place_valid & ((byte_position == 2'd3) | place_last);
  assign place_end = place_valid & place_last;

  // place the new byte
  // A decoded select per byte avoids a variable part-select, which one
  // synthesis front end mapped wrongly for the top byte.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (byte_position == 2'(i)) begin
        placed_word[8*i +: 8] = place_data;
      end else begin
        placed_word[8*i +: 8] = partial_word[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid && byte_position != 2'd3) begin
      pack[byte_position] <= place_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_active <= 1'b0;
      byte_position <= 2'd0;
      word_index <= 9'd0;
    end else if (close) begin
      line_active <= 1'b0;
      byte_position <= 2'd0;
      word_index <= word_index + {8'd0, close_partial};
    end else if (place_valid) begin
      line_active <= ~place_last;
      byte_position <= place_full ? 2'd0 : byte_position + 2'd1;
      word_index <= word_index + {8'd0, place_full};
    end
  end

  // register the bank write and the record push
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_we <= 1'b0;
      record_push <= 1'b0;
    end else begin
      bank_we <= close_partial | place_full;
      record_push <= close | place_end;
    end
  end

  always_ff @(posedge clk) begin
    bank_select <= word_index[0];
    bank_addr <= word_index[8:1];
    bank_wdata <= close_partial ? partial_word : placed_word;
    record_value <= close ? {close_last_word, byte_position - 2'd1} : {word_index, byte_position};
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      records[record_write_pointer[3:0]] <= record_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_pointer <= 10'd0;
      record_write_pointer <= 5'd0;
    end else begin
      written_pointer <= written_pointer + {9'd0, bank_we};
      record_write_pointer <= record_write_pointer + {4'd0, record_push};
    end
  end

  // gate the read side
  assign read_enable = (written_pointer != read_pointer) | read_pending | res_valid | reset;

  sbd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // hold test_mode for the output stage
  // The read decision feeds the credit counters, which leave no time for
  // test_mode's 400 ps input budget, so the output stage acts on test_mode
  // one cycle late. Its banks take the same copy, so a read is never issued
  // to a bank that test_mode holds idle.
  always_ff @(posedge clk) begin
    test_mode_held <= test_mode;
  end

  // count the stored words
  // The count is kept in a register instead of the pointers' difference,
  // because the read decision drives the sequencer's credit counters in the
  // same cycle and a 10-bit subtract ahead of it does not fit at 800 ps.
  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= 10'd0;
    end else begin
      stored <= stored + {9'd0, bank_we} - {9'd0, can_read};
    end
  end

  // decide a bank read
  // A word is sent only when its line's record is known or a later word of
  // the same line is stored, because only then is its res_last known. No read
  // is issued while the banks are held idle, so every word waits in its bank
  // until test_mode falls.
  assign records_ready = (record_write_pointer != record_read_pointer);
  assign head_record = records[record_read_pointer[3:0]];
  assign room = ~skid_valid & ~(res_valid & read_pending) & ~test_mode_held;
  assign conflict = bank_we & (bank_select == read_pointer[0]);
  assign can_read = (stored != 10'd0) & (records_ready | (stored[9:1] != 9'd0)) & room & ~conflict;
  assign read_last = records_ready & (read_pointer[8:0] == head_record[10:2]);

  always_comb begin
    read_keep = 4'b1111;
    if (read_last) begin
      case (head_record[1:0])
        2'd0: read_keep = 4'b0001;
        2'd1: read_keep = 4'b0011;
        2'd2: read_keep = 4'b0111;
        default: read_keep = 4'b1111;
      endcase
    end
  end

  assign word_credit = can_read;
  assign record_credit = can_read & read_last;

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_pointer <= 10'd0;
      record_read_pointer <= 5'd0;
      line_start <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      read_pending <= can_read;
      if (can_read) begin
        read_pointer <= read_pointer + 10'd1;
        record_read_pointer <= record_read_pointer + {4'd0, read_last};
        line_start <= read_last;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (can_read) begin
      pending_bank <= read_pointer[0];
      pending_first <= line_start;
      pending_last <= read_last;
      pending_keep <= read_keep;
    end
  end

  // drive the banks
  // A write and a read of one bank in the same cycle cannot both go, so the
  // write is taken and the read waits a cycle.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = bank_we & (bank_select == 1'(b));
    assign bank_ce[b] = bank_write[b] | (can_read & (read_pointer[0] == 1'(b)));
    assign bank_port_addr[b] = bank_write[b] ? bank_addr : read_pointer[8:1];

    sbd_out_bank u_bank (
      .clk          (clk),
      .test_mode    (test_mode_held),
      .chip_enable  (bank_ce[b]),
      .write_enable (bank_write[b]),
      .address      (bank_port_addr[b]),
      .write_data   (bank_wdata),
      .read_data    (bank_rdata[b])
    );
  end

  assign incoming = bank_rdata[pending_bank];

  // hand words to the port
  assign take = res_valid & res_ready;

  always_ff @(posedge read_clk) begin
    if (hold | reset) begin
      res_valid <= 1'b0;
    end else if (~res_valid | take) begin
      res_valid <= skid_valid | read_pending;
    end
  end

  always_ff @(posedge read_clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (~res_valid | take) begin
      skid_valid <= skid_valid & read_pending;
    end else if (read_pending) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (reset) begin
      res_first <= 1'b0;
      res_last <= 1'b0;
      res_keep <= 4'd0;
    end else if (~res_valid | take) begin
      if (skid_valid) begin
        res_first <= skid_first;
        res_last <= skid_last;
        res_keep <= skid_keep;
      end else if (read_pending) begin
        res_first <= pending_first;
        res_last <= pending_last;
        res_keep <= pending_keep;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (~res_valid | take) begin
      if (skid_valid) begin
        res_data <= skid_data;
      end else if (read_pending) begin
        res_data <= incoming;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_pending & (skid_valid | (res_valid & ~take))) begin
      skid_data <= incoming;
      skid_first <= pending_first;
      skid_last <= pending_last;
      skid_keep <= pending_keep;
    end
  end

  assign empty = (written_pointer == read_pointer) & ~bank_we & ~read_pending & ~res_valid;

endmodule
