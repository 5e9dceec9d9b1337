// ---------------------------------------------------------------------------
// coincidence.sv : open window table, coincidence tags and patches
// ---------------------------------------------------------------------------
module coincidence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [31:0] in_trigger,
  input  logic        in_first,
  input  logic        in_last,

  input  logic [4:0]  coinc_window,
  input  logic [31:0] merged_time,
  input  logic        any_valid,
  input  logic        force_close,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  input  logic [9:0]  write_pointer,
  output logic        patch_valid,
  input  logic        patch_ready,
  output logic [9:0]  patch_addr,
  input  logic        rebase,

  output logic        oldest_valid,
  output logic [9:0]  oldest_start,
  output logic        stage_idle,
  output logic        open_any
);

  localparam int ENTRIES = 16;
  localparam int LANES   = 4;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // One entry per global channel
  logic [ENTRIES-1:0]   is_open;
  logic [ENTRIES-1:0]   held;
  logic [ENTRIES-1:0]   flagged;
  logic [ENTRIES-1:0]   pending;
  logic [ENTRIES-1:0]   expired;
  logic [31:0]          trigger [ENTRIES];
  logic [9:0]           start [ENTRIES];
  logic [2:0]           count [ENTRIES];

  // older[i][j]: entry j was allocated before entry i
  logic [ENTRIES-1:0]   older [ENTRIES];

  // Write stage
  logic                 stage_valid;
  logic [63:0]          stage_data;
  logic [31:0]          stage_trigger;
  logic                 stage_first;
  logic                 stage_last;
  logic [ENTRIES-1:0]   stage_hits;
  logic [3:0]           stage_channel;

  // Window being written
  logic [3:0]           current;
  logic                 current_flag;
  logic                 in_window;

  // Table scan and check
  logic [1:0]           scan_step;
  logic [31:0]          check_trigger;
  logic [3:0]           check_channel;
  logic [2:0]           check_count;
  logic                 check_scan;
  logic [ENTRIES-1:0]   hit_sum;
  logic                 checking;
  logic                 check_done;

  // Patch engine
  logic                 patch_busy;
  logic [3:0]           patch_entry;
  logic [2:0]           patch_left;

  logic [26:0]          block_new;
  logic [26:0]          block_below;
  logic [26:0]          block_above;
  logic [5:0]           low_new;
  logic [5:0]           low_reach;
  logic [31:0]          close_time;
  logic [LANES-1:0]     lane_near;
  logic [LANES-1:0]     lane_late;
  logic [ENTRIES-1:0]   scanned_now;
  logic [ENTRIES-1:0]   hit;
  logic [ENTRIES-1:0]   late;
  logic [ENTRIES-1:0]   alloc;
  logic [ENTRIES-1:0]   increment;
  logic [ENTRIES-1:0]   mark;
  logic [ENTRIES-1:0]   close;
  logic [ENTRIES-1:0]   patch_on;
  logic [ENTRIES-1:0]   live;
  logic [ENTRIES-1:0]   oldest;
  logic                 rec_fire;
  logic                 stage_load;
  logic                 stage_clock;
  logic                 patch_fire;
  logic                 stage_flag;
  logic                 unused_link_flag;
  logic                 freeze;
  logic                 patch_pick;
  logic [3:0]           pick;

  // ---------------------------------------------------------------------------
  // Table scan
  // ---------------------------------------------------------------------------

  // Four lanes look at four entries a cycle, so the whole table is seen in
  // four cycles. A new window's first record waits that long, and one cycle
  // more for its trigger copy, before it is written. A window closes at most
  // four cycles after it may.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_step <= 2'd0;
    end else begin
      scan_step <= scan_step + 2'd1;
    end
  end

  // M - T > CW is tested as M - CW - 1 - T >= 0 on the signed difference
  always_ff @(posedge clk) begin
    close_time <= merged_time - {27'd0, coinc_window} - 32'd1;
  end

  // The merger's output stands on the far side of the event buffer SRAMs,
  // so the check compares the table with a local copy of the new window's
  // trigger and channel. The copy is taken every cycle and is current from
  // the second cycle that a first record waits at the input.
  always_ff @(posedge clk) begin
    check_trigger <= in_trigger;
    check_channel <= in_data[63:60];
  end

  // Two triggers lie within 31 samples only when their bits [31:5] are equal
  // or differ by one. Each lane then needs three equality tests against the
  // new trigger's blocks and a 5-bit comparison.
  assign block_new   = check_trigger[31:5];
  assign block_below = block_new - 27'd1;
  assign block_above = block_new + 27'd1;
  assign low_new     = {1'b0, check_trigger[4:0]};
  assign low_reach   = low_new + {1'b0, coinc_window};

  always_comb begin
    logic [31:0] scanned;
    logic [5:0]  low_entry;
    logic        same;
    logic        earlier;
    logic        later;
    for (int lane = 0; lane < LANES; lane++) begin
      scanned         = trigger[{scan_step, 2'(lane)}];
      low_entry       = {1'b0, scanned[4:0]};
      same            = scanned[31:5] == block_new;
      earlier         = scanned[31:5] == block_below;
      later           = scanned[31:5] == block_above;
      lane_near[lane] = (same && low_entry <= low_reach && low_new <= low_entry + {1'b0, coinc_window})
                     || (earlier && low_new + (6'd32 - low_entry) <= {1'b0, coinc_window})
                     || (later && low_entry + (6'd32 - low_new) <= {1'b0, coinc_window});
      lane_late[lane] = signed'(close_time - scanned) >= 32'sd0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      scanned_now[i] = (i / LANES) == int'(scan_step);
      hit[i]         = scanned_now[i] && lane_near[i % LANES] && is_open[i] && (check_channel != 4'(i));
      late[i]        = lane_late[i % LANES];
    end
  end

  // ---------------------------------------------------------------------------
  // Coincidence check
  // ---------------------------------------------------------------------------

  // The table is still during the check: the merger starts a window only
  // with the write stage empty, and closing is frozen meanwhile. The first
  // cycle loads the trigger copy, and the four after it scan the table.
  assign checking   = in_valid & in_first;
  assign check_scan = check_count != 3'd0;
  assign check_done = checking & (check_count == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_count <= 3'd0;
      hit_sum     <= '0;
    end else if (!checking || stage_load) begin
      check_count <= 3'd0;
      hit_sum     <= '0;
    end else begin
      if (check_count != 3'd4) begin
        check_count <= check_count + 3'd1;
      end
      if (check_scan) begin
        hit_sum <= hit_sum | hit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  assign stage_channel = stage_data[63:60];
  assign stage_flag    = stage_first ? |stage_hits : current_flag;

  // A new window waits while its channel's previous window is still being
  // patched, which only a coincidence window above its limit allows.
  assign rec_valid        = stage_valid & ~(stage_first & patch_on[stage_channel]);
  assign rec_fire         = rec_valid & rec_ready;
  assign rec_data         = {stage_data[63:58], stage_flag, stage_data[56:0]};
  assign unused_link_flag = stage_data[57];
  assign in_ready         = (~stage_valid | rec_fire) & (~in_first | check_done);
  assign stage_load       = in_ready & in_valid;
  assign stage_idle       = ~stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_hits  <= '0;
    end else begin
      stage_valid <= stage_load | (stage_valid & ~rec_fire);
      if (stage_load) begin
        stage_hits <= in_first ? hit_sum | hit : '0;
      end
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .clk_gated (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data    <= in_data;
    stage_trigger <= in_trigger;
    stage_first   <= in_first;
    stage_last    <= in_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current      <= 4'd0;
      current_flag <= 1'b0;
      in_window    <= 1'b0;
    end else if (rec_fire) begin
      in_window <= ~stage_last;
      if (stage_first) begin
        current      <= stage_channel;
        current_flag <= |stage_hits;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry control
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alloc[i]     = rec_fire && stage_first && (stage_channel == 4'(i));
      increment[i] = rec_fire && !stage_first && (current == 4'(i));
      mark[i]      = rec_fire && stage_first && stage_hits[i] && is_open[i] && !flagged[i];
      patch_on[i]  = pending[i] || (patch_busy && (patch_entry == 4'(i)));
    end
  end

  // Closing is held off while a new window's check is in flight, so that a
  // window found coincident is still open when it is flagged.
  assign freeze = (in_valid & in_first) | (stage_valid & stage_first);
  assign close  = is_open & ~patch_on & ~{ENTRIES{freeze}} & (expired | {ENTRIES{~any_valid | force_close}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_open <= '0;
      held    <= '0;
      flagged <= '0;
      pending <= '0;
      expired <= '0;
    end else begin
      expired <= (expired & ~scanned_now | late & scanned_now) & ~alloc;
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc[i]) begin
          is_open[i] <= 1'b1;
          held[i]    <= 1'b1;
          flagged[i] <= |stage_hits;
          pending[i] <= 1'b0;
        end else begin
          if (close[i]) begin
            is_open[i] <= 1'b0;
          end
          if (mark[i]) begin
            flagged[i] <= 1'b1;
            pending[i] <= held[i] && (count[i] != 3'd0);
          end
          if (rebase) begin
            held[i]    <= in_window && (current == 4'(i));
            pending[i] <= 1'b0;
          end
          if (patch_pick && (pick == 4'(i))) begin
            pending[i] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry fields
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    window_entry u_entry (
      .clk           (clk),
      .scan_en       (scan_en),
      .alloc         (alloc[i]),
      .increment     (increment[i]),
      .rebase        (rebase),
      .alloc_trigger (stage_trigger),
      .alloc_start   (write_pointer),
      .trigger       (trigger[i]),
      .start         (start[i]),
      .count         (count[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Age order and commit point
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (alloc[i] && i != j) begin
            older[i][j] <= 1'b1;
          end else if (alloc[j]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  assign live = is_open & held;

  always_comb begin
    oldest_start = 10'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = live[i] && !(|(older[i] & live));
      if (oldest[i]) begin
        oldest_start = oldest_start | start[i];
      end
    end
  end

  assign oldest_valid = |live;
  assign open_any     = |is_open;

  // ---------------------------------------------------------------------------
  // Patch engine
  // ---------------------------------------------------------------------------

  // Each record of a window flagged after it was written gets bit 57 set by
  // a masked write of the upper half.
  always_comb begin
    pick = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (pending[i]) begin
        pick = 4'(i);
      end
    end
  end

  assign patch_pick  = ~patch_busy & (|pending);
  assign patch_valid = patch_busy;
  assign patch_fire  = patch_busy & patch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_busy  <= 1'b0;
      patch_entry <= 4'd0;
      patch_addr  <= 10'd0;
      patch_left  <= 3'd0;
    end else if (rebase) begin
      patch_busy <= 1'b0;
    end else if (patch_pick) begin
      patch_busy  <= 1'b1;
      patch_entry <= pick;
      patch_addr  <= start[pick];
      patch_left  <= count[pick];
    end else if (patch_fire) begin
      patch_addr <= patch_addr + 10'd1;
      patch_left <= patch_left - 3'd1;
      if (patch_left == 3'd1) begin
        patch_busy <= 1'b0;
      end
    end
  end

endmodule
