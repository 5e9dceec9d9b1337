// ---------------------------------------------------------------------------
// fitter.sv : template subtraction, peak search and slope accumulation
// ---------------------------------------------------------------------------
module fitter #(
  parameter int WINDOW = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         record_ready,
  output logic         window_start,
  input  logic [2:0]   trg_phase,
  input  logic [12:0]  trg_amplitude,
  input  logic [3:0]   trg_peak,
  input  logic [6:0]   trg_no_report,
  input  logic [15:0]  ring_sample,
  input  logic         bank_free,
  input  logic         window_bank,

  output logic         tmpl_en,
  output logic         tmpl_write,
  output logic [8:0]   tmpl_addr,
  output logic [31:0]  tmpl_wdata,
  input  logic [31:0]  tmpl_rdata,

  input  logic         tacc_req,
  input  logic         tacc_write,
  input  logic [8:0]   tacc_addr,
  input  logic [31:0]  tacc_wdata,
  output logic         tacc_ack,
  output logic [31:0]  tacc_rdata,

  input  logic [15:0]  pileup_thresh,
  input  logic [127:0] norm,

  output logic         result_valid,
  output logic         result_bank,
  output logic         result_report,
  output logic         result_last,
  output logic [15:0]  result_time,
  output logic [15:0]  result_amplitude
);

  localparam logic [6:0] FIRST_READ   = 7'd0;
  localparam logic [6:0] LAST_READ    = 7'(WINDOW - 1);
  localparam logic [6:0] FIRST_PEAK   = 7'd8;
  localparam logic [6:0] LAST_PEAK    = 7'(WINDOW + 4);
  localparam logic [6:0] DECIDE_PHASE = 7'(WINDOW + 7);
  localparam logic [6:0] LAST_PHASE   = 7'(WINDOW + 8);

  // The residual store closes the loop from the updated residual back to the
  // next iteration's read, one iteration period of WINDOW + 9 cycles, of
  // which four cycles are pipeline registers.
  localparam int STORE_LENGTH = WINDOW + 5;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // window and iteration
  logic               active;
  logic               active_next;
  logic               window_idle;
  logic [6:0]         phase;
  logic               more;
  logic [1:0]         iteration;
  logic [6:0]         pulse_position;
  logic signed [15:0] pulse_amplitude;
  logic [2:0]         pulse_phase;
  logic [6:0]         no_report;
  logic               bank;

  logic               read_phase;
  logic               read_first;
  logic               read_last;
  logic               peak_phase;
  logic               decide_phase;
  logic               end_phase;
  logic               loop_free;
  logic               next_pulse;
  logic               above_threshold;

  // pulse handed to the time correction
  logic               desc_clk;
  logic [6:0]         desc_position;
  logic signed [15:0] desc_amplitude;
  logic [2:0]         desc_phase;
  logic               desc_report;
  logic               desc_last;
  logic               desc_bank;

  // template access from the register port
  logic               access_pending;
  logic               access_busy;
  logic               access_block;
  logic               access_issue;
  logic [1:0]         access_pipe;
  logic               access_write;
  logic [8:0]         access_addr;
  logic               access_clk;
  logic [31:0]        access_wdata;

  // subtraction pipeline
  logic signed [7:0]  tap;
  logic               tap_in_range;
  logic [3:1]         in_range_pipe;
  logic [9:1]         first_pipe;
  logic [10:1]        last_pipe;
  logic [31:0]        template_q;
  logic [15:0]        value;
  logic [15:0]        slope;
  logic signed [15:0] residual_s3;
  logic signed [15:0] residual_s4;
  logic signed [15:0] residual_s5;
  // The low byte of product_low is dropped, because it cannot carry into
  // the bits kept after the shift by 15.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] product_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] scaled_low;
  logic signed [23:0] scaled_high;
  logic signed [16:0] subtrahend_s5;
  logic signed [17:0] difference;
  logic signed [15:0] updated;
  logic [15:0]        slope_s4;
  logic [15:0]        slope_s5;
  logic [15:0]        slope_s6;

  // residual store
  logic               store_clk;
  logic signed [15:0] store [STORE_LENGTH];

  // peak search
  logic               candidate_valid;
  logic signed [15:0] candidate_value;
  logic               best_update;
  logic               best_clk;
  logic               best_valid;
  logic signed [15:0] best_value;
  logic [6:0]         best_index;

  // slope accumulation
  logic signed [23:0] mac_low;
  logic signed [23:0] mac_high;
  logic signed [31:0] mac_product;
  logic [19:0]        sum_low;
  logic               sum_carry;
  logic [11:0]        high_part;
  logic [19:0]        sum_high;

  // time correction
  logic [15:0]        norm_selected;
  logic               divider_done;
  logic               result_clk;
  logic signed [7:0]  delta;

  // ---------------------------------------------------------------------------
  // Window and iteration control
  // ---------------------------------------------------------------------------

  assign read_phase   = active && phase <= LAST_READ;
  assign read_first   = active && phase == FIRST_READ;
  assign read_last    = active && phase == LAST_READ;
  assign peak_phase   = active && phase >= FIRST_PEAK && phase <= LAST_PEAK;
  assign decide_phase = active && phase == DECIDE_PHASE;
  assign end_phase    = active && phase == LAST_PHASE;

  assign above_threshold = signed'({best_value[15], best_value}) >= signed'({1'b0, pileup_thresh});
  assign next_pulse      = iteration != 2'd3 && best_valid && above_threshold;

  // A new window may start in the last cycle of the previous one, so that
  // its first ring read follows the last iteration by exactly one period.
  assign loop_free    = !active || (end_phase && !more);
  assign access_block = tacc_req || access_pending;
  assign window_start = record_ready && loop_free && bank_free && !access_block && !flush;
  assign active_next  = !flush && (window_start || (end_phase ? more : active));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      phase           <= '0;
      more            <= 1'b0;
      iteration       <= '0;
      pulse_position  <= '0;
      pulse_amplitude <= '0;
      pulse_phase     <= '0;
      no_report       <= '0;
      bank            <= 1'b0;
    end else if (flush) begin
      active <= 1'b0;
      phase  <= '0;
      more   <= 1'b0;
    end else begin
      if (window_start) begin
        active          <= 1'b1;
        phase           <= '0;
        iteration       <= '0;
        pulse_position  <= 7'd8 + 7'(trg_peak);
        pulse_amplitude <= 16'(signed'(trg_amplitude));
        pulse_phase     <= trg_phase;
        no_report       <= trg_no_report;
        bank            <= window_bank;
      end else if (end_phase) begin
        active <= more;
        phase  <= '0;
      end else if (active) begin
        phase <= phase + 7'd1;
      end

      if (decide_phase) begin
        more <= next_pulse;
        if (next_pulse) begin
          iteration       <= iteration + 2'd1;
          pulse_position  <= best_index;
          pulse_amplitude <= best_value;
          pulse_phase     <= '0;
        end
      end
    end
  end

  // pulse descriptor
  clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (decide_phase),
    .scan_en   (scan_en),
    .clk_gated (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_position  <= pulse_position;
    desc_amplitude <= pulse_amplitude;
    desc_phase     <= pulse_phase;
    desc_report    <= iteration == 2'd0 || pulse_position >= no_report;
    desc_last      <= !next_pulse;
    desc_bank      <= bank;
  end

  // ---------------------------------------------------------------------------
  // Template SRAM port
  // ---------------------------------------------------------------------------

  assign tap          = signed'({1'b0, phase}) - signed'({1'b0, pulse_position}) + 8'sd16;
  assign tap_in_range = tap[7:6] == 2'b00;

  // register access, served only between windows
  assign access_issue = access_pending && !access_busy && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_busy    <= 1'b0;
      access_pipe    <= '0;
      tacc_ack       <= 1'b0;
    end else begin
      access_pipe <= {access_pipe[0], access_issue};
      tacc_ack    <= access_pipe[1];
      if (tacc_req) begin
        access_pending <= 1'b1;
      end else if (access_pipe[1]) begin
        access_pending <= 1'b0;
      end
      if (access_issue) begin
        access_busy <= 1'b1;
      end else if (access_pipe[1]) begin
        access_busy <= 1'b0;
      end
    end
  end

  // The payload has no reset and loads with the request, at least one cycle
  // before the access is issued, so a core reset never changes the word or
  // the data of a template write.
  always_ff @(posedge clk) begin
    if (tacc_req) begin
      access_write <= tacc_write;
      access_addr  <= tacc_addr;
    end
  end

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (tacc_req),
    .scan_en   (scan_en),
    .clk_gated (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_wdata <= tacc_wdata;
  end

  // No reset on the port flops, so that a core reset reaches the macro only
  // at a clock edge. window_idle is a copy of !active without reset. It
  // selects the access address and gates the write, because a reset that
  // clears active in a window could otherwise issue a write while the
  // address is switching.
  always_ff @(posedge clk) begin
    window_idle <= !active_next;
    tmpl_en     <= access_issue || read_phase && tap_in_range;
    tmpl_write  <= access_issue && window_idle && access_write;
    tmpl_addr   <= window_idle ? access_addr : {pulse_phase, tap[5:0]};
  end

  assign tmpl_wdata = access_wdata;
  assign tacc_rdata = template_q;

  // ---------------------------------------------------------------------------
  // Subtraction pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_range_pipe <= '0;
      first_pipe    <= '0;
      last_pipe     <= '0;
    end else if (flush) begin
      in_range_pipe <= '0;
      first_pipe    <= '0;
      last_pipe     <= '0;
    end else begin
      in_range_pipe <= {in_range_pipe[2:1], read_phase && tap_in_range};
      first_pipe    <= {first_pipe[8:1], read_first};
      last_pipe     <= {last_pipe[9:1], read_last};
    end
  end

  // Template data is captured at the macro pins with nothing in front, like
  // the ring data. Taps outside the template are zeroed after the capture.
  always_ff @(posedge clk) begin
    template_q  <= tmpl_rdata;
    residual_s3 <= iteration == 2'd0 ? signed'(ring_sample) : store[STORE_LENGTH-1];
  end

  assign value = in_range_pipe[3] ? template_q[15:0] : 16'd0;
  assign slope = in_range_pipe[3] ? template_q[31:16] : 16'd0;

  // amplitude times template value, split on the value's bytes
  assign product_low = pulse_amplitude * signed'({1'b0, value[7:0]});

  always_ff @(posedge clk) begin
    scaled_low  <= product_low[23:8];
    scaled_high <= pulse_amplitude * signed'(value[15:8]);
    residual_s4 <= residual_s3;
    slope_s4    <= slope;
  end

  // product shifted right by 15, rounding toward minus infinity
  always_ff @(posedge clk) begin
    subtrahend_s5 <= 17'((scaled_high + 24'(scaled_low)) >> 7);
    residual_s5   <= residual_s4;
    slope_s5      <= slope_s4;
  end

  // subtract and saturate to 16 bits
  assign difference = 18'(residual_s5) - 18'(subtrahend_s5);

  always_ff @(posedge clk) begin
    if (difference[17:15] == 3'b000 || difference[17:15] == 3'b111) begin
      updated <= difference[15:0];
    end else if (difference[17]) begin
      updated <= -16'sd32768;
    end else begin
      updated <= 16'sd32767;
    end
    slope_s6 <= slope_s5;
  end

  // ---------------------------------------------------------------------------
  // Residual store
  // ---------------------------------------------------------------------------

  clock_gate u_store_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .clk_gated (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store[0] <= updated;
    for (int k = 1; k < STORE_LENGTH; k++) begin
      store[k] <= store[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Peak search
  // ---------------------------------------------------------------------------

  // While the window runs, store[0] and store[1] hold the two residuals
  // before the one in updated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= peak_phase && !flush && store[0] > store[1] && store[0] >= updated;
    end
  end

  always_ff @(posedge clk) begin
    candidate_value <= store[0];
  end

  // running best, one compare and select per cycle
  assign best_update = candidate_valid && (!best_valid || candidate_value > best_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (flush || read_first) begin
      best_valid <= 1'b0;
    end else if (best_update) begin
      best_valid <= 1'b1;
    end
  end

  clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_update),
    .scan_en   (scan_en),
    .clk_gated (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_value <= candidate_value;
    best_index <= phase - FIRST_PEAK;
  end

  // ---------------------------------------------------------------------------
  // Slope accumulation
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    mac_low  <= updated * signed'({1'b0, slope_s6[7:0]});
    mac_high <= updated * signed'(slope_s6[15:8]);
  end

  always_ff @(posedge clk) begin
    mac_product <= {mac_high, 8'd0} + 32'(mac_low);
  end

  // 40-bit sum in two halves, the carry taken into the high half a cycle later
  always_ff @(posedge clk) begin
    {sum_carry, sum_low} <= (first_pipe[8] ? 21'd0 : {1'b0, sum_low}) + {1'b0, mac_product[19:0]};
    high_part            <= mac_product[31:20];
    sum_high             <= (first_pipe[9] ? 20'd0 : sum_high) + 20'(signed'(high_part)) + {19'd0, sum_carry};
  end

  // ---------------------------------------------------------------------------
  // Time correction
  // ---------------------------------------------------------------------------

  assign norm_selected = norm[16*desc_phase +: 16];

  fitter_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .start       (last_pipe[10]),
    .coefficient ({sum_high, sum_low}),
    .scale       (norm_selected),
    .amplitude   (desc_amplitude),
    .done        (divider_done),
    .delta       (delta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= divider_done && !flush;
    end
  end

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (divider_done),
    .scan_en   (scan_en),
    .clk_gated (result_clk)
  );

  // time relative to the trigger in 1/256 sample
  always_ff @(posedge result_clk) begin
    result_time      <= {{1'b0, desc_position} - 8'd8, desc_phase, 5'd0} + 16'(delta);
    result_amplitude <= desc_amplitude;
    result_bank      <= desc_bank;
    result_report    <= desc_report;
    result_last      <= desc_last;
  end

endmodule
