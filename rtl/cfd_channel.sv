// ---------------------------------------------------------------------------
// cfd_channel.sv : one channel's CFD state machine and peak search
// ---------------------------------------------------------------------------
module cfd_channel (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        active,
  input  logic [11:0] threshold,
  input  logic [3:0]  delay,
  input  logic [3:0]  scale,

  input  logic [12:0] restored,
  input  logic [12:0] restored_next,
  input  logic        overrange,
  input  logic [31:0] count,

  output logic        idle_next,

  output logic        divide_request,
  output logic [17:0] dividend,
  output logic [18:0] divisor,
  input  logic        divide_done,
  input  logic [7:0]  quotient,

  output logic        record_valid,
  output logic [31:0] record_trigger,
  output logic [7:0]  record_fraction,
  output logic [12:0] record_amplitude,
  output logic [3:0]  record_peak,
  output logic        record_overrange
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ARMED = 2'd1,
    PEAK  = 2'd2
  } state_t;

  state_t             state;
  state_t             state_next;

  logic [14:1][12:0]  history;
  logic [15:0][12:0]  line;
  logic [12:0]        delayed;
  logic signed [17:0] scaled;
  logic signed [18:0] cfd_next;
  logic signed [18:0] cfd;
  logic signed [18:0] cfd_previous;
  logic               rising;
  logic               crossing;
  logic               emit;

  logic [3:0]         arm_count;
  logic [2:0]         peak_step;
  logic [12:0]        best;
  logic [2:0]         best_offset;
  logic               peak_overrange;
  logic               larger;
  logic [12:0]        best_next;
  logic [2:0]         offset_next;

  logic               zero_after;
  logic [7:0]         fraction;
  logic [1:0]         emit_delay;

  // ---------------------------------------------------------------------------
  // Delay line and CFD signal
  // ---------------------------------------------------------------------------

  // history[k] holds y[n-k] while restored holds y[n]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[13:1], restored};
    end
  end

  // s is formed one sample ahead, from the restored value that the baseline
  // stage is computing, so that the crossing test and the next state (which
  // the baseline stage waits for) start from registers. line[k] is then
  // y[n-k] for the sample n being restored. The register bank stores D as
  // 1 to 15, and line[0] repeats line[1] so that every index is defined.
  assign line     = {history, restored, restored};
  assign delayed  = line[delay];
  assign scaled   = $signed(restored_next) * $signed({1'b0, scale});
  assign cfd_next = 19'(scaled) - 19'($signed({delayed, 4'd0}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfd          <= '0;
      cfd_previous <= '0;
    end else begin
      cfd          <= cfd_next;
      cfd_previous <= cfd;
    end
  end

  assign rising   = $signed(restored) >= $signed({1'b0, threshold}) && $signed(history[1]) < $signed({1'b0, threshold});
  assign crossing = cfd_previous > 19'sd0 && cfd <= 19'sd0;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    emit       = 1'b0;
    if (!active) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (rising) begin
            state_next = ARMED;
          end
        end
        ARMED: begin
          if (crossing) begin
            state_next = PEAK;
          end else if (arm_count == 4'd15) begin
            state_next = IDLE;
          end
        end
        PEAK: begin
          if (peak_step == 3'd6) begin
            state_next = IDLE;
            emit       = 1'b1;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // The baseline restore processes the next sample in this state.
  assign idle_next = state_next == IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      arm_count <= '0;
      peak_step <= '0;
    end else begin
      state <= state_next;
      if (state == IDLE) begin
        arm_count <= '0;
      end else if (state == ARMED) begin
        arm_count <= arm_count + 4'd1;
      end
      if (state == PEAK) begin
        peak_step <= peak_step + 3'd1;
      end else begin
        peak_step <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing and peak search
  // ---------------------------------------------------------------------------

  // The crossing sample n is the first of the eight searched, at offset 0.
  assign larger      = $signed(restored) > $signed(best);
  assign best_next   = larger ? restored : best;
  assign offset_next = larger ? peak_step + 3'd1 : best_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best           <= '0;
      best_offset    <= '0;
      peak_overrange <= 1'b0;
      dividend       <= '0;
      divisor        <= '0;
      zero_after     <= 1'b0;
      divide_request <= 1'b0;
    end else begin
      divide_request <= 1'b0;
      if (active && state == ARMED && crossing) begin
        best           <= restored;
        best_offset    <= '0;
        peak_overrange <= overrange;
        dividend       <= 18'(cfd_previous);
        divisor        <= 19'(cfd_previous - cfd);
        zero_after     <= cfd == 19'sd0;
        divide_request <= cfd != 19'sd0;
      end else if (state == PEAK) begin
        best           <= best_next;
        best_offset    <= offset_next;
        peak_overrange <= peak_overrange | overrange;
      end
    end
  end

  // The fraction comes from the shared divider within eight cycles of the
  // crossing. A crossing exactly on sample n (b = 0) has fraction 256, which
  // is reported as T = n with fraction 0 and needs no division.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
    end else if (active && state == ARMED && crossing && cfd == 19'sd0) begin
      fraction <= '0;
    end else if (divide_done) begin
      fraction <= quotient;
    end
  end

  // ---------------------------------------------------------------------------
  // Trigger record
  // ---------------------------------------------------------------------------

  // The record is taken with the last searched sample, n + 7, so T is the
  // count less 8 (less 7 when b = 0). It is offered two cycles later, when
  // the last fraction that the shared divider can owe has arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_delay       <= '0;
      record_valid     <= 1'b0;
      record_trigger   <= '0;
      record_fraction  <= '0;
      record_amplitude <= '0;
      record_peak      <= '0;
      record_overrange <= 1'b0;
    end else begin
      emit_delay   <= {emit_delay[0], emit};
      record_valid <= emit_delay[1];
      if (emit) begin
        record_trigger   <= count - (zero_after ? 32'd7 : 32'd8);
        record_amplitude <= best_next;
        record_peak      <= {1'b0, offset_next} + {3'd0, !zero_after};
        record_overrange <= peak_overrange | overrange;
      end
      if (emit_delay[1]) begin
        record_fraction <= fraction;
      end
    end
  end

endmodule
