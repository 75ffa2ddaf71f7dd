// Reset X check bench

`timescale 1ns/1ps

module check_reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int PORT_RESET_CYCLES = 8;
  localparam int WINDOW = 200;
  localparam int FIRST_CHECKED_EDGE = 3;
  localparam logic [31:0] ID_VALUE = `SBD_ID;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rf_valid = 1'b0;
  logic        rf_ready;
  logic [15:0] rf_data = 16'd0;
  logic        rf_first = 1'b0;
  logic        rf_last = 1'b0;
  logic [1:0]  rf_code = 2'd0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [31:0] res_data;
  logic        res_first;
  logic        res_last;
  logic [3:0]  res_keep;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = 16'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  `SBD_TOP dut (.*);

  // clocks
  // The port clock is offset by a fraction of a core period so that its edges
  // never coincide with core edges.
  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever begin
      cfg_clk = 1'b1;
      #2.0;
      cfg_clk = 1'b0;
      #2.0;
    end
  end

  int errors = 0;
  int core_edge = 0;
  int port_edge = 0;
  int core_release = -1;
  int port_release = -1;

  always @(posedge clk) core_edge <= core_edge + 1;
  always @(posedge cfg_clk) port_edge <= port_edge + 1;

  // release each reset after its minimum length
  // Edge 0 of each clock is the first edge that samples its reset low, so the
  // pin is raised between edge N-1 and edge N and edge N is the release edge j.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = CORE_RESET_CYCLES;
    $display("check_reset_x: rst_n released at %0.1f ns, release edge j = %0d", $realtime, core_release);
  end

  initial begin
    repeat (PORT_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    port_release = PORT_RESET_CYCLES;
    $display("check_reset_x: cfg_rst_n released at %0.1f ns, release edge j = %0d", $realtime, port_release);
  end

  // core outputs, sampled mid-cycle after edges j+3 to j+202
  // scan_out is left out: in function mode it is the last flip-flop of a
  // chain, a data register without reset, so X there is expected.
  int core_checked = 0;

  always @(negedge clk) begin
    if (core_release >= 0 && core_edge > core_release + FIRST_CHECKED_EDGE && core_checked < WINDOW) begin
      core_checked++;
      if ((^{rf_ready, res_valid, res_first, res_last, res_keep}) === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("check_reset_x: ERROR clk edge j+%0d: rf_ready=%b res_valid=%b res_first=%b res_last=%b res_keep=%b",
                   core_edge - 1 - core_release, rf_ready, res_valid, res_first, res_last, res_keep);
        end
      end
    end
  end

  // port outputs, sampled mid-cycle after edges j+3 to j+202
  int port_checked = 0;

  always @(negedge cfg_clk) begin
    if (port_release >= 0 && port_edge > port_release + FIRST_CHECKED_EDGE && port_checked < WINDOW) begin
      port_checked++;
      if ((^{cfg_ack, cfg_error}) === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("check_reset_x: ERROR cfg_clk edge j+%0d: cfg_ack=%b cfg_error=%b",
                   port_edge - 1 - port_release, cfg_ack, cfg_error);
        end
      end
    end
  end

  // read ID once both domains run
  logic [31:0] id_read = 'x;
  logic        id_answered = 1'b0;

  initial begin
    wait (port_release >= 0 && core_release >= 0);
    while (port_edge <= port_release + FIRST_CHECKED_EDGE) @(negedge cfg_clk);
    $display("check_reset_x: reading ID from cfg_clk edge j+%0d", port_edge - port_release);
    cfg_req = 1'b1;
    repeat (100) begin
      @(posedge cfg_clk);
      #0.1;
      if (cfg_ack === 1'b1) begin
        id_read = cfg_rdata;
        id_answered = 1'b1;
        break;
      end
    end
    cfg_req = 1'b0;
    if (!id_answered) begin
      errors++;
      $display("check_reset_x: ERROR no cfg_ack within 100 cfg_clk cycles");
    end else if (id_read !== ID_VALUE || cfg_error !== 1'b0) begin
      errors++;
      $display("check_reset_x: ERROR ID read returned %h with cfg_error=%b, expected %h", id_read, cfg_error, ID_VALUE);
    end else begin
      $display("check_reset_x: ID read returned %h at %0.1f ns", id_read, $realtime);
    end
  end

  // report
  initial begin
    wait (core_checked == WINDOW && port_checked == WINDOW);
    #1;
    $display("check_reset_x: %0d clk cycles and %0d cfg_clk cycles checked, %0d errors", core_checked, port_checked, errors);
    if (errors == 0 && id_answered) begin
      $display("CHECK_RESET_X PASS");
    end else begin
      $display("CHECK_RESET_X FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("check_reset_x: ERROR time-out at %0.1f ns", $realtime);
    $display("CHECK_RESET_X FAIL");
    $finish;
  end

endmodule
