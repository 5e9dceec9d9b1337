// ---------------------------------------------------------------------------
// trigger_arbiter.sv : trigger record order, queuing rule and drops
// ---------------------------------------------------------------------------
module trigger_arbiter #(
  parameter int WINDOW = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       record_valid,
  input  logic [3:0][31:0] record_trigger,
  input  logic [3:0][7:0]  record_fraction,
  input  logic [3:0][12:0] record_amplitude,
  input  logic [3:0][3:0]  record_peak,
  input  logic [3:0]       record_overrange,

  input  logic             halt,
  input  logic             horizon_valid,
  input  logic             count_load,
  input  logic [5:0]       load_start,
  input  logic             near_start,

  input  logic             queue_full,
  output logic             queue_write,
  output logic [66:0]      queue_record,

  output logic [3:0]       lost_gray
);

  // pair (low, high) of channels, low < high, to a bit of the order register
  function automatic int pair_index(input int low, input int high);
    pair_index = low * (5 - low) / 2 + high - 1;
  endfunction

  logic [3:0]         pending;
  logic [3:0]         pending_stale;
  logic [2:0]         load_history;
  logic               offer_stale;
  logic [5:0]         low_first;
  logic [3:0][3:0]    ahead;
  logic [3:0]         grant;
  logic [1:0]         grant_channel;

  logic               selected;
  logic               selected_stale;
  logic [1:0]         channel;
  logic [31:0]        gap;

  logic [3:0]         has_previous;
  logic [3:0][31:0]   previous_trigger;

  logic [31:0]        peak_margin;
  logic signed [33:0] span;
  logic [5:0]         start_distance;
  logic               before_load;
  logic               stale;
  logic               suppress;
  logic               drop;
  logic [6:0]         no_report;

  logic [3:0]         lost_count;

  // ---------------------------------------------------------------------------
  // Emission order
  // ---------------------------------------------------------------------------

  // A channel's record stays unchanged for six cycles after it is offered,
  // and a record waits at most three cycles here, so a channel is never
  // pending twice. The oldest record goes first. Records offered in one
  // cycle go in order of T, then channel. Their triggers are count - 8, or
  // count - 7 for b = 0, so they differ by at most one and the low two bits
  // of the difference tell which is earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_first <= '0;
    end else begin
      for (int low = 0; low < 4; low++) begin
        for (int high = low + 1; high < 4; high++) begin
          if (record_valid[low] && record_valid[high]) begin
            low_first[pair_index(low, high)] <= 2'(record_trigger[low][1:0] - record_trigger[high][1:0]) != 2'd1;
          end else if (record_valid[low] || record_valid[high]) begin
            low_first[pair_index(low, high)] <= record_valid[high];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          ahead[i][j] = low_first[pair_index(i, j)];
        end else if (i > j) begin
          ahead[i][j] = !low_first[pair_index(j, i)];
        end else begin
          ahead[i][j] = 1'b1;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      grant[i] = pending[i];
      for (int j = 0; j < 4; j++) begin
        if (pending[j] && !ahead[i][j]) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    grant_channel = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        grant_channel = 2'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grant) | record_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Records from before the count load
  // ---------------------------------------------------------------------------

  // A record is offered three cycles after its emission, so a record offered
  // in the load cycle or in the three cycles after it took T from the old
  // count. Such records and those pending at the load are marked stale and
  // dropped at their turn, which does not depend on when halt falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_history <= '0;
    end else begin
      load_history <= {load_history[1:0], count_load};
    end
  end

  assign offer_stale = count_load || |load_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_stale <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (record_valid[c]) begin
          pending_stale[c] <= offer_stale;
        end else if (count_load) begin
          pending_stale[c] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Selected record
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected       <= 1'b0;
      selected_stale <= 1'b0;
      channel        <= '0;
      gap            <= '0;
    end else begin
      selected <= |grant;
      if (|grant) begin
        selected_stale <= pending_stale[grant_channel] || count_load;
        channel        <= grant_channel;
        gap            <= record_trigger[grant_channel] - previous_trigger[grant_channel];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queuing rule
  // ---------------------------------------------------------------------------

  // peak sample less L, where L = T_prev - 8 + WINDOW - 3
  assign peak_margin = gap + 32'(record_peak[channel]) - 32'(WINDOW - 11);
  assign suppress    = has_previous[channel] && $signed(peak_margin) <= 0;

  assign span = 34'(WINDOW - 2) - $signed({{2{gap[31]}}, gap});

  always_comb begin
    if (!has_previous[channel] || span < 0) begin
      no_report = '0;
    end else if (span > 34'(WINDOW)) begin
      no_report = 7'(WINDOW);
    end else begin
      no_report = span[6:0];
    end
  end

  // Window start before the count load
  // While near_start is high, every record emitted after the load has
  // T - START between -8 and +18, so six bits of the difference give its sign.
  assign start_distance = record_trigger[channel][5:0] - load_start;
  assign before_load    = near_start && $signed(start_distance) < 6'sd8;

  assign stale = selected_stale || count_load;

  assign queue_write = selected && !suppress && !halt && horizon_valid && !queue_full && !before_load && !stale;
  assign drop        = selected && !suppress && (halt || !horizon_valid || queue_full || before_load || stale);

  assign queue_record = {
    channel,
    record_trigger[channel],
    record_fraction[channel],
    record_amplitude[channel],
    record_peak[channel],
    record_overrange[channel],
    no_report
  };

  // last queued window of each channel, forgotten when START is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_previous <= '0;
    end else if (count_load) begin
      has_previous <= '0;
    end else if (queue_write) begin
      has_previous[channel] <= 1'b1;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_previous
    logic        previous_clk;
    logic [31:0] previous_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_write && channel == 2'(c)),
      .scan_en   (scan_en),
      .clk_gated (previous_clk)
    );

    always_ff @(posedge previous_clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_q <= '0;
      end else begin
        previous_q <= record_trigger[c];
      end
    end

    assign previous_trigger[c] = previous_q;
  end

  // ---------------------------------------------------------------------------
  // Lost count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
      lost_gray  <= '0;
    end else begin
      lost_count <= lost_count + {3'd0, drop};
      lost_gray  <= lost_count ^ (lost_count >> 1);
    end
  end

endmodule
