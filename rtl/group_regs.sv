// ---------------------------------------------------------------------------
// group_regs.sv : group register bank, counters and settings transfer
// ---------------------------------------------------------------------------
module group_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cbus_req,
  input  logic             cbus_write,
  input  logic [9:0]       cbus_addr,
  input  logic [31:0]      cbus_wdata,
  output logic             cbus_ack,
  output logic [31:0]      cbus_rdata,

  output logic             tacc_req,
  output logic             tacc_write,
  output logic [8:0]       tacc_addr,
  output logic [31:0]      tacc_wdata,
  input  logic             tacc_ack,
  input  logic [31:0]      tacc_rdata,

  input  logic             smp_up,
  input  logic             smp_alive,
  output logic             group_enable,
  output logic [15:0]      pileup_thresh,
  output logic [7:0]       time_offset,
  output logic [31:0]      start,
  output logic [127:0]     norm,

  input  logic [3:0]       lost_gray,
  input  logic             lost_pulse,
  input  logic [3:0]       queued,
  input  logic             pulse_sent,

  input  logic             smp_clk,
  input  logic             smp_rst_n,
  input  logic             horizon_valid,
  output logic [3:0]       channel_enable,
  output logic [3:0]       bl_shift,
  output logic [11:0]      bl_gate,
  output logic [3:0][11:0] cfd_threshold,
  output logic [3:0][3:0]  cfd_delay,
  output logic [3:0][3:0]  cfd_scale
);

  // ---------------------------------------------------------------------------
  // Addresses and reset values
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  ADDR_G_CTRL        = 10'h000;
  localparam logic [9:0]  ADDR_BASELINE      = 10'h001;
  localparam logic [9:0]  ADDR_PILEUP_THRESH = 10'h002;
  localparam logic [9:0]  ADDR_TIME_OFFSET   = 10'h003;
  localparam logic [9:0]  ADDR_START         = 10'h004;
  localparam logic [7:0]  PAGE_CFD           = 8'h02;
  localparam logic [6:0]  PAGE_NORM          = 7'h02;
  localparam logic [9:0]  ADDR_LOST          = 10'h020;
  localparam logic [9:0]  ADDR_TRIGGERS      = 10'h021;
  localparam logic [9:0]  ADDR_PULSES        = 10'h022;

  localparam logic [3:0]  RESET_BL_SHIFT     = 4'd6;
  localparam logic [15:0] RESET_PILEUP       = 16'h0100;
  localparam logic [19:0] RESET_CFD          = 20'hC_3064;

  function automatic logic [3:0] shift_field(input logic [3:0] value);
    if (value == 4'd0) begin
      shift_field = 4'd1;
    end else if (value > 4'd12) begin
      shift_field = 4'd12;
    end else begin
      shift_field = value;
    end
  endfunction

  function automatic logic [3:0] nonzero_field(input logic [3:0] value);
    nonzero_field = value == 4'd0 ? 4'd1 : value;
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    for (int i = 0; i < 4; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  logic             write;
  logic             hit_control;
  logic             hit_baseline;
  logic             hit_pileup;
  logic             hit_offset;
  logic             hit_start;
  logic             hit_cfd;
  logic             hit_norm;
  logic             hit_template;
  logic             settings_write;
  logic [31:0]      read_value;

  logic             bank_open;
  logic             control_clk;
  logic             baseline_clk;
  logic             pileup_clk;
  logic             offset_clk;
  logic             start_clk;

  logic [3:0]       control_enable;
  logic [3:0]       baseline_shift;
  logic [11:0]      baseline_gate;
  logic [3:0][19:0] cfd_word;
  logic [7:0][15:0] norm_word;

  logic             update_toggle;
  logic             update_returned;
  logic             settings_wait;
  logic             settings_done;

  logic [3:0]       lost_gray_seen;
  logic [3:0]       lost_gray_q;
  logic [3:0]       lost_seen;
  logic [3:0]       lost_taken;
  logic [3:0]       lost_new;
  logic [32:0]      lost_sum;
  logic [31:0]      lost;
  logic [31:0]      triggers;
  logic [31:0]      pulses;

  logic             update_seen;
  logic             update_taken;
  logic             capture;
  logic             capture_clk;

  // ---------------------------------------------------------------------------
  // Bus port registers
  // ---------------------------------------------------------------------------

  // The bus arrives from the strip's master late in the cycle, so every
  // access starts one cycle after its request.
  logic        bus_req;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= cbus_req;
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= cbus_write;
    bus_addr  <= cbus_addr;
    bus_wdata <= cbus_wdata;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign write          = bus_req && bus_write;
  assign hit_control    = bus_addr == ADDR_G_CTRL;
  assign hit_baseline   = bus_addr == ADDR_BASELINE;
  assign hit_pileup     = bus_addr == ADDR_PILEUP_THRESH;
  assign hit_offset     = bus_addr == ADDR_TIME_OFFSET;
  assign hit_start      = bus_addr == ADDR_START;
  assign hit_cfd        = bus_addr[9:2] == PAGE_CFD;
  assign hit_norm       = bus_addr[9:3] == PAGE_NORM;
  assign hit_template   = bus_addr[9];
  assign settings_write = write && (hit_control || hit_baseline || hit_cfd);

  // ---------------------------------------------------------------------------
  // Register bank
  // ---------------------------------------------------------------------------

  // Every word has its own clock gate, opened by a write to it, so the bank
  // needs no load multiplexers and is not clocked between writes. The gates
  // are also open during reset, so that the words load their reset values
  // even where the reset arrives without an edge (a simulator that starts
  // every register at zero).

  assign bank_open = !rst_n;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (bank_open || write && hit_control),
    .scan_en   (scan_en),
    .clk_gated (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= '0;
      group_enable   <= 1'b0;
    end else begin
      control_enable <= bus_wdata[3:0];
      group_enable   <= bus_wdata[31];
    end
  end

  clock_gate u_baseline_gate (
    .clk       (clk),
    .enable    (bank_open || write && hit_baseline),
    .scan_en   (scan_en),
    .clk_gated (baseline_clk)
  );

  always_ff @(posedge baseline_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_shift <= RESET_BL_SHIFT;
      baseline_gate  <= '0;
    end else begin
      baseline_shift <= shift_field(bus_wdata[3:0]);
      baseline_gate  <= bus_wdata[27:16];
    end
  end

  clock_gate u_pileup_gate (
    .clk       (clk),
    .enable    (bank_open || write && hit_pileup),
    .scan_en   (scan_en),
    .clk_gated (pileup_clk)
  );

  always_ff @(posedge pileup_clk or negedge rst_n) begin
    if (!rst_n) begin
      pileup_thresh <= RESET_PILEUP;
    end else begin
      pileup_thresh <= bus_wdata[15:0];
    end
  end

  clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (bank_open || write && hit_offset),
    .scan_en   (scan_en),
    .clk_gated (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_offset <= '0;
    end else begin
      time_offset <= bus_wdata[7:0];
    end
  end

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (bank_open || write && hit_start),
    .scan_en   (scan_en),
    .clk_gated (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= bus_wdata;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_cfd
    logic        word_clk;
    logic [19:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_open || write && hit_cfd && bus_addr[1:0] == 2'(c)),
      .scan_en   (scan_en),
      .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= RESET_CFD;
      end else begin
        word <= {nonzero_field(bus_wdata[19:16]), nonzero_field(bus_wdata[15:12]), bus_wdata[11:0]};
      end
    end

    assign cfd_word[c] = word;
  end

  for (genvar p = 0; p < 8; p++) begin : g_norm
    logic        word_clk;
    logic [15:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_open || write && hit_norm && bus_addr[2:0] == 3'(p)),
      .scan_en   (scan_en),
      .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= bus_wdata[15:0];
      end
    end

    assign norm_word[p] = word;
  end

  assign norm = norm_word;

  // ---------------------------------------------------------------------------
  // Access completion
  // ---------------------------------------------------------------------------

  // A write of a sample-domain setting completes when the sample side has
  // taken it, or at once while that side is not alive. The bus issues no
  // new request before the acknowledge, so the held value cannot change
  // while the sample side captures it.
  sync_bit u_update_return_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_taken),
    .q     (update_returned)
  );

  assign settings_done = settings_wait && (update_returned == update_toggle || !smp_alive);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_toggle <= 1'b0;
      settings_wait <= 1'b0;
    end else begin
      if (settings_write) begin
        update_toggle <= !update_toggle;
        settings_wait <= 1'b1;
      end else if (settings_done) begin
        settings_wait <= 1'b0;
      end
    end
  end

  // template words go to the fitter, which serves them between windows
  assign tacc_req   = bus_req && hit_template;
  assign tacc_write = bus_write;
  assign tacc_addr  = bus_addr[8:0];
  assign tacc_wdata = bus_wdata;

  always_comb begin
    read_value = '0;
    if (hit_control) begin
      read_value = {group_enable, 27'd0, control_enable};
    end
    if (hit_baseline) begin
      read_value = {4'd0, baseline_gate, 12'd0, baseline_shift};
    end
    if (hit_pileup) begin
      read_value = {16'd0, pileup_thresh};
    end
    if (hit_offset) begin
      read_value = {24'd0, time_offset};
    end
    if (hit_start) begin
      read_value = start;
    end
    if (hit_cfd) begin
      read_value = {12'd0, cfd_word[bus_addr[1:0]]};
    end
    if (hit_norm) begin
      read_value = {16'd0, norm_word[bus_addr[2:0]]};
    end
    if (bus_addr == ADDR_LOST) begin
      read_value = lost;
    end
    if (bus_addr == ADDR_TRIGGERS) begin
      read_value = triggers;
    end
    if (bus_addr == ADDR_PULSES) begin
      read_value = pulses;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cbus_ack   <= 1'b0;
      cbus_rdata <= '0;
    end else begin
      cbus_ack <= (bus_req && !hit_template && !settings_write) || settings_done || tacc_ack;
      if (bus_req && !bus_write && !hit_template) begin
        cbus_rdata <= read_value;
      end else if (tacc_ack) begin
        cbus_rdata <= tacc_rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  sync_bus #(
    .WIDTH (4)
  ) u_lost_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lost_gray),
    .q     (lost_gray_seen)
  );

  // The sample side's drop count is added while that side is up. Around its
  // reset the count jumps, and the jump arrives after smp_up has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_gray_q <= '0;
      lost_taken  <= '0;
    end else begin
      lost_gray_q <= lost_gray_seen;
      lost_taken  <= lost_seen;
    end
  end

  assign lost_seen = gray_to_binary(lost_gray_q);
  assign lost_new  = smp_up ? lost_seen - lost_taken : 4'd0;
  assign lost_sum  = {1'b0, lost} + {29'd0, lost_new} + {32'd0, lost_pulse};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost     <= '0;
      triggers <= '0;
      pulses   <= '0;
    end else begin
      lost     <= lost_sum[32] ? '1 : lost_sum[31:0];
      triggers <= triggers + {28'd0, queued};
      pulses   <= pulses + {31'd0, pulse_sent};
    end
  end

  // ---------------------------------------------------------------------------
  // Sample-domain copy
  // ---------------------------------------------------------------------------

  sync_bit u_update_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (update_toggle),
    .q     (update_seen)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      update_taken <= 1'b0;
    end else begin
      update_taken <= update_seen;
    end
  end

  // The copy is taken on each update toggle, and in every cycle while the
  // horizon is not valid (after either reset, a stopped sample clock or
  // before the first time-clear), since toggles can be missed then. A
  // capture that meets a write there is repeated by that write's toggle.
  assign capture = !horizon_valid || update_seen != update_taken;

  clock_gate u_capture_gate (
    .clk       (smp_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .clk_gated (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      channel_enable <= '0;
      bl_shift       <= RESET_BL_SHIFT;
      bl_gate        <= '0;
      for (int c = 0; c < 4; c++) begin
        cfd_threshold[c] <= RESET_CFD[11:0];
        cfd_delay[c]     <= RESET_CFD[15:12];
        cfd_scale[c]     <= RESET_CFD[19:16];
      end
    end else begin
      channel_enable <= control_enable;
      bl_shift       <= baseline_shift;
      bl_gate        <= baseline_gate;
      for (int c = 0; c < 4; c++) begin
        cfd_threshold[c] <= cfd_word[c][11:0];
        cfd_delay[c]     <= cfd_word[c][15:12];
        cfd_scale[c]     <= cfd_word[c][19:16];
      end
    end
  end

endmodule
