// Skardu-SBD input stage

module sbd_input_stage
  import sbd_pkg::*;
(
  input  logic                    clk,
  input  logic                    hold,
  input  logic                    reset,
  input  logic                    rf_valid,
  output logic                    rf_ready,
  // The rounding drops the three low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             rf_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    rf_first,
  input  logic                    rf_last,
  input  logic [1:0]              rf_code,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [SAMPLE_WIDTH-1:0] head_sample,
  output logic                    head_first,
  output logic                    head_last,
  output logic [1:0]              head_code,
  output logic                    empty,
  output logic                    line_open
);

  localparam int ENTRY_WIDTH = SAMPLE_WIDTH + 4;

  logic                    accept;
  logic                    capture_valid;
  logic [15:3]             capture_data;
  logic                    capture_first;
  logic                    capture_last;
  logic [1:0]              capture_code;
  logic [11:0]             rounded;
  logic                    overflow;
  logic [SAMPLE_WIDTH-1:0] sample;
  logic                    push;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic [2:0]              occupancy;
  logic                    ready_next;
  logic [INPUT_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;
  logic [ENTRY_WIDTH-1:0]  head;

  assign accept = rf_valid & rf_ready;

  // capture the port
  // The data registers load every cycle so that rf_valid fans out only to capture_valid.
  always_ff @(posedge clk) begin
    capture_data <= rf_data[15:3];
    capture_first <= rf_first;
    capture_last <= rf_last;
    capture_code <= rf_code;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  // round to 12 bits and saturate
  // (x + 8) >>> 4 equals x[15:4] + x[3], and only the positive end can overflow.
  assign rounded = capture_data[15:4] + {11'd0, capture_data[3]};
  assign overflow = ~capture_data[15] & rounded[11];
  assign sample = overflow ? 12'h7FF : rounded[11:0];

  // drop samples outside a line
  assign push = capture_valid & (capture_first | line_open);

  always_ff @(posedge clk) begin
    if (reset) begin
      line_open <= 1'b0;
    end else if (push) begin
      line_open <= ~capture_last;
    end
  end

  // write the FIFO
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {sample, capture_first, capture_last, capture_code};
    end
  end

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
    end
  end

  // read the head
  assign head = entries[read_pointer];
  assign head_valid = (count != 3'd0);
  assign head_sample = head[ENTRY_WIDTH-1:4];
  assign head_first = head[3];
  assign head_last = head[2];
  assign head_code = head[1:0];
  assign empty = (count == 3'd0) & ~capture_valid;

  // keep room for the sample in capture and one more
  // A pop frees its entry for rf_ready one cycle late, which keeps the
  // sequencer's start decision off the path to rf_ready.
  assign occupancy = count + {2'd0, push};
  assign ready_next = accept ? (occupancy < 3'd3) : (occupancy < 3'd4);

  always_ff @(posedge clk) begin
    if (hold | reset) begin
      rf_ready <= 1'b0;
    end else begin
      rf_ready <= ready_next;
    end
  end

endmodule
