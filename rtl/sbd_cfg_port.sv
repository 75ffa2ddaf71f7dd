// Skardu-SBD register port front end

module sbd_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  output logic        req_level,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  logic   hold;
  logic   reset;
  logic   ack_seen;
  logic   start;
  logic   finish;
  state_t state;

  // synchronize the port reset
  sbd_reset_sync u_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .hold     (hold),
    .reset    (reset)
  );

  // synchronize the acknowledge level
  sbd_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // run the four-phase handshake
  // A new request is taken only once the core has dropped its acknowledge, so
  // a level left high across a port reset is never read as the next answer.
  assign start = (state == IDLE) & cfg_req & ~ack_seen & ~hold;
  assign finish = (state == WAIT_ACK) & ack_seen & ~hold;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      state <= IDLE;
      req_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_ACK;
            req_level <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (finish) begin
            state <= WAIT_RELEASE;
            req_level <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // hold the request for the core
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // answer the host
  always_ff @(posedge cfg_clk) begin
    if (hold | reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= finish;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      cfg_rdata <= 32'd0;
      cfg_error <= 1'b0;
    end else if (finish) begin
      cfg_rdata <= core_rdata;
      cfg_error <= core_error;
    end
  end

endmodule
