// ---------------------------------------------------------------------------
// brambling_group.sv : four-channel group partition
// ---------------------------------------------------------------------------
module brambling_group #(
  parameter int WINDOW = 48
) (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [47:0] smp_data,
  input  logic [3:0]  smp_ovr,

  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  output logic [63:0] link_data,
  output logic [31:0] link_trigger,
  output logic        link_last,
  output logic        link_valid,
  input  logic        link_ready,
  output logic [31:0] link_horizon,
  output logic        link_horizon_valid,

  input  logic        cbus_req,
  input  logic        cbus_write,
  input  logic [9:0]  cbus_addr,
  input  logic [31:0] cbus_wdata,
  output logic        cbus_ack,
  output logic [31:0] cbus_rdata,

  input  logic        tclr_halt,
  input  logic        tclr_req,
  output logic        tclr_ack,
  output logic        tclr_idle,
  output logic        smp_alive
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam int RECORD_WIDTH = 67;

  logic                    smp_clk_muxed;
  logic                    core_clk_muxed;
  logic                    smp_rst_sync_n;
  logic                    core_rst_sync_n;

  logic                    smp_ready;
  logic                    core_up;
  logic                    smp_halt;
  logic                    smp_horizon_valid;
  logic                    smp_up;
  logic                    flush;

  logic [3:0]              channel_enable;
  logic [3:0]              bl_shift;
  logic [11:0]             bl_gate;
  logic [3:0][11:0]        cfd_threshold;
  logic [3:0][3:0]         cfd_delay;
  logic [3:0][3:0]         cfd_scale;
  logic                    group_enable;
  logic [15:0]             pileup_thresh;
  logic [7:0]              time_offset;
  logic [31:0]             start;
  logic [127:0]            norm;

  logic [3:0][12:0]        restored;
  logic [3:0][12:0]        restored_next;
  logic [3:0]              restored_overrange;
  logic [3:0]              channel_active;
  logic [3:0]              cfd_idle;
  logic [31:0]             count;
  logic                    count_load;
  logic [5:0]              load_start;
  logic                    near_start;
  logic [31:0]             wc;

  logic [3:0]              divide_request;
  logic [3:0][17:0]        dividend;
  logic [3:0][18:0]        divisor;
  logic [3:0]              divide_done;
  logic [7:0]              quotient;

  logic [3:0]              record_valid;
  logic [3:0][31:0]        record_trigger;
  logic [3:0][7:0]         record_fraction;
  logic [3:0][12:0]        record_amplitude;
  logic [3:0][3:0]         record_peak;
  logic [3:0]              record_overrange;

  logic                    queue_full;
  logic                    queue_write;
  logic [RECORD_WIDTH-1:0] queue_record;
  logic [3:0]              lost_gray;

  logic                    trg_valid;
  logic [RECORD_WIDTH-1:0] trg_record;
  logic                    trg_pop;
  logic                    fifo_empty;
  logic [3:0]              queued;

  logic                    ring_write;
  logic [8:0]              ring_write_address;
  logic [31:0]             ring0_write_data;
  logic [31:0]             ring1_write_data;
  logic                    ring_rd_en;
  logic [8:0]              ring_rd_addr;
  logic [31:0]             ring0_rd_data;
  logic [31:0]             ring1_rd_data;

  logic                    tmpl_en;
  logic                    tmpl_write;
  logic [8:0]              tmpl_addr;
  logic [31:0]             tmpl_wdata;
  logic [31:0]             tmpl_rdata;

  logic                    tacc_req;
  logic                    tacc_write;
  logic [8:0]              tacc_addr;
  logic [31:0]             tacc_wdata;
  logic                    tacc_ack;
  logic [31:0]             tacc_rdata;

  logic                    fit_idle;
  logic                    lost_pulse;
  logic                    pulse_sent;

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  clock_mux u_smp_clk_mux (
    .clk_func  (smp_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clk_muxed)
  );

  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_muxed)
  );

  reset_sync u_smp_reset (
    .clk       (smp_clk_muxed),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_sync_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk_muxed),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Registers and control
  // ---------------------------------------------------------------------------

  group_regs u_regs (
    .clk             (core_clk_muxed),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cbus_req        (cbus_req),
    .cbus_write      (cbus_write),
    .cbus_addr       (cbus_addr),
    .cbus_wdata      (cbus_wdata),
    .cbus_ack        (cbus_ack),
    .cbus_rdata      (cbus_rdata),
    .tacc_req        (tacc_req),
    .tacc_write      (tacc_write),
    .tacc_addr       (tacc_addr),
    .tacc_wdata      (tacc_wdata),
    .tacc_ack        (tacc_ack),
    .tacc_rdata      (tacc_rdata),
    .smp_up          (smp_up),
    .smp_alive       (smp_alive),
    .group_enable    (group_enable),
    .pileup_thresh   (pileup_thresh),
    .time_offset     (time_offset),
    .start           (start),
    .norm            (norm),
    .lost_gray       (lost_gray),
    .lost_pulse      (lost_pulse),
    .queued          (queued),
    .pulse_sent      (pulse_sent),
    .smp_clk         (smp_clk_muxed),
    .smp_rst_n       (smp_rst_sync_n),
    .horizon_valid   (smp_horizon_valid),
    .channel_enable  (channel_enable),
    .bl_shift        (bl_shift),
    .bl_gate         (bl_gate),
    .cfd_threshold   (cfd_threshold),
    .cfd_delay       (cfd_delay),
    .cfd_scale       (cfd_scale)
  );

  group_control u_control (
    .smp_clk            (smp_clk_muxed),
    .smp_rst_n          (smp_rst_sync_n),
    .smp_ready          (smp_ready),
    .core_up            (core_up),
    .halt               (smp_halt),
    .horizon_valid      (smp_horizon_valid),
    .core_clk           (core_clk_muxed),
    .core_rst_n         (core_rst_sync_n),
    .group_enable       (group_enable),
    .count_bit          (wc[0]),
    .tclr_halt          (tclr_halt),
    .tclr_req           (tclr_req),
    .tclr_ack           (tclr_ack),
    .fifo_empty         (fifo_empty),
    .fit_idle           (fit_idle),
    .smp_up             (smp_up),
    .smp_alive          (smp_alive),
    .link_horizon_valid (link_horizon_valid),
    .flush              (flush),
    .tclr_idle          (tclr_idle)
  );

  // ---------------------------------------------------------------------------
  // Sample domain
  // ---------------------------------------------------------------------------

  capture_baseline u_capture (
    .clk            (smp_clk_muxed),
    .rst_n          (smp_rst_sync_n),
    .smp_data       (smp_data),
    .smp_ovr        (smp_ovr),
    .channel_enable (channel_enable),
    .bl_shift       (bl_shift),
    .bl_gate        (bl_gate),
    .cfd_idle       (cfd_idle),
    .restored       (restored),
    .restored_next  (restored_next),
    .overrange      (restored_overrange),
    .active         (channel_active)
  );

  for (genvar c = 0; c < 4; c++) begin : g_cfd
    cfd_channel u_channel (
      .clk              (smp_clk_muxed),
      .rst_n            (smp_rst_sync_n),
      .active           (channel_active[c]),
      .threshold        (cfd_threshold[c]),
      .delay            (cfd_delay[c]),
      .scale            (cfd_scale[c]),
      .restored         (restored[c]),
      .restored_next    (restored_next[c]),
      .overrange        (restored_overrange[c]),
      .count            (count),
      .idle_next        (cfd_idle[c]),
      .divide_request   (divide_request[c]),
      .dividend         (dividend[c]),
      .divisor          (divisor[c]),
      .divide_done      (divide_done[c]),
      .quotient         (quotient),
      .record_valid     (record_valid[c]),
      .record_trigger   (record_trigger[c]),
      .record_fraction  (record_fraction[c]),
      .record_amplitude (record_amplitude[c]),
      .record_peak      (record_peak[c]),
      .record_overrange (record_overrange[c])
    );
  end

  cfd_divider u_divider (
    .clk      (smp_clk_muxed),
    .rst_n    (smp_rst_sync_n),
    .request  (divide_request),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

  sample_counter u_counter (
    .smp_clk    (smp_clk_muxed),
    .smp_rst_n  (smp_rst_sync_n),
    .smp_ready  (smp_ready),
    .tclr_req   (tclr_req),
    .start      (start),
    .count      (count),
    .count_load (count_load),
    .load_start (load_start),
    .near_start (near_start),
    .core_clk   (core_clk_muxed),
    .core_rst_n (core_rst_sync_n),
    .tclr_ack   (tclr_ack),
    .wc         (wc)
  );

  ring_writer u_ring_writer (
    .clk          (smp_clk_muxed),
    .rst_n        (smp_rst_sync_n),
    .restored     (restored),
    .address      (count[8:0]),
    .ring_write   (ring_write),
    .ring_address (ring_write_address),
    .ring0_data   (ring0_write_data),
    .ring1_data   (ring1_write_data)
  );

  trigger_arbiter #(
    .WINDOW (WINDOW)
  ) u_arbiter (
    .clk              (smp_clk_muxed),
    .rst_n            (smp_rst_sync_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_trigger   (record_trigger),
    .record_fraction  (record_fraction),
    .record_amplitude (record_amplitude),
    .record_peak      (record_peak),
    .record_overrange (record_overrange),
    .halt             (smp_halt),
    .horizon_valid    (smp_horizon_valid),
    .count_load       (count_load),
    .load_start       (load_start),
    .near_start       (near_start),
    .queue_full       (queue_full),
    .queue_write      (queue_write),
    .queue_record     (queue_record),
    .lost_gray        (lost_gray)
  );

  // ---------------------------------------------------------------------------
  // Crossing to the core domain
  // ---------------------------------------------------------------------------

  trigger_fifo #(
    .WIDTH (RECORD_WIDTH)
  ) u_fifo (
    .wr_clk      (smp_clk_muxed),
    .wr_rst_n    (smp_rst_sync_n),
    .scan_en     (scan_en),
    .reader_down (!core_up),
    .write       (queue_write),
    .write_data  (queue_record),
    .full        (queue_full),
    .rd_clk      (core_clk_muxed),
    .rd_rst_n    (core_rst_sync_n),
    .writer_down (!smp_up),
    .flush       (flush),
    .pop         (trg_pop),
    .valid       (trg_valid),
    .read_data   (trg_record),
    .empty       (fifo_empty),
    .written     (queued)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  sram_2p_512x32 u_ring0 (
    .wr_clk  (smp_clk_muxed),
    .wr_en   (ring_write),
    .wr_addr (ring_write_address),
    .wr_data (ring0_write_data),
    .wr_mask (32'hFFFF_FFFF),
    .rd_clk  (core_clk_muxed),
    .rd_en   (ring_rd_en),
    .rd_addr (ring_rd_addr),
    .rd_data (ring0_rd_data)
  );

  sram_2p_512x32 u_ring1 (
    .wr_clk  (smp_clk_muxed),
    .wr_en   (ring_write),
    .wr_addr (ring_write_address),
    .wr_data (ring1_write_data),
    .wr_mask (32'hFFFF_FFFF),
    .rd_clk  (core_clk_muxed),
    .rd_en   (ring_rd_en),
    .rd_addr (ring_rd_addr),
    .rd_data (ring1_rd_data)
  );

  sram_1p_512x32 u_templates (
    .clk   (core_clk_muxed),
    .en    (tmpl_en),
    .write (tmpl_write),
    .addr  (tmpl_addr),
    .wdata (tmpl_wdata),
    .rdata (tmpl_rdata)
  );

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  fit_engine #(
    .WINDOW (WINDOW)
  ) u_fit (
    .clk           (core_clk_muxed),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .trg_valid     (trg_valid),
    .trg_channel   (trg_record[66:65]),
    .trg_trigger   (trg_record[64:33]),
    .trg_fraction  (trg_record[32:25]),
    .trg_amplitude (trg_record[24:12]),
    .trg_peak      (trg_record[11:8]),
    .trg_overrange (trg_record[7]),
    .trg_no_report (trg_record[6:0]),
    .trg_pop       (trg_pop),
    .wc            (wc),
    .ring_rd_en    (ring_rd_en),
    .ring_rd_addr  (ring_rd_addr),
    .ring0_rd_data (ring0_rd_data),
    .ring1_rd_data (ring1_rd_data),
    .tmpl_en       (tmpl_en),
    .tmpl_write    (tmpl_write),
    .tmpl_addr     (tmpl_addr),
    .tmpl_wdata    (tmpl_wdata),
    .tmpl_rdata    (tmpl_rdata),
    .tacc_req      (tacc_req),
    .tacc_write    (tacc_write),
    .tacc_addr     (tacc_addr),
    .tacc_wdata    (tacc_wdata),
    .tacc_ack      (tacc_ack),
    .tacc_rdata    (tacc_rdata),
    .pileup_thresh (pileup_thresh),
    .time_offset   (time_offset),
    .norm          (norm),
    .flush         (flush),
    .link_data     (link_data),
    .link_trigger  (link_trigger),
    .link_last     (link_last),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .link_horizon  (link_horizon),
    .idle          (fit_idle),
    .lost_pulse    (lost_pulse),
    .pulse_sent    (pulse_sent)
  );

endmodule
