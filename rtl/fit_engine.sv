// ---------------------------------------------------------------------------
// fit_engine.sv : core-domain window fitting and event link
// ---------------------------------------------------------------------------
module fit_engine #(
  parameter int WINDOW = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // trigger FIFO read side
  input  logic         trg_valid,
  input  logic [1:0]   trg_channel,
  input  logic [31:0]  trg_trigger,
  // Only the top three fraction bits, the template phase, enter the fit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   trg_fraction,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]  trg_amplitude,
  input  logic [3:0]   trg_peak,
  input  logic         trg_overrange,
  input  logic [6:0]   trg_no_report,
  output logic         trg_pop,
  input  logic [31:0]  wc,

  // sample ring read ports
  output logic         ring_rd_en,
  output logic [8:0]   ring_rd_addr,
  input  logic [31:0]  ring0_rd_data,
  input  logic [31:0]  ring1_rd_data,

  // template SRAM
  output logic         tmpl_en,
  output logic         tmpl_write,
  output logic [8:0]   tmpl_addr,
  output logic [31:0]  tmpl_wdata,
  input  logic [31:0]  tmpl_rdata,

  // template register access
  input  logic         tacc_req,
  input  logic         tacc_write,
  input  logic [8:0]   tacc_addr,
  input  logic [31:0]  tacc_wdata,
  output logic         tacc_ack,
  output logic [31:0]  tacc_rdata,

  // settings
  input  logic [15:0]  pileup_thresh,
  input  logic [7:0]   time_offset,
  input  logic [127:0] norm,
  input  logic         flush,

  // event link
  output logic [63:0]  link_data,
  output logic [31:0]  link_trigger,
  output logic         link_last,
  output logic         link_valid,
  input  logic         link_ready,
  output logic [31:0]  link_horizon,

  // status
  output logic         idle,
  output logic         lost_pulse,
  output logic         pulse_sent
);

  logic        record_ready;
  logic        window_start;
  logic [15:0] ring_sample;
  logic        bank_free;
  logic        window_bank;

  logic        result_valid;
  logic        result_bank;
  logic        result_report;
  logic        result_last;
  logic [15:0] result_time;
  logic [15:0] result_amplitude;

  ring_reader #(
    .WINDOW (WINDOW)
  ) u_ring_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .trg_valid     (trg_valid),
    .trg_channel   (trg_channel),
    .trg_trigger   (trg_trigger),
    .trg_pop       (trg_pop),
    .wc            (wc),
    .record_ready  (record_ready),
    .window_start  (window_start),
    .ring_sample   (ring_sample),
    .ring_rd_en    (ring_rd_en),
    .ring_rd_addr  (ring_rd_addr),
    .ring0_rd_data (ring0_rd_data),
    .ring1_rd_data (ring1_rd_data),
    .lost_pulse    (lost_pulse)
  );

  fitter #(
    .WINDOW (WINDOW)
  ) u_fitter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .record_ready     (record_ready),
    .window_start     (window_start),
    .trg_phase        (trg_fraction[7:5]),
    .trg_amplitude    (trg_amplitude),
    .trg_peak         (trg_peak),
    .trg_no_report    (trg_no_report),
    .ring_sample      (ring_sample),
    .bank_free        (bank_free),
    .window_bank      (window_bank),
    .tmpl_en          (tmpl_en),
    .tmpl_write       (tmpl_write),
    .tmpl_addr        (tmpl_addr),
    .tmpl_wdata       (tmpl_wdata),
    .tmpl_rdata       (tmpl_rdata),
    .tacc_req         (tacc_req),
    .tacc_write       (tacc_write),
    .tacc_addr        (tacc_addr),
    .tacc_wdata       (tacc_wdata),
    .tacc_ack         (tacc_ack),
    .tacc_rdata       (tacc_rdata),
    .pileup_thresh    (pileup_thresh),
    .norm             (norm),
    .result_valid     (result_valid),
    .result_bank      (result_bank),
    .result_report    (result_report),
    .result_last      (result_last),
    .result_time      (result_time),
    .result_amplitude (result_amplitude)
  );

  result_order u_result_order (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .window_start     (window_start),
    .trg_valid        (trg_valid),
    .trg_pop          (trg_pop),
    .trg_channel      (trg_channel),
    .trg_trigger      (trg_trigger),
    .trg_overrange    (trg_overrange),
    .time_offset      (time_offset),
    .wc               (wc),
    .bank_free        (bank_free),
    .window_bank      (window_bank),
    .result_valid     (result_valid),
    .result_bank      (result_bank),
    .result_report    (result_report),
    .result_last      (result_last),
    .result_time      (result_time),
    .result_amplitude (result_amplitude),
    .link_data        (link_data),
    .link_trigger     (link_trigger),
    .link_last        (link_last),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_horizon     (link_horizon),
    .idle             (idle),
    .pulse_sent       (pulse_sent)
  );

endmodule
