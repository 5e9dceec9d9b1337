// ---------------------------------------------------------------------------
// group_control.sv : domain status, horizon valid and time-clear
// ---------------------------------------------------------------------------
module group_control (
  input  logic smp_clk,
  input  logic smp_rst_n,
  output logic smp_ready,
  output logic core_up,
  output logic halt,
  output logic horizon_valid,

  input  logic core_clk,
  input  logic core_rst_n,
  input  logic group_enable,
  input  logic count_bit,
  input  logic tclr_halt,
  input  logic tclr_req,
  input  logic tclr_ack,
  input  logic fifo_empty,
  input  logic fit_idle,
  output logic smp_up,
  output logic smp_alive,
  output logic link_horizon_valid,
  output logic flush,
  output logic tclr_idle
);

  localparam logic [6:0] WATCHDOG_LIMIT = 7'd64;

  logic [2:0] warm_count;
  logic       core_seen;
  logic [1:0] core_history;
  logic [3:0] halt_history;

  logic       core_ready;
  logic       smp_seen;
  logic [1:0] smp_history;
  logic       halt_seen;
  logic [1:0] count_seen;
  logic       wc_loaded;
  logic       count_known;
  logic       count_bit_previous;
  logic [6:0] quiet_cycles;
  logic       running;
  logic       alive;
  logic       load_wait;
  logic [3:0] settle;
  logic       loaded;

  // ---------------------------------------------------------------------------
  // Sample domain
  // ---------------------------------------------------------------------------

  // The sample side reports ready eight cycles after its reset, once the
  // time-clear and settings toggles have been taken over without action.
  // smp_ready is a register because it feeds a synchronizer.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      warm_count <= '0;
      smp_ready  <= 1'b0;
    end else begin
      if (warm_count != 3'd7) begin
        warm_count <= warm_count + 3'd1;
      end
      smp_ready <= warm_count == 3'd7;
    end
  end

  sync_bit u_core_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (core_ready),
    .q     (core_seen)
  );

  // falls with the synchronizer, rises two cycles after it
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      core_history <= '0;
    end else begin
      core_history <= {core_history[0], core_seen};
    end
  end

  assign core_up = core_seen && core_history[0] && core_history[1];

  sync_bit u_halt_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (tclr_halt),
    .q     (halt)
  );

  // The halt is returned four cycles late, after any FIFO write decided
  // before it has reached the core side's pointer copy.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      halt_history <= '0;
    end else begin
      halt_history <= {halt_history[2:0], halt};
    end
  end

  sync_bit u_valid_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (link_horizon_valid),
    .q     (horizon_valid)
  );

  // ---------------------------------------------------------------------------
  // Core domain status
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  sync_bit u_smp_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (smp_ready),
    .q     (smp_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_history <= '0;
    end else begin
      smp_history <= {smp_history[0], smp_seen};
    end
  end

  assign smp_up = smp_seen && smp_history[0] && smp_history[1];

  sync_bit u_halt_done_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (halt_history[3]),
    .q     (halt_seen)
  );

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  // The count's low bit changes with every sample outside a time-clear hold.
  // After a core reset, wc holds 0 until the count's two synchronizer stages
  // have filled and no time-clear hold is pending. The first bit that wc
  // then takes from the count only becomes the previous bit, because a
  // stopped count would otherwise look like one change from the reset value.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_seen <= '0;
      wc_loaded  <= 1'b0;
    end else begin
      count_seen <= {count_seen[0], 1'b1};
      if (count_seen[1] && tclr_req == tclr_ack) begin
        wc_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_known        <= 1'b0;
      count_bit_previous <= 1'b0;
      quiet_cycles       <= WATCHDOG_LIMIT;
    end else begin
      count_known        <= wc_loaded;
      count_bit_previous <= count_bit;
      if (count_known && count_bit != count_bit_previous) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != WATCHDOG_LIMIT) begin
        quiet_cycles <= quiet_cycles + 7'd1;
      end
    end
  end

  assign running = quiet_cycles != WATCHDOG_LIMIT;
  assign alive   = smp_up && running;

  // ---------------------------------------------------------------------------
  // Time-clear load and horizon valid
  // ---------------------------------------------------------------------------

  // A load counts only if it was requested while the sample side was alive.
  // The horizon turns valid four cycles after the load is acknowledged, when
  // wc shows the loaded count. A stopped clock clears the load like a reset,
  // because the count no longer matches the other groups.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_wait <= 1'b0;
      settle    <= '0;
      loaded    <= 1'b0;
    end else if (!alive) begin
      load_wait <= 1'b0;
      settle    <= '0;
      loaded    <= 1'b0;
    end else begin
      load_wait <= tclr_req != tclr_ack;
      settle    <= {settle[2:0], load_wait && tclr_req == tclr_ack};
      if (settle[3]) begin
        loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_alive          <= 1'b0;
      link_horizon_valid <= 1'b0;
      tclr_idle          <= 1'b0;
    end else begin
      smp_alive          <= alive;
      link_horizon_valid <= group_enable && alive && loaded;
      tclr_idle          <= tclr_halt && halt_seen && fifo_empty && fit_idle;
    end
  end

  assign flush = !link_horizon_valid;

endmodule
