// ---------------------------------------------------------------------------
// merger.sv : trigger-ordered merge of the four group links
// ---------------------------------------------------------------------------
module merger (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]        head_valid,
  input  logic [3:0][63:0]  head_data,
  input  logic [3:0][31:0]  head_trigger,
  input  logic [3:0]        head_last,
  output logic [3:0]        head_pop,
  input  logic [3:0][31:0]  horizon,
  input  logic [3:0]        horizon_valid,
  output logic [3:0]        discard,

  output logic            out_valid,
  input  logic            out_ready,
  output logic [63:0]     out_data,
  output logic [31:0]     out_trigger,
  output logic            out_first,
  output logic            out_last,
  input  logic            downstream_idle,

  input  logic            time_load,
  input  logic [31:0]     time_start,
  output logic [31:0]     merged_time,
  output logic            idle
);

  localparam logic [31:0] MARGIN     = 32'd1024;
  localparam logic [31:0] CLAMP      = 32'h8000_0000;
  localparam logic [31:0] LOAD_LAG   = 32'd192;
  localparam logic [31:0] RELOAD_LAG = 32'h4000_0000;
  localparam logic [3:0]  LOAD_HOLD  = 4'd8;
  localparam logic [3:0]  JOIN_HOLD  = 4'd5;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Reference R = M - 1024, the base of every offset
  logic [31:0]       reference;
  logic [1:0]        phase;
  logic [3:0]        hold_cycles;
  logic              join_seen;

  // Reload of M when groups turn valid with none valid before
  logic              reload_pending;
  logic              reload;
  logic [31:0]       reload_time;
  logic [31:0]       reload_horizon;

  // Sent time and the joining groups' stale heads
  logic [31:0]       sent_time;
  logic [3:0]        valid_seen;
  logic [3:0]        joining;
  logic [3:0]        behind;
  logic [3:0]        early;
  logic [3:0]        stale;

  // Heads and horizons as the links showed them one cycle earlier
  logic [3:0][31:0]  capture_head;
  logic [3:0][31:0]  capture_horizon;
  logic [3:0]        capture_present;
  logic [3:0]        capture_empty;
  logic              capture_fresh;

  // Offsets, one cycle after the capture
  logic [3:0][31:0]  a_head;
  logic [3:0][31:0]  a_horizon;
  logic [3:0]        a_present;
  logic [3:0]        a_empty;
  logic              a_fresh;

  // Least head and least empty-link horizon, one cycle after the offsets
  logic [3:0]        b_select;
  logic [31:0]       b_head;
  logic [3:0]        b_nearest;
  logic [31:0]       b_horizon;
  logic              b_has_head;
  logic              b_has_empty;
  logic              b_fresh;

  // Decision, one cycle later
  logic [3:0]        c_select;
  logic              c_release;
  logic [31:0]       c_least;
  logic              c_any;
  logic              c_fresh;

  logic [3:0][31:0]  head_offset;
  logic [3:0][31:0]  horizon_offset;
  logic [5:0]        head_le;
  logic [5:0]        horizon_le;
  logic [3:0]        winner;
  logic [3:0]        nearest;
  logic [31:0]       winner_head;
  logic [31:0]       nearest_horizon;
  logic              head_first;
  logic              release_now;
  logic [31:0]       step;

  logic [3:0]        lock;
  logic              locked;
  logic              first_pending;
  logic              quiet;
  logic              start;
  logic [3:0]        source;
  logic              advance;
  logic              pop_any;
  logic [63:0]       pop_data;
  logic [31:0]       pop_trigger;
  logic              pop_last;
  logic              out_clock;
  logic              window_sent;

  // ---------------------------------------------------------------------------
  // Capture of the links
  // ---------------------------------------------------------------------------

  // The link receivers stand up to 3 mm away, above their groups, so their
  // heads and horizons are registered here before any arithmetic. Heads,
  // horizons and their valid flags are taken in the same cycle, because a
  // head and its group's horizon agree only within one snapshot.
  always_ff @(posedge clk) begin
    capture_head    <= head_trigger;
    capture_horizon <= horizon;
  end

  // A snapshot is fresh when it was taken with no window and no discard in
  // flight, so the heads that it compares are still the heads when the
  // decision is used. A discard removes a head without a window, so a
  // decision spanning one could start a window on a head already gone.
  assign quiet = ~locked & ~out_valid & downstream_idle & ~time_load & ~join_seen & hold_cycles == 4'd0
               & ~|discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_present <= 4'd0;
      capture_empty   <= 4'd0;
      capture_fresh   <= 1'b0;
      join_seen       <= 1'b0;
      reload_pending  <= 1'b0;
    end else begin
      capture_present <= horizon_valid & head_valid;
      capture_empty   <= horizon_valid & ~head_valid;
      capture_fresh   <= quiet;
      join_seen       <= |(horizon_valid & ~valid_seen);
      reload_pending  <= |horizon_valid & ~|valid_seen & ~time_load & hold_cycles == 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Offsets from the reference
  // ---------------------------------------------------------------------------

  // A horizon offset of 2^31 or more is clamped at 2^31 and reads as far
  // ahead, because a group that stays valid never falls behind M and only a
  // stall of 2^31 samples takes a horizon that far past R. A joining group
  // can lie before R, and its offset then reads as 0, which holds M.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      head_offset[g]    = capture_head[g] - reference;
      horizon_offset[g] = capture_horizon[g] - reference;
      if (horizon_offset[g][31]) begin
        horizon_offset[g] = joining[g] ? 32'd0 : CLAMP;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_present <= 4'd0;
      a_empty   <= 4'd0;
      a_fresh   <= 1'b0;
    end else begin
      a_present <= capture_present & ~stale;
      a_empty   <= capture_empty | stale;
      a_fresh   <= capture_fresh & quiet;
    end
  end

  always_ff @(posedge clk) begin
    a_head    <= head_offset;
    a_horizon <= horizon_offset;
  end

  // ---------------------------------------------------------------------------
  // Least head and least horizon
  // ---------------------------------------------------------------------------

  // One comparator per pair of groups i < j, at index pair(i, j)
  function automatic int pair(input int i, input int j);
    return i * (7 - i) / 2 + j - i - 1;
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        head_le[pair(i, j)]    = a_head[i] <= a_head[j];
        horizon_le[pair(i, j)] = a_horizon[i] <= a_horizon[j];
      end
    end
  end

  // Smallest head with ties in group order, and the least horizon of the
  // valid groups whose link is empty
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      winner[g]  = a_present[g];
      nearest[g] = a_empty[g];
      for (int k = 0; k < 4; k++) begin
        if (k < g) begin
          winner[g]  = winner[g] & ~(a_present[k] & head_le[pair(k, g)]);
          nearest[g] = nearest[g] & ~(a_empty[k] & horizon_le[pair(k, g)]);
        end
        if (k > g) begin
          winner[g]  = winner[g] & ~(a_present[k] & ~head_le[pair(g, k)]);
          nearest[g] = nearest[g] & ~(a_empty[k] & ~horizon_le[pair(g, k)]);
        end
      end
    end
  end

  always_comb begin
    winner_head     = 32'd0;
    nearest_horizon = 32'd0;
    for (int g = 0; g < 4; g++) begin
      if (winner[g]) begin
        winner_head = winner_head | a_head[g];
      end
      if (nearest[g]) begin
        nearest_horizon = nearest_horizon | a_horizon[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_select    <= 4'd0;
      b_nearest   <= 4'd0;
      b_has_head  <= 1'b0;
      b_has_empty <= 1'b0;
      b_fresh     <= 1'b0;
    end else begin
      b_select    <= winner;
      b_nearest   <= nearest;
      b_has_head  <= |a_present;
      b_has_empty <= |a_empty;
      b_fresh     <= a_fresh & quiet;
    end
  end

  always_ff @(posedge clk) begin
    b_head    <= winner_head;
    b_horizon <= nearest_horizon;
  end

  // ---------------------------------------------------------------------------
  // Release decision
  // ---------------------------------------------------------------------------

  // The smallest head is released while it is earlier than the horizon of
  // every valid group with an empty link, or equal to it and from a lower
  // group, so that equal triggers leave in group order. The smaller of the
  // two is the least value over the valid groups, which moves the merged
  // time. Both selects are one-hot, so the lower group is the smaller word.
  assign head_first  = b_head < b_horizon || (b_head == b_horizon && b_select < b_nearest);
  assign release_now = b_has_head & (~b_has_empty | head_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_select  <= 4'd0;
      c_release <= 1'b0;
      c_any     <= 1'b0;
      c_fresh   <= 1'b0;
    end else begin
      c_select  <= b_select;
      c_release <= release_now;
      c_any     <= b_has_head | b_has_empty;
      c_fresh   <= b_fresh & quiet;
    end
  end

  always_ff @(posedge clk) begin
    c_least <= release_now ? b_head : b_horizon;
  end

  // ---------------------------------------------------------------------------
  // Reload after a gap
  // ---------------------------------------------------------------------------

  // M stands still while no group is valid, so a group that turns valid
  // after a long gap can lie any distance from it, and a signed compare with
  // M would read wrong. Groups that turn valid with none valid in the cycle
  // before, outside the hold after a load or join, set M and the sent time to
  // the horizon of the lowest-numbered of them less 2^30, as a load does.
  // Every window has closed by then. Such groups lie within a few hundred
  // samples of each other, far inside 2^30, so none lies before the new M or
  // 2^31 past R, and the first update after the hold raises M to their least
  // horizon.
  always_comb begin
    reload_horizon = capture_horizon[3];
    for (int g = 2; g >= 0; g--) begin
      if (valid_seen[g]) begin
        reload_horizon = capture_horizon[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload <= 1'b0;
    end else begin
      reload <= reload_pending & ~time_load;
    end
  end

  always_ff @(posedge clk) begin
    reload_time <= reload_horizon - RELOAD_LAG;
  end

  // ---------------------------------------------------------------------------
  // Merged time
  // ---------------------------------------------------------------------------

  // The reference moves at most once in four cycles, in phase 3, from the
  // offsets taken in phase 0. It is then constant from those offsets to the
  // update, and the step is an offset from the reference in use.
  assign step = (c_least > MARGIN) ? c_least - MARGIN : 32'd0;

  // A time-clear sets M to START - 192, the horizon's lag of 64 plus the
  // least TIME_OFFSET, so that no group that joins at the load lies before
  // it. The groups that answered turn valid in different cycles, the last
  // one at the receivers' outputs at most four cycles after the load, so the
  // first two rounds, whose snapshots can miss it, leave M where it is.
  //
  // When a group turns valid at any other time, the rounds in flight were
  // decided without it. M is held and no window starts for the six cycles
  // that they take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_cycles <= 4'd0;
    end else if (time_load) begin
      hold_cycles <= LOAD_HOLD;
    end else if (join_seen && hold_cycles <= JOIN_HOLD) begin
      hold_cycles <= JOIN_HOLD;
    end else if (hold_cycles != 4'd0) begin
      hold_cycles <= hold_cycles - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 2'd0;
      reference   <= 32'd0 - MARGIN;
      merged_time <= 32'd0;
    end else if (time_load) begin
      phase       <= 2'd0;
      reference   <= time_start - LOAD_LAG - MARGIN;
      merged_time <= time_start - LOAD_LAG;
    end else if (reload) begin
      phase       <= phase + 2'd1;
      reference   <= reload_time - MARGIN;
      merged_time <= reload_time;
    end else begin
      phase       <= phase + 2'd1;
      merged_time <= reference + MARGIN;
      if (phase == 2'd3 && c_any && !join_seen && hold_cycles == 4'd0) begin
        reference <= reference + step;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sent time
  // ---------------------------------------------------------------------------

  // The later of M and the trigger of the last window started. M follows
  // the snapshots a round late and can lie below a window already sent.
  assign window_sent = pop_any & (first_pending | start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_time <= 32'd0;
    end else if (time_load) begin
      sent_time <= time_start - LOAD_LAG;
    end else if (reload) begin
      sent_time <= reload_time;
    end else if (window_sent) begin
      sent_time <= pop_trigger;
    end else if (signed'(merged_time - sent_time) > 0) begin
      sent_time <= merged_time;
    end
  end

  // ---------------------------------------------------------------------------
  // Joining groups
  // ---------------------------------------------------------------------------

  // A group joins when its horizon turns valid and stays joining until both
  // its horizon and its head reach the sent time. Meanwhile a head before
  // the sent time would leave after later windows, so it is kept out of the
  // selection, as if the link were empty, and its receiver drops it. The
  // horizon no longer covers records already in the receiver, so the join
  // waits for the head too. Records arrive in trigger order, so a spare
  // record never lies before its head. The compares count only while
  // joining, where the times lie close together.
  assign valid_seen = capture_present | capture_empty;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      behind[g] = signed'(capture_horizon[g] - sent_time) < 0;
      early[g]  = capture_present[g] & signed'(capture_head[g] - sent_time) < 0;
      stale[g]  = joining[g] & early[g];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joining <= 4'd0;
      discard <= 4'd0;
    end else begin
      joining <= horizon_valid & (~valid_seen | joining & (behind | early));
      discard <= stale;
    end
  end

  // ---------------------------------------------------------------------------
  // Window lock
  // ---------------------------------------------------------------------------

  assign start   = c_fresh & c_release & quiet;
  assign source  = locked ? lock : (start ? c_select : 4'd0);
  assign advance = ~out_valid | out_ready;
  assign head_pop = source & head_valid & horizon_valid & {4{advance}};
  assign pop_any  = |head_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock          <= 4'd0;
      locked        <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (start) begin
        lock          <= c_select;
        locked        <= 1'b1;
        first_pending <= 1'b1;
      end
      if (pop_any) begin
        first_pending <= 1'b0;
      end
      // A group whose horizon falls mid-window is given up; the rest of that
      // window is dropped at its receiver.
      if (pop_any && pop_last) begin
        locked <= 1'b0;
      end else if (locked && !(|(lock & horizon_valid))) begin
        locked <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_comb begin
    pop_data    = 64'd0;
    pop_trigger = 32'd0;
    pop_last    = 1'b0;
    for (int g = 0; g < 4; g++) begin
      if (source[g]) begin
        pop_data    = pop_data | head_data[g];
        pop_trigger = pop_trigger | head_trigger[g];
        pop_last    = pop_last | head_last[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop_any | (out_valid & ~out_ready);
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop_any),
    .scan_en   (scan_en),
    .clk_gated (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data    <= pop_data;
    out_trigger <= pop_trigger;
    out_first   <= first_pending | start;
    out_last    <= pop_last;
  end

  assign idle = ~locked & ~out_valid;

endmodule
