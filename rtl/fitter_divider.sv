// ---------------------------------------------------------------------------
// fitter_divider.sv : sequential time correction of one fitted pulse
// ---------------------------------------------------------------------------
module fitter_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic               start,
  input  logic signed [39:0] coefficient,
  input  logic        [15:0] scale,
  input  logic signed [15:0] amplitude,

  output logic               done,
  output logic signed [7:0]  delta
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    RANGE,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  step;

  logic        operand_clk;
  logic        product_clk;
  logic        quotient_clk;

  logic [39:0] coefficient_q;
  logic [15:0] divisor;
  logic        negative;
  logic        zero_divisor;

  logic [38:0] product_high;
  logic [15:0] product_low;
  logic [39:0] addend;
  logic        addend_carry;
  logic [39:0] partial_sum;

  logic        overflow;
  logic [15:0] remainder;
  logic [7:0]  quotient;
  logic [16:0] trial;
  logic        trial_fits;
  logic        low_bits_nonzero;
  logic [8:0]  rounded_up;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
      done  <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      step  <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MULTIPLY;
            step  <= 4'd15;
          end
        end
        MULTIPLY: begin
          step <= step - 4'd1;
          if (step == 4'd0) begin
            state <= RANGE;
          end
        end
        RANGE: begin
          state <= DIVIDE;
          step  <= 4'd7;
        end
        DIVIDE: begin
          step <= step - 4'd1;
          if (step == 4'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (state == IDLE && start),
    .scan_en   (scan_en),
    .clk_gated (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    coefficient_q <= coefficient;
    divisor       <= amplitude[15] ? 16'(-amplitude) : 16'(amplitude);
    negative      <= coefficient[39] ^ amplitude[15];
    zero_divisor  <= amplitude == 16'sd0;
  end

  // ---------------------------------------------------------------------------
  // Multiply |C| by NORM
  // ---------------------------------------------------------------------------

  // Shift-add, one multiplier bit per cycle. A negative coefficient is
  // added as its complement plus one, which adds its magnitude. The high
  // half stays below 2^39, so the sum never carries out of 40 bits.
  assign addend       = product_low[0] ? coefficient_q ^ {40{coefficient_q[39]}} : 40'd0;
  assign addend_carry = product_low[0] && coefficient_q[39];
  assign partial_sum  = {1'b0, product_high} + addend + {39'd0, addend_carry};

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    ((state == IDLE && start) || state == MULTIPLY),
    .scan_en   (scan_en),
    .clk_gated (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (state == IDLE) begin
      product_high <= '0;
      product_low  <= scale;
    end else begin
      product_high <= partial_sum[39:1];
      product_low  <= {partial_sum[0], product_low[15:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Divide |P| >> 20 by |a|
  // ---------------------------------------------------------------------------

  // Only eight quotient bits are formed, because a quotient of 256 or more
  // saturates the correction either way. The quotient register starts with
  // the dividend bits and takes the quotient bits in behind them.
  assign trial      = {remainder, quotient[7]};
  assign trial_fits = trial >= {1'b0, divisor};

  clock_gate u_quotient_gate (
    .clk       (clk),
    .enable    (state == RANGE || state == DIVIDE),
    .scan_en   (scan_en),
    .clk_gated (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    if (state == RANGE) begin
      overflow  <= product_high[38:12] >= {11'd0, divisor};
      remainder <= product_high[27:12];
      quotient  <= product_high[11:4];
    end else begin
      remainder <= trial_fits ? 16'(trial - {1'b0, divisor}) : trial[15:0];
      quotient  <= {quotient[6:0], trial_fits};
    end
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  // Q >>> 20 of a negative Q rounds away from zero, which adds one where
  // the quotient |P| / |a| has any of its low 20 bits set.
  assign low_bits_nonzero = remainder != 16'd0 || {product_high[3:0], product_low} >= {4'd0, divisor};
  assign rounded_up       = {1'b0, quotient} + {8'd0, low_bits_nonzero};

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      if (zero_divisor) begin
        delta <= 8'sd0;
      end else if (!negative) begin
        delta <= (overflow || quotient[7]) ? -8'sd128 : 8'(-quotient);
      end else begin
        delta <= (overflow || rounded_up >= 9'd127) ? 8'sd127 : rounded_up[7:0];
      end
    end
  end

endmodule
