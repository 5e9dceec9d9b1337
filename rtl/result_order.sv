// ---------------------------------------------------------------------------
// result_order.sv : per-window time sort, event link and horizon
// ---------------------------------------------------------------------------
module result_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        window_start,
  input  logic        trg_valid,
  input  logic        trg_pop,
  input  logic [1:0]  trg_channel,
  input  logic [31:0] trg_trigger,
  input  logic        trg_overrange,
  input  logic [7:0]  time_offset,
  input  logic [31:0] wc,
  output logic        bank_free,
  output logic        window_bank,

  input  logic        result_valid,
  input  logic        result_bank,
  input  logic        result_report,
  input  logic        result_last,
  input  logic [15:0] result_time,
  input  logic [15:0] result_amplitude,

  output logic [63:0] link_data,
  output logic [31:0] link_trigger,
  output logic        link_last,
  output logic        link_valid,
  input  logic        link_ready,
  output logic [31:0] link_horizon,

  output logic        idle,
  output logic        pulse_sent
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Two banks of one window each, one being fitted while the other is sent.
  // Pulses are stored in arrival order, and each carries its rank in time.
  logic [1:0]         occupied;
  logic [1:0]         complete;
  logic [2:0]         bank_count [2];
  logic [1:0]         entry_rank [2][4];
  logic               fill_bank;
  logic               send_bank;
  logic [1:0]         send_index;

  logic [1:0]         info_clk;
  logic [31:0]        bank_trigger [2];
  logic [1:0]         bank_channel [2];
  logic [1:0]         bank_overrange;

  logic [7:0]         entry_clk;
  logic [7:0]         entry_write;
  logic signed [15:0] entry_time [8];
  logic [15:0]        entry_amplitude [8];

  logic [31:0]        offset;
  logic [31:0]        head_trigger;
  logic [2:0]         insert_count;
  logic [2:0]         later;
  logic [1:0]         insert_rank;

  logic               load;
  logic               link_clk;
  logic [3:0]         send_match;
  logic               send_last;
  logic signed [15:0] send_time;
  logic [15:0]        send_amplitude;
  logic [31:0]        send_whole;
  logic [60:0]        link_record;

  logic               candidate_valid;
  logic [31:0]        candidate;
  logic [31:0]        floor_value;
  logic               candidate_earlier;
  logic               popped;

  assign offset       = 32'(signed'(time_offset));
  assign head_trigger = trg_trigger + offset;
  assign bank_free    = !occupied[fill_bank];
  assign window_bank  = fill_bank;

  // ---------------------------------------------------------------------------
  // Bank control
  // ---------------------------------------------------------------------------

  // A pulse ranks behind every stored pulse of earlier or equal time, so
  // that equal times stay in pulse order.
  assign insert_count = bank_count[result_bank];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      later[i] = 3'(i) < insert_count && entry_time[4*result_bank+i] > signed'(result_time);
    end
  end

  assign insert_rank = 2'(insert_count - 3'(later[0]) - 3'(later[1]) - 3'(later[2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied   <= '0;
      complete   <= '0;
      fill_bank  <= 1'b0;
      send_bank  <= 1'b0;
      send_index <= '0;
      for (int b = 0; b < 2; b++) begin
        bank_count[b] <= '0;
        for (int i = 0; i < 4; i++) begin
          entry_rank[b][i] <= '0;
        end
      end
    end else if (flush) begin
      occupied   <= '0;
      complete   <= '0;
      fill_bank  <= 1'b0;
      send_bank  <= 1'b0;
      send_index <= '0;
    end else begin
      if (window_start) begin
        occupied[fill_bank]   <= 1'b1;
        complete[fill_bank]   <= 1'b0;
        bank_count[fill_bank] <= '0;
        fill_bank             <= !fill_bank;
      end

      if (result_valid && result_report) begin
        bank_count[result_bank] <= insert_count + 3'd1;
        for (int i = 0; i < 3; i++) begin
          if (later[i]) begin
            entry_rank[result_bank][i] <= entry_rank[result_bank][i] + 2'd1;
          end
        end
        entry_rank[result_bank][insert_count[1:0]] <= insert_rank;
      end

      if (result_valid && result_last) begin
        complete[result_bank] <= 1'b1;
      end

      if (load) begin
        if (send_last) begin
          occupied[send_bank] <= 1'b0;
          send_bank           <= !send_bank;
          send_index          <= '0;
        end else begin
          send_index <= send_index + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank storage
  // ---------------------------------------------------------------------------

  // Window information is written once per window and each pulse once, so
  // every group of registers has its own clock gate instead of a hold mux.
  for (genvar b = 0; b < 2; b++) begin : g_info
    clock_gate u_info_gate (
      .clk       (clk),
      .enable    (window_start && fill_bank == 1'(b)),
      .scan_en   (scan_en),
      .clk_gated (info_clk[b])
    );

    logic [31:0] trigger_q;
    logic [1:0]  channel_q;
    logic        overrange_q;

    always_ff @(posedge info_clk[b]) begin
      trigger_q   <= head_trigger;
      channel_q   <= trg_channel;
      overrange_q <= trg_overrange;
    end

    assign bank_trigger[b]   = trigger_q;
    assign bank_channel[b]   = channel_q;
    assign bank_overrange[b] = overrange_q;
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign entry_write[e] = result_valid && result_report && result_bank == 1'(e / 4) && insert_count == 3'(e % 4);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .clk_gated (entry_clk[e])
    );

    logic [15:0] time_q;
    logic [15:0] amplitude_q;

    always_ff @(posedge entry_clk[e]) begin
      time_q      <= result_time;
      amplitude_q <= result_amplitude;
    end

    assign entry_time[e]      = signed'(time_q);
    assign entry_amplitude[e] = amplitude_q;
  end

  // ---------------------------------------------------------------------------
  // Event link
  // ---------------------------------------------------------------------------

  assign load      = occupied[send_bank] && complete[send_bank] && (!link_valid || link_ready);
  assign send_last = 3'(send_index) + 3'd1 == bank_count[send_bank];

  always_comb begin
    send_time      = '0;
    send_amplitude = '0;
    for (int i = 0; i < 4; i++) begin
      send_match[i] = 3'(i) < bank_count[send_bank] && entry_rank[send_bank][i] == send_index;
      if (send_match[i]) begin
        send_time      = send_time | entry_time[4*send_bank+i];
        send_amplitude = send_amplitude | entry_amplitude[4*send_bank+i];
      end
    end
  end

  // whole samples of the fitted time
  assign send_whole = bank_trigger[send_bank] + 32'(signed'(send_time[15:8]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_last  <= 1'b0;
      pulse_sent <= 1'b0;
    end else if (flush) begin
      link_valid <= 1'b0;
      link_last  <= 1'b0;
      pulse_sent <= 1'b0;
    end else begin
      pulse_sent <= link_valid && link_ready;
      if (load) begin
        link_valid <= 1'b1;
        link_last  <= send_last;
      end else if (link_ready) begin
        link_valid <= 1'b0;
      end
    end
  end

  clock_gate u_link_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .clk_gated (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_record  <= {bank_channel[send_bank],
                     send_index,
                     bank_overrange[send_bank],
                     send_whole,
                     send_time[7:0],
                     send_amplitude};
    link_trigger <= bank_trigger[send_bank];
  end

  // The group sends its local channel and leaves the coincidence bit clear.
  assign link_data = {2'b00, link_record[60:59], link_record[58:57], 1'b0, link_record[56:0]};

  assign idle = occupied == 2'b00 && !link_valid;

  // ---------------------------------------------------------------------------
  // Horizon
  // ---------------------------------------------------------------------------

  // Windows leave in trigger order, so the earliest trigger still held is
  // the first of: the link register, the oldest bank, the FIFO head.
  always_comb begin
    if (link_valid) begin
      candidate = link_trigger;
    end else if (occupied[send_bank]) begin
      candidate = bank_trigger[send_bank];
    end else begin
      candidate = head_trigger;
    end
  end

  assign candidate_valid   = link_valid || occupied[send_bank] || trg_valid;
  assign floor_value       = wc - 32'd64 + offset;
  assign candidate_earlier = signed'(candidate - floor_value) < 0;

  // In the cycle after a pop the FIFO shows no head while it copies the next
  // record, which can be older than wc - 64. The horizon holds its value
  // through that cycle instead of falling back to wc - 64.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped       <= 1'b0;
      link_horizon <= '0;
    end else begin
      popped <= trg_pop;
      if (!popped) begin
        link_horizon <= candidate_valid && candidate_earlier ? candidate : floor_value;
      end
    end
  end

endmodule
