// Skardu-SBD sequencer

module sbd_sequencer
  import sbd_pkg::*;
#(
  parameter int SLOTS = sbd_pkg::SLOTS
) (
  input  logic                    clk,
  input  logic                    hold,
  input  logic                    reset,
  input  logic                    head_valid,
  input  logic [SAMPLE_WIDTH-1:0] head_sample,
  input  logic                    head_first,
  input  logic                    head_last,
  input  logic [1:0]              head_code,
  output logic                    pop,
  input  logic                    word_credit,
  input  logic                    record_credit,
  input  logic                    kop_request,
  input  logic                    kop_request_we,
  input  logic [1:0]              kop_request_slot,
  input  logic                    kop_request_bank,
  input  logic [6:0]              kop_request_addr,
  input  logic [63:0]             kop_request_wdata,
  output logic                    kop_grant,
  output logic                    iss_valid,
  output logic [4:0]              iss_step,
  output logic                    iss_first,
  output logic                    iss_last,
  output logic [1:0]              iss_code,
  output logic [5:0]              iss_raddr,
  output logic [SLOTS-1:0]        iss_zero,
  output logic [1:0]              iss_tag,
  output logic                    win0_we,
  output logic [5:0]              win0_waddr,
  output logic [SAMPLE_WIDTH-1:0] win0_wdata,
  output logic [5:0]              fwd_waddr,
  output logic                    kop_valid,
  output logic                    kop_we,
  output logic [1:0]              kop_slot,
  output logic                    kop_bank,
  output logic [6:0]              kop_addr,
  output logic [63:0]             kop_wdata
);

  localparam int STEPS = TAPS / SLOTS;
  localparam int OUTPUTS_PER_BUBBLE = (SLOTS == 4) ? 2 : 1;
  localparam logic [9:0] WORD_CREDITS = 10'(OUTPUT_WORDS);
  localparam logic [4:0] RECORD_CREDITS = 5'(LINE_RECORDS);
  localparam logic [4:0] LAST_STEP = 5'(STEPS - 1);
  localparam logic [5:0] READ_OFFSET = 6'(66 - STEPS);

  logic             boundary;
  logic             continue_output;
  logic             need_word;
  logic             need_record;
  logic             credit_ok;
  logic             start_ready;
  logic             do_kop;
  logic             do_start;
  logic             bubble_used;
  logic [5:0]       pointer;
  logic [6:0]       line_index;
  logic [6:0]       line_index_next;
  logic [1:0]       byte_position;
  logic [4:0]       step_next;
  logic [9:0]       word_credits;
  logic [4:0]       record_credits;
  logic             word_take;
  logic             record_take;
  logic [6:0]       line_index_step;
  logic [SLOTS-1:0] zero_start;
  logic [SLOTS-1:0] zero_step;
  logic [SLOTS-1:0] zero_next;

  // choose the next cycle
  // A waiting kernel operation gets the first bubble after an output, and an
  // output that is ready goes first after any bubble, so an output is delayed
  // by at most one cycle. No kernel operation is granted while hold is
  // asserted, because the register block acknowledges a kernel write at its
  // grant and the reset that follows would clear the write on its way to the
  // bank. The access is then performed again after the reset.
  assign boundary = ~iss_valid | iss_last;
  assign continue_output = iss_valid & ~iss_last;
  assign need_word = head_first | (byte_position == 2'd3);
  assign need_record = head_first;
  assign credit_ok = (~need_word | (word_credits != 10'd0)) & (~need_record | (record_credits != 5'd0));
  assign start_ready = head_valid & credit_ok;
  assign do_kop = boundary & kop_request & ~hold & (~start_ready | ~bubble_used);
  assign do_start = boundary & start_ready & ~do_kop;
  assign pop = do_start;
  assign kop_grant = do_kop;

  // space the bubbles
  // A bubble after every 24-step output of four slots would leave exactly
  // 40 MS/s at 1.0 GHz under continuous kernel traffic, so a waiting access
  // gets a bubble only once OUTPUTS_PER_BUBBLE outputs have started since
  // the last boundary cycle without a start. The one-output form is kept as
  // written for three slots, so that their netlist does not change.
  if (OUTPUTS_PER_BUBBLE == 1) begin : g_bubble_each
    always_ff @(posedge clk) begin
      if (reset) begin
        bubble_used <= 1'b0;
      end else if (do_start) begin
        bubble_used <= 1'b0;
      end else if (boundary) begin
        bubble_used <= 1'b1;
      end
    end
  end else begin : g_bubble_spaced
    localparam logic [1:0] OWED_RESET = 2'(OUTPUTS_PER_BUBBLE);

    logic [1:0] outputs_owed;

    always_ff @(posedge clk) begin
      if (reset) begin
        bubble_used <= 1'b0;
        outputs_owed <= 2'd0;
      end else if (do_start) begin
        bubble_used <= (outputs_owed > 2'd1);
        outputs_owed <= (outputs_owed == 2'd0) ? 2'd0 : outputs_owed - 2'd1;
      end else if (boundary) begin
        bubble_used <= 1'b1;
        outputs_owed <= OWED_RESET;
      end
    end
  end

  // step the output
  assign step_next = do_start ? 5'd0 : iss_step + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
      iss_step <= 5'd0;
      iss_first <= 1'b0;
      iss_last <= 1'b0;
      win0_we <= 1'b0;
    end else begin
      iss_valid <= do_start | continue_output;
      iss_step <= step_next;
      iss_first <= do_start;
      iss_last <= continue_output & (iss_step == LAST_STEP - 5'd1);
      win0_we <= do_start;
    end
  end

  // advance the window pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 6'd0;
      fwd_waddr <= 6'd1;
      iss_raddr <= 6'd0;
    end else if (do_start) begin
      pointer <= pointer + 6'd1;
      fwd_waddr <= pointer + 6'd2;
      iss_raddr <= pointer + READ_OFFSET;
    end else if (continue_output) begin
      iss_raddr <= iss_raddr + 6'd1;
    end
  end

  assign win0_waddr = pointer;

  // track the line
  always_comb begin
    line_index_next = line_index;
    if (do_start) begin
      if (head_first) begin
        line_index_next = 7'd0;
      end else begin
        line_index_next = line_index_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_index <= 7'd0;
      byte_position <= 2'd0;
      iss_code <= 2'd0;
      iss_tag <= 2'd0;
    end else begin
      line_index <= line_index_next;
      if (do_start) begin
        byte_position <= head_first ? 2'd0 : byte_position + 2'd1;
        iss_tag <= {head_last, head_first};
        if (head_first) begin
          iss_code <= head_code;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      win0_wdata <= head_sample;
    end
  end

  // flag taps before the line start
  // Both candidates are compared from registers and the start decision only
  // selects one, to keep the compare off the decision path. A line's first
  // output zeroes every slot's step 0.
  assign line_index_step = (line_index == 7'd127) ? line_index : line_index + 7'd1;

  for (genvar s = 0; s < SLOTS; s++) begin : g_zero
    localparam logic [6:0] OLDEST_TAP = 7'(STEPS * s + STEPS - 1);
    assign zero_start[s] = (OLDEST_TAP > line_index_step);
    assign zero_step[s] = ((OLDEST_TAP - {2'd0, iss_step + 5'd1}) > line_index);
    assign zero_next[s] = do_start ? (head_first | zero_start[s]) : zero_step[s];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_zero <= '0;
    end else begin
      iss_zero <= zero_next;
    end
  end

  // count credits
  assign word_take = do_start & need_word;
  assign record_take = do_start & need_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_credits <= WORD_CREDITS;
      record_credits <= RECORD_CREDITS;
    end else begin
      word_credits <= word_credits + {9'd0, word_credit} - {9'd0, word_take};
      record_credits <= record_credits + {4'd0, record_credit} - {4'd0, record_take};
    end
  end

  // issue kernel operations
  always_ff @(posedge clk) begin
    if (reset) begin
      kop_valid <= 1'b0;
      kop_we <= 1'b0;
    end else begin
      kop_valid <= do_kop;
      kop_we <= do_kop & kop_request_we;
    end
  end

  always_ff @(posedge clk) begin
    if (do_kop) begin
      kop_slot <= kop_request_slot;
      kop_bank <= kop_request_bank;
      kop_addr <= kop_request_addr;
      kop_wdata <= kop_request_wdata;
    end
  end

endmodule
