// Skardu-SBD ports and units

(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rf_valid,
  output logic        rf_ready,
  input  logic [15:0] rf_data,
  input  logic        rf_first,
  input  logic        rf_last,
  input  logic [1:0]  rf_code,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_first,
  output logic        res_last,
  output logic [3:0]  res_keep,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched by the flow after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // core reset
  logic hold;
  logic reset;

  sbd_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .hold     (hold),
    .reset    (reset)
  );

  // input stage
  logic                    pop;
  logic                    head_valid;
  logic [SAMPLE_WIDTH-1:0] head_sample;
  logic                    head_first;
  logic                    head_last;
  logic [1:0]              head_code;
  logic                    input_empty;
  logic                    line_open;

  sbd_input_stage u_input (
    .clk         (clk),
    .hold        (hold),
    .reset       (reset),
    .rf_valid    (rf_valid),
    .rf_ready    (rf_ready),
    .rf_data     (rf_data),
    .rf_first    (rf_first),
    .rf_last     (rf_last),
    .rf_code     (rf_code),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_sample (head_sample),
    .head_first  (head_first),
    .head_last   (head_last),
    .head_code   (head_code),
    .empty       (input_empty),
    .line_open   (line_open)
  );

  // sequencer
  logic                    word_credit;
  logic                    record_credit;
  logic                    kop_request;
  logic                    kop_request_we;
  logic [1:0]              kop_request_slot;
  logic                    kop_request_bank;
  logic [6:0]              kop_request_addr;
  logic [63:0]             kop_request_wdata;
  logic                    kop_grant;
  logic                    iss_valid;
  logic [4:0]              iss_step;
  logic                    iss_first;
  logic                    iss_last;
  logic [1:0]              iss_code;
  logic [5:0]              iss_raddr;
  logic [SLOTS-1:0]        iss_zero;
  logic [1:0]              iss_tag;
  logic                    win0_we;
  logic [5:0]              win0_waddr;
  logic [SAMPLE_WIDTH-1:0] win0_wdata;
  logic [5:0]              fwd_waddr;
  logic                    kop_valid;
  logic                    kop_we;
  logic [1:0]              kop_slot;
  logic                    kop_bank;
  logic [6:0]              kop_addr;
  logic [63:0]             kop_wdata;

  sbd_sequencer #(
    .SLOTS (SLOTS)
  ) u_sequencer (
    .clk               (clk),
    .hold              (hold),
    .reset             (reset),
    .head_valid        (head_valid),
    .head_sample       (head_sample),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_code         (head_code),
    .pop               (pop),
    .word_credit       (word_credit),
    .record_credit     (record_credit),
    .kop_request       (kop_request),
    .kop_request_we    (kop_request_we),
    .kop_request_slot  (kop_request_slot),
    .kop_request_bank  (kop_request_bank),
    .kop_request_addr  (kop_request_addr),
    .kop_request_wdata (kop_request_wdata),
    .kop_grant         (kop_grant),
    .iss_valid         (iss_valid),
    .iss_step          (iss_step),
    .iss_first         (iss_first),
    .iss_last          (iss_last),
    .iss_code          (iss_code),
    .iss_raddr         (iss_raddr),
    .iss_zero          (iss_zero),
    .iss_tag           (iss_tag),
    .win0_we           (win0_we),
    .win0_waddr        (win0_waddr),
    .win0_wdata        (win0_wdata),
    .fwd_waddr         (fwd_waddr),
    .kop_valid         (kop_valid),
    .kop_we            (kop_we),
    .kop_slot          (kop_slot),
    .kop_bank          (kop_bank),
    .kop_addr          (kop_addr),
    .kop_wdata         (kop_wdata)
  );

  // tap slots
  logic [SLOTS-1:0]                  kop_rvalid;
  logic [SLOTS*64-1:0]               kop_rdata;

  // Only slot 0 marks the sums, and the last slot forwards to no one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS:0]                    fwd_valid;
  logic [SLOTS:0][SAMPLE_WIDTH-1:0]  fwd_data;
  logic [SLOTS-1:0]                  sum_valid;
  logic [SLOTS-1:0][1:0]             sum_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0][BANDS-1:0][1:0][31:0] slot_i;
  logic [SLOTS-1:0][BANDS-1:0][1:0][31:0] slot_q;

  // Slot 0 writes its window from the input, so its forward input is idle.
  assign fwd_valid[0] = 1'b0;
  assign fwd_data[0] = '0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    sbd_slot #(
      .SLOT  (s),
      .SLOTS (SLOTS)
    ) u_slot (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .iss_valid    (iss_valid),
      .iss_step     (iss_step),
      .iss_first    (iss_first),
      .iss_last     (iss_last),
      .iss_code     (iss_code),
      .iss_raddr    (iss_raddr),
      .iss_tag      (iss_tag),
      .iss_zero     (iss_zero),
      .win0_we      (win0_we),
      .win0_waddr   (win0_waddr),
      .win0_wdata   (win0_wdata),
      .fwd_waddr    (fwd_waddr),
      .fwd_in_valid (fwd_valid[s]),
      .fwd_in_data  (fwd_data[s]),
      .kop_valid    (kop_valid),
      .kop_we       (kop_we),
      .kop_slot     (kop_slot),
      .kop_bank     (kop_bank),
      .kop_addr     (kop_addr),
      .kop_wdata    (kop_wdata),
      .kop_rvalid   (kop_rvalid[s]),
      .kop_rdata    (kop_rdata[64*s +: 64]),
      .fwd_valid    (fwd_valid[s+1]),
      .fwd_data     (fwd_data[s+1]),
      .sum_valid    (sum_valid[s]),
      .sum_tag      (sum_tag[s]),
      .acc_i        (slot_i[s]),
      .acc_q        (slot_q[s])
    );
  end

  // settings from the register block
  logic                mode;
  logic [BANDS*8-1:0]  weight;
  logic [BANDS*8-1:0]  gain;
  logic [BANDS*12-1:0] offset;

  // band sums, one band every other cycle
  logic                bs_valid;
  logic [1:0]          bs_band;
  logic [31:0]         bs_i;
  logic [31:0]         bs_q;
  logic [1:0]          held_tag;
  logic                held_mode;
  logic [BANDS*8-1:0]  held_weight;
  logic [BANDS*8-1:0]  held_gain;
  logic [BANDS*12-1:0] held_offset;

  sbd_band_sum #(
    .SLOTS (SLOTS)
  ) u_band_sum (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (sum_valid[0]),
    .in_tag      (sum_tag[0]),
    .slot_i      (slot_i),
    .slot_q      (slot_q),
    .mode        (mode),
    .weight      (weight),
    .gain        (gain),
    .offset      (offset),
    .out_valid   (bs_valid),
    .out_band    (bs_band),
    .sum_i       (bs_i),
    .sum_q       (bs_q),
    .held_tag    (held_tag),
    .held_mode   (held_mode),
    .held_weight (held_weight),
    .held_gain   (held_gain),
    .held_offset (held_offset)
  );

  // detection
  logic       detect_valid;
  logic [1:0] detect_band;
  logic [7:0] detect_d;

  sbd_envelope_log u_envelope (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (bs_valid),
    .in_band   (bs_band),
    .i         (bs_i),
    .q         (bs_q),
    .gain      (held_gain),
    .offset    (held_offset),
    .out_valid (detect_valid),
    .out_band  (detect_band),
    .d         (detect_d)
  );

  // compounding
  logic                    result_valid;
  logic [1:0]              result_tag;
  logic [RESULT_WIDTH-1:0] result_data;

  sbd_compound u_compound (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (detect_valid),
    .in_band   (detect_band),
    .d         (detect_d),
    .tag       (held_tag),
    .mode      (held_mode),
    .weight    (held_weight),
    .out_valid (result_valid),
    .out_tag   (result_tag),
    .result    (result_data)
  );

  // output stage
  logic output_empty;

  sbd_output_stage u_output (
    .clk           (clk),
    .hold          (hold),
    .reset         (reset),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_tag    (result_tag),
    .word_credit   (word_credit),
    .record_credit (record_credit),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_keep      (res_keep),
    .empty         (output_empty)
  );

  // register port
  logic        req_level;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] core_rdata;
  logic        core_error;

  sbd_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_error  (cfg_error),
    .req_level  (req_level),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .core_rdata (core_rdata),
    .core_error (core_error)
  );

  sbd_cfg_regs #(
    .SLOTS (SLOTS)
  ) u_cfg_regs (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .req_level         (req_level),
    .held_write        (held_write),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .ack_level         (ack_level),
    .core_rdata        (core_rdata),
    .core_error        (core_error),
    .input_empty       (input_empty),
    .output_empty      (output_empty),
    .line_open         (line_open),
    .mode              (mode),
    .weight            (weight),
    .gain              (gain),
    .offset            (offset),
    .kop_request       (kop_request),
    .kop_request_we    (kop_request_we),
    .kop_request_slot  (kop_request_slot),
    .kop_request_bank  (kop_request_bank),
    .kop_request_addr  (kop_request_addr),
    .kop_request_wdata (kop_request_wdata),
    .kop_grant         (kop_grant),
    .kop_rvalid        (kop_rvalid),
    .kop_rdata         (kop_rdata)
  );

  // scan
  assign scan_out = 8'd0;
