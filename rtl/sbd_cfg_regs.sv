// Skardu-SBD register block

module sbd_cfg_regs
  import sbd_pkg::*;
#(
  parameter int SLOTS = sbd_pkg::SLOTS
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   req_level,
  input  logic                   held_write,
  input  logic [15:0]            held_addr,
  // Only the coefficient and register fields are stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            held_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   ack_level,
  output logic [31:0]            core_rdata,
  output logic                   core_error,
  input  logic                   input_empty,
  input  logic                   output_empty,
  input  logic                   line_open,
  output logic                   mode,
  output logic [BANDS*8-1:0]     weight,
  output logic [BANDS*8-1:0]     gain,
  output logic [BANDS*12-1:0]    offset,
  output logic                   kop_request,
  output logic                   kop_request_we,
  output logic [1:0]             kop_request_slot,
  output logic                   kop_request_bank,
  output logic [6:0]             kop_request_addr,
  output logic [63:0]            kop_request_wdata,
  input  logic                   kop_grant,
  input  logic [SLOTS-1:0]       kop_rvalid,
  input  logic [SLOTS*64-1:0]    kop_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    KERNEL_READ,
    KERNEL_WAIT,
    KERNEL_WRITE,
    DONE
  } state_t;

  state_t        state;
  logic          req_seen;
  logic          abandoned;
  logic          finish;
  logic          regs_clk;
  logic          regs_enable;
  logic          access_write;
  logic [15:0]   access_addr;
  logic [11:0]   access_wdata_i;
  logic [11:0]   access_wdata_q;
  logic          select_id;
  logic          select_ctrl;
  logic          select_status;
  logic          select_weight;
  logic          select_gain;
  logic          select_offset;
  logic          select_kernel;
  logic [1:0]    register_band;
  logic [1:0]    kernel_slot;
  logic          half;
  logic [31:0]   register_rdata;
  logic          kernel_valid;
  logic [63:0]   kernel_word;
  logic [11:0]   kernel_i;
  logic [11:0]   kernel_q;
  logic [31:0]   kernel_rdata;
  logic [31:0]   new_half;
  logic [63:0]   merged_word;
  logic [BANDS-1:0][7:0]  weight_regs;
  logic [BANDS-1:0][7:0]  gain_regs;
  logic [BANDS-1:0][11:0] offset_regs;

  // synchronize the request level
  sbd_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_seen)
  );

  // gate the register block
  assign regs_enable = req_seen | (state != IDLE) | reset;

  sbd_clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // capture the request
  // The held bus has been stable since before req_level rose, so it is
  // sampled here without a synchronizer.
  always_ff @(posedge regs_clk) begin
    if (state == IDLE && req_seen) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata_i <= held_wdata[11:0];
      access_wdata_q <= held_wdata[27:16];
    end
  end

  // decode the address
  assign select_id = (access_addr == ADDR_ID);
  assign select_ctrl = (access_addr == ADDR_CTRL);
  assign select_status = (access_addr == ADDR_STATUS);
  assign select_weight = (access_addr[15:2] == ADDR_WEIGHT[15:2]);
  assign select_gain = (access_addr[15:2] == ADDR_GAIN[15:2]);
  assign select_offset = (access_addr[15:2] == ADDR_OFFSET[15:2]);
  assign select_kernel = (access_addr[15:11] == ADDR_KERNEL[15:11]) & (access_addr[6:5] != 2'b11);
  assign register_band = access_addr[1:0];

  always_comb begin
    register_rdata = 32'd0;
    if (select_id) begin
      register_rdata = {ID_BLOCK, 8'd0, 8'(SLOTS)};
    end else if (select_ctrl) begin
      register_rdata = {31'd0, mode};
    end else if (select_status) begin
      register_rdata = {29'd0, line_open, output_empty, input_empty};
    end else if (select_weight) begin
      register_rdata = {24'd0, weight_regs[register_band]};
    end else if (select_gain) begin
      register_rdata = {24'd0, gain_regs[register_band]};
    end else if (select_offset) begin
      register_rdata = {20'd0, offset_regs[register_band]};
    end
  end

  // write the control registers
  always_ff @(posedge regs_clk) begin
    if (reset) begin
      mode <= 1'b0;
      for (int b = 0; b < BANDS; b++) begin
        weight_regs[b] <= WEIGHT_RESET;
        gain_regs[b] <= GAIN_RESET;
        offset_regs[b] <= OFFSET_RESET;
      end
    end else if (state == DECODE && access_write) begin
      if (select_ctrl) begin
        mode <= access_wdata_i[0];
      end
      if (select_weight) begin
        weight_regs[register_band] <= access_wdata_i[7:0];
      end
      if (select_gain) begin
        gain_regs[register_band] <= access_wdata_i[7:0];
      end
      if (select_offset) begin
        offset_regs[register_band] <= access_wdata_i;
      end
    end
  end

  assign weight = weight_regs;
  assign gain = gain_regs;
  assign offset = offset_regs;

  // map the kernel address
  // Tap k of a band sits in slot k / STEPS at step STEPS - 1 - (k mod STEPS),
  // in bank A for bands 0 and 1 and bank B for bands 2 and 3. With 32 steps
  // these are bit fields of the tap, which the three-slot netlist keeps.
  localparam int STEPS = TAPS / SLOTS;

  assign half = access_addr[7];

  if (STEPS == 32) begin : g_tap_fields
    assign kernel_slot = access_addr[6:5];

    always_ff @(posedge regs_clk) begin
      if (state == DECODE) begin
        kop_request_slot <= access_addr[6:5];
        kop_request_bank <= access_addr[8];
        kop_request_addr <= {access_addr[10:9], ~access_addr[4:0]};
      end
    end
  end else begin : g_tap_divide
    logic [6:0] tap;
    logic [4:0] step;

    assign tap = access_addr[6:0];
    assign kernel_slot = 2'(tap / 7'(STEPS));
    assign step = 5'(7'(STEPS - 1) - tap % 7'(STEPS));

    always_ff @(posedge regs_clk) begin
      if (state == DECODE) begin
        kop_request_slot <= kernel_slot;
        kop_request_bank <= access_addr[8];
        kop_request_addr <= {access_addr[10:9], step};
      end
    end
  end

  // merge the new coefficient
  assign kernel_valid = kop_rvalid[kernel_slot];
  assign kernel_word = kop_rdata[64*kernel_slot +: 64];
  assign kernel_i = half ? kernel_word[43:32] : kernel_word[11:0];
  assign kernel_q = half ? kernel_word[59:48] : kernel_word[27:16];
  assign kernel_rdata = {{4{kernel_q[11]}}, kernel_q, {4{kernel_i[11]}}, kernel_i};
  assign new_half = {{4{access_wdata_q[11]}}, access_wdata_q, {4{access_wdata_i[11]}}, access_wdata_i};
  assign merged_word = half ? {new_half, kernel_word[31:0]} : {kernel_word[63:32], new_half};

  always_ff @(posedge regs_clk) begin
    if (state == KERNEL_WAIT && kernel_valid) begin
      kop_request_wdata <= merged_word;
    end
  end

  // run the access
  assign finish = ((state == DECODE) & ~select_kernel)
                | ((state == KERNEL_WAIT) & kernel_valid & ~access_write)
                | ((state == KERNEL_WRITE) & kop_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      kop_request <= 1'b0;
      kop_request_we <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (select_kernel) begin
            state <= KERNEL_READ;
            kop_request <= 1'b1;
            kop_request_we <= 1'b0;
          end else begin
            state <= (abandoned | ~req_seen) ? IDLE : DONE;
          end
        end
        KERNEL_READ: begin
          if (kop_grant) begin
            state <= KERNEL_WAIT;
            kop_request <= 1'b0;
          end
        end
        KERNEL_WAIT: begin
          if (kernel_valid) begin
            if (access_write) begin
              state <= KERNEL_WRITE;
              kop_request <= 1'b1;
              kop_request_we <= 1'b1;
            end else begin
              state <= (abandoned | ~req_seen) ? IDLE : DONE;
            end
          end
        end
        KERNEL_WRITE: begin
          if (kop_grant) begin
            state <= (abandoned | ~req_seen) ? IDLE : DONE;
            kop_request <= 1'b0;
            kop_request_we <= 1'b0;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // note a request withdrawn by a port reset
  // The port may raise a new request before this access ends, so an access
  // that saw the request fall ends without an acknowledge.
  always_ff @(posedge clk) begin
    if (reset || state == IDLE) begin
      abandoned <= 1'b0;
    end else if (!req_seen) begin
      abandoned <= 1'b1;
    end
  end

  // answer the port
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_level <= 1'b0;
    end else if (finish) begin
      ack_level <= ~abandoned & req_seen;
    end else if (state == DONE && !req_seen) begin
      ack_level <= 1'b0;
    end
  end

  // The port may still sample these after a core reset has cleared
  // ack_level, because it sees the level through a synchronizer, so they
  // keep their value through the reset.
  always_ff @(posedge regs_clk) begin
    if (finish) begin
      core_error <= ~select_kernel & ~select_id & ~select_ctrl & ~select_status & ~select_weight & ~select_gain & ~select_offset;
      if (access_write) begin
        core_rdata <= 32'd0;
      end else if (select_kernel) begin
        core_rdata <= kernel_rdata;
      end else begin
        core_rdata <= register_rdata;
      end
    end
  end

endmodule
