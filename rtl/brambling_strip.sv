// ---------------------------------------------------------------------------
// brambling_strip.sv : strip top with four groups and event merge
// ---------------------------------------------------------------------------
module brambling_strip (
  input  logic        smp_clk0,
  input  logic        smp_clk1,
  input  logic        smp_clk2,
  input  logic        smp_clk3,
  input  logic        smp_rst_n0,
  input  logic        smp_rst_n1,
  input  logic        smp_rst_n2,
  input  logic        smp_rst_n3,
  input  logic [47:0] smp_data0,
  input  logic [47:0] smp_data1,
  input  logic [47:0] smp_data2,
  input  logic [47:0] smp_data3,
  input  logic [3:0]  smp_ovr0,
  input  logic [3:0]  smp_ovr1,
  input  logic [3:0]  smp_ovr2,
  input  logic [3:0]  smp_ovr3,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rdo_clk,
  input  logic        rdo_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Residual window of the groups, which keep their default
  localparam int WINDOW = 48;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic              core_clock;
  logic              rdo_clock;
  logic              cfg_clock;
  logic              core_reset_n;
  logic              rdo_reset_n;
  logic              cfg_reset_n;
  logic              toggle_reset_n;

  // Group links
  logic [3:0][63:0]  link_data;
  logic [3:0][31:0]  link_trigger;
  logic [3:0]        link_last;
  logic [3:0]        link_valid;
  logic [3:0]        link_ready;
  logic [3:0][31:0]  link_horizon;
  logic [3:0]        link_horizon_valid;

  // Configuration bus and time-clear
  logic [3:0]        cbus_req;
  logic              cbus_write;
  logic [9:0]        cbus_addr;
  logic [31:0]       cbus_wdata;
  logic [3:0]        cbus_ack;
  logic [3:0][31:0]  cbus_rdata;
  logic              tclr_halt;
  logic [3:0]        tclr_req;
  logic [3:0]        tclr_ack;
  logic [3:0]        tclr_idle;
  logic [3:0]        smp_alive;

  // Group chains
  logic [7:0]        group_scan_in;
  logic [7:0]        group_scan_out;
  logic [7:0]        chain_scan_out;

  // Skid buffer heads
  logic [3:0]        head_valid;
  logic [3:0][63:0]  head_data;
  logic [3:0][31:0]  head_trigger;
  logic [3:0]        head_last;
  logic [3:0]        head_pop;
  logic [3:0][31:0]  horizon;
  logic [3:0]        horizon_valid;
  logic [3:0]        discard;
  logic [3:0]        drop;
  logic              any_valid;
  logic              receivers_empty;

  // Merged stream
  logic              merged_valid;
  logic              merged_ready;
  logic [63:0]       merged_data;
  logic [31:0]       merged_trigger;
  logic              merged_first;
  logic              merged_last;
  logic [31:0]       merged_time;
  logic              merger_idle;

  // Event buffer
  logic              rec_valid;
  logic              rec_ready;
  logic [63:0]       rec_data;
  logic              patch_valid;
  logic              patch_ready;
  logic [9:0]        patch_addr;
  logic              oldest_valid;
  logic [9:0]        oldest_start;
  logic [9:0]        write_pointer;
  logic              rebase;
  logic              record_written;
  logic [9:0]        fill;
  logic              stage_idle;
  logic              open_any;
  logic              read_block;
  logic              read_clear;
  logic [9:0]        commit_pointer;
  logic [9:0]        accepted_pointer;
  logic              rd_en;
  logic [8:0]        rd_addr;
  logic [63:0]       pin_data;

  // Register port
  logic              request_toggle;
  logic              request_write;
  logic [15:0]       request_addr;
  logic [31:0]       request_wdata;
  logic              answer_toggle;
  logic              core_running;
  logic [31:0]       answer_rdata;
  logic              top_write;
  logic [7:0]        top_addr;
  logic [31:0]       top_wdata;
  logic [31:0]       top_rdata;
  logic              start_write;
  logic [4:0]        coinc_window;
  logic [31:0]       start_value;

  // Time-clear
  logic              tclr_start;
  logic              tclr_done;
  logic              force_close;
  logic              time_load;
  logic [3:0]        alive;

  logic [1:0]        unused_scan_in;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_rdo_clock_mux (
    .clk_func  (rdo_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rdo_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_rdo_reset (
    .clk       (rdo_clock),
    .rst_n_in  (rdo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rdo_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  // The request toggle is cleared only while both register port resets are
  // asserted, which a one-sided reset never does.
  reset_sync u_toggle_reset (
    .clk       (cfg_clock),
    .rst_n_in  (core_rst_n | cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (toggle_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Groups
  // ---------------------------------------------------------------------------

  brambling_group u_group0 (
    .smp_clk            (smp_clk0),
    .smp_rst_n          (smp_rst_n0),
    .smp_data           (smp_data0),
    .smp_ovr            (smp_ovr0),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[1:0]),
    .scan_out           (group_scan_out[1:0]),
    .link_data          (link_data[0]),
    .link_trigger       (link_trigger[0]),
    .link_last          (link_last[0]),
    .link_valid         (link_valid[0]),
    .link_ready         (link_ready[0]),
    .link_horizon       (link_horizon[0]),
    .link_horizon_valid (link_horizon_valid[0]),
    .cbus_req           (cbus_req[0]),
    .cbus_write         (cbus_write),
    .cbus_addr          (cbus_addr),
    .cbus_wdata         (cbus_wdata),
    .cbus_ack           (cbus_ack[0]),
    .cbus_rdata         (cbus_rdata[0]),
    .tclr_halt          (tclr_halt),
    .tclr_req           (tclr_req[0]),
    .tclr_ack           (tclr_ack[0]),
    .tclr_idle          (tclr_idle[0]),
    .smp_alive          (smp_alive[0])
  );

  brambling_group u_group1 (
    .smp_clk            (smp_clk1),
    .smp_rst_n          (smp_rst_n1),
    .smp_data           (smp_data1),
    .smp_ovr            (smp_ovr1),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[3:2]),
    .scan_out           (group_scan_out[3:2]),
    .link_data          (link_data[1]),
    .link_trigger       (link_trigger[1]),
    .link_last          (link_last[1]),
    .link_valid         (link_valid[1]),
    .link_ready         (link_ready[1]),
    .link_horizon       (link_horizon[1]),
    .link_horizon_valid (link_horizon_valid[1]),
    .cbus_req           (cbus_req[1]),
    .cbus_write         (cbus_write),
    .cbus_addr          (cbus_addr),
    .cbus_wdata         (cbus_wdata),
    .cbus_ack           (cbus_ack[1]),
    .cbus_rdata         (cbus_rdata[1]),
    .tclr_halt          (tclr_halt),
    .tclr_req           (tclr_req[1]),
    .tclr_ack           (tclr_ack[1]),
    .tclr_idle          (tclr_idle[1]),
    .smp_alive          (smp_alive[1])
  );

  brambling_group u_group2 (
    .smp_clk            (smp_clk2),
    .smp_rst_n          (smp_rst_n2),
    .smp_data           (smp_data2),
    .smp_ovr            (smp_ovr2),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[5:4]),
    .scan_out           (group_scan_out[5:4]),
    .link_data          (link_data[2]),
    .link_trigger       (link_trigger[2]),
    .link_last          (link_last[2]),
    .link_valid         (link_valid[2]),
    .link_ready         (link_ready[2]),
    .link_horizon       (link_horizon[2]),
    .link_horizon_valid (link_horizon_valid[2]),
    .cbus_req           (cbus_req[2]),
    .cbus_write         (cbus_write),
    .cbus_addr          (cbus_addr),
    .cbus_wdata         (cbus_wdata),
    .cbus_ack           (cbus_ack[2]),
    .cbus_rdata         (cbus_rdata[2]),
    .tclr_halt          (tclr_halt),
    .tclr_req           (tclr_req[2]),
    .tclr_ack           (tclr_ack[2]),
    .tclr_idle          (tclr_idle[2]),
    .smp_alive          (smp_alive[2])
  );

  brambling_group u_group3 (
    .smp_clk            (smp_clk3),
    .smp_rst_n          (smp_rst_n3),
    .smp_data           (smp_data3),
    .smp_ovr            (smp_ovr3),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[7:6]),
    .scan_out           (group_scan_out[7:6]),
    .link_data          (link_data[3]),
    .link_trigger       (link_trigger[3]),
    .link_last          (link_last[3]),
    .link_valid         (link_valid[3]),
    .link_ready         (link_ready[3]),
    .link_horizon       (link_horizon[3]),
    .link_horizon_valid (link_horizon_valid[3]),
    .cbus_req           (cbus_req[3]),
    .cbus_write         (cbus_write),
    .cbus_addr          (cbus_addr),
    .cbus_wdata         (cbus_wdata),
    .cbus_ack           (cbus_ack[3]),
    .cbus_rdata         (cbus_rdata[3]),
    .tclr_halt          (tclr_halt),
    .tclr_req           (tclr_req[3]),
    .tclr_ack           (tclr_ack[3]),
    .tclr_idle          (tclr_idle[3]),
    .smp_alive          (smp_alive[3])
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chain n of the groups runs from scan_in[n] through a head register and
  // a lockup latch of the core tree into group n/2, and back to scan_out[n]
  // through a tail register of the same tree.
  scan_link u_scan_link0 (
    .clk            (core_clock),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .group_scan_in  (group_scan_in[0]),
    .group_scan_out (group_scan_out[0]),
    .scan_out       (chain_scan_out[0])
  );

  scan_link u_scan_link1 (
    .clk            (core_clock),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .group_scan_in  (group_scan_in[1]),
    .group_scan_out (group_scan_out[1]),
    .scan_out       (chain_scan_out[1])
  );

  scan_link u_scan_link2 (
    .clk            (core_clock),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .group_scan_in  (group_scan_in[2]),
    .group_scan_out (group_scan_out[2]),
    .scan_out       (chain_scan_out[2])
  );

  scan_link u_scan_link3 (
    .clk            (core_clock),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .group_scan_in  (group_scan_in[3]),
    .group_scan_out (group_scan_out[3]),
    .scan_out       (chain_scan_out[3])
  );

  scan_link u_scan_link4 (
    .clk            (core_clock),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .group_scan_in  (group_scan_in[4]),
    .group_scan_out (group_scan_out[4]),
    .scan_out       (chain_scan_out[4])
  );

  scan_link u_scan_link5 (
    .clk            (core_clock),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .group_scan_in  (group_scan_in[5]),
    .group_scan_out (group_scan_out[5]),
    .scan_out       (chain_scan_out[5])
  );

  scan_link u_scan_link6 (
    .clk            (core_clock),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .group_scan_in  (group_scan_in[6]),
    .group_scan_out (group_scan_out[6]),
    .scan_out       (chain_scan_out[6])
  );

  scan_link u_scan_link7 (
    .clk            (core_clock),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .group_scan_in  (group_scan_in[7]),
    .group_scan_out (group_scan_out[7]),
    .scan_out       (chain_scan_out[7])
  );

  // The top's own chains on scan_in[9:8] are stitched in the layout
  assign scan_out       = {2'b00, chain_scan_out};
  assign unused_scan_in = scan_in[9:8];

  // ---------------------------------------------------------------------------
  // Link receivers
  // ---------------------------------------------------------------------------

  link_receiver #(
    .GROUP (2'd0)
  ) u_link0 (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .link_data          (link_data[0]),
    .link_trigger       (link_trigger[0]),
    .link_last          (link_last[0]),
    .link_valid         (link_valid[0]),
    .link_ready         (link_ready[0]),
    .link_horizon       (link_horizon[0]),
    .link_horizon_valid (link_horizon_valid[0]),
    .head_valid         (head_valid[0]),
    .head_data          (head_data[0]),
    .head_trigger       (head_trigger[0]),
    .head_last          (head_last[0]),
    .head_pop           (head_pop[0]),
    .horizon            (horizon[0]),
    .horizon_valid      (horizon_valid[0]),
    .discard            (discard[0]),
    .drop               (drop[0])
  );

  link_receiver #(
    .GROUP (2'd1)
  ) u_link1 (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .link_data          (link_data[1]),
    .link_trigger       (link_trigger[1]),
    .link_last          (link_last[1]),
    .link_valid         (link_valid[1]),
    .link_ready         (link_ready[1]),
    .link_horizon       (link_horizon[1]),
    .link_horizon_valid (link_horizon_valid[1]),
    .head_valid         (head_valid[1]),
    .head_data          (head_data[1]),
    .head_trigger       (head_trigger[1]),
    .head_last          (head_last[1]),
    .head_pop           (head_pop[1]),
    .horizon            (horizon[1]),
    .horizon_valid      (horizon_valid[1]),
    .discard            (discard[1]),
    .drop               (drop[1])
  );

  link_receiver #(
    .GROUP (2'd2)
  ) u_link2 (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .link_data          (link_data[2]),
    .link_trigger       (link_trigger[2]),
    .link_last          (link_last[2]),
    .link_valid         (link_valid[2]),
    .link_ready         (link_ready[2]),
    .link_horizon       (link_horizon[2]),
    .link_horizon_valid (link_horizon_valid[2]),
    .head_valid         (head_valid[2]),
    .head_data          (head_data[2]),
    .head_trigger       (head_trigger[2]),
    .head_last          (head_last[2]),
    .head_pop           (head_pop[2]),
    .horizon            (horizon[2]),
    .horizon_valid      (horizon_valid[2]),
    .discard            (discard[2]),
    .drop               (drop[2])
  );

  link_receiver #(
    .GROUP (2'd3)
  ) u_link3 (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .link_data          (link_data[3]),
    .link_trigger       (link_trigger[3]),
    .link_last          (link_last[3]),
    .link_valid         (link_valid[3]),
    .link_ready         (link_ready[3]),
    .link_horizon       (link_horizon[3]),
    .link_horizon_valid (link_horizon_valid[3]),
    .head_valid         (head_valid[3]),
    .head_data          (head_data[3]),
    .head_trigger       (head_trigger[3]),
    .head_last          (head_last[3]),
    .head_pop           (head_pop[3]),
    .horizon            (horizon[3]),
    .horizon_valid      (horizon_valid[3]),
    .discard            (discard[3]),
    .drop               (drop[3])
  );

  assign any_valid       = |horizon_valid;
  assign receivers_empty = ~|head_valid;

  // ---------------------------------------------------------------------------
  // Merge, coincidence and event buffer
  // ---------------------------------------------------------------------------

  merger u_merger (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_trigger    (head_trigger),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .horizon         (horizon),
    .horizon_valid   (horizon_valid),
    .discard         (discard),
    .out_valid       (merged_valid),
    .out_ready       (merged_ready),
    .out_data        (merged_data),
    .out_trigger     (merged_trigger),
    .out_first       (merged_first),
    .out_last        (merged_last),
    .downstream_idle (stage_idle),
    .time_load       (time_load),
    .time_start      (start_value),
    .merged_time     (merged_time),
    .idle            (merger_idle)
  );

  coincidence u_coincidence (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .in_valid      (merged_valid),
    .in_ready      (merged_ready),
    .in_data       (merged_data),
    .in_trigger    (merged_trigger),
    .in_first      (merged_first),
    .in_last       (merged_last),
    .coinc_window  (coinc_window),
    .merged_time   (merged_time),
    .any_valid     (any_valid),
    .force_close   (force_close),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .write_pointer (write_pointer),
    .patch_valid   (patch_valid),
    .patch_ready   (patch_ready),
    .patch_addr    (patch_addr),
    .rebase        (rebase),
    .oldest_valid  (oldest_valid),
    .oldest_start  (oldest_start),
    .stage_idle    (stage_idle),
    .open_any      (open_any)
  );

  event_buffer u_event_buffer (
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .rdo_clk          (rdo_clock),
    .rdo_rst_n        (rdo_reset_n),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .patch_valid      (patch_valid),
    .patch_ready      (patch_ready),
    .patch_addr       (patch_addr),
    .oldest_valid     (oldest_valid),
    .oldest_start     (oldest_start),
    .write_pointer    (write_pointer),
    .rebase           (rebase),
    .record_written   (record_written),
    .fill             (fill),
    .read_block       (read_block),
    .read_clear       (read_clear),
    .commit_pointer   (commit_pointer),
    .accepted_pointer (accepted_pointer),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .pin_data         (pin_data)
  );

  readout u_readout (
    .clk              (rdo_clock),
    .rst_n            (rdo_reset_n),
    .scan_en          (scan_en),
    .block            (read_block),
    .clear            (read_clear),
    .commit_pointer   (commit_pointer),
    .accepted_pointer (accepted_pointer),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .pin_data         (pin_data),
    .evt_data         (evt_data),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  reg_frontend u_reg_frontend (
    .clk            (cfg_clock),
    .rst_n          (cfg_reset_n),
    .toggle_rst_n   (toggle_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer_toggle  (answer_toggle),
    .core_running   (core_running),
    .answer_rdata   (answer_rdata)
  );

  reg_bridge u_reg_bridge (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer_toggle  (answer_toggle),
    .core_running   (core_running),
    .answer_rdata   (answer_rdata),
    .top_write      (top_write),
    .top_addr       (top_addr),
    .top_wdata      (top_wdata),
    .top_rdata      (top_rdata),
    .start_write    (start_write),
    .tclr_start     (tclr_start),
    .tclr_done      (tclr_done),
    .cbus_req       (cbus_req),
    .cbus_write     (cbus_write),
    .cbus_addr      (cbus_addr),
    .cbus_wdata     (cbus_wdata),
    .cbus_ack       (cbus_ack),
    .cbus_rdata     (cbus_rdata)
  );

  top_regs #(
    .WINDOW (WINDOW)
  ) u_top_regs (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .write          (top_write),
    .addr           (top_addr),
    .wdata          (top_wdata),
    .rdata          (top_rdata),
    .start_write    (start_write),
    .record_written (record_written),
    .drop           (drop),
    .horizon_valid  (horizon_valid),
    .smp_alive      (alive),
    .fill           (fill),
    .coinc_window   (coinc_window),
    .start_value    (start_value)
  );

  tclr_sequencer u_tclr_sequencer (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .start           (tclr_start),
    .done            (tclr_done),
    .tclr_halt       (tclr_halt),
    .tclr_req        (tclr_req),
    .tclr_ack        (tclr_ack),
    .tclr_idle       (tclr_idle),
    .smp_alive       (smp_alive),
    .receivers_empty (receivers_empty),
    .merger_idle     (merger_idle),
    .stage_idle      (stage_idle),
    .open_any        (open_any),
    .fill            (fill),
    .force_close     (force_close),
    .time_load       (time_load),
    .alive           (alive)
  );

endmodule
