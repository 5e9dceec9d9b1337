// ---------------------------------------------------------------------------
// cfd_divider.sv : shared pipelined restoring divider for the fractions
// ---------------------------------------------------------------------------
module cfd_divider (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       request,
  input  logic [3:0][17:0] dividend,
  input  logic [3:0][18:0] divisor,
  output logic [3:0]       done,
  output logic [7:0]       quotient
);

  // One restoring step: returns the quotient bit and the new partial
  // remainder. The partial remainder is always below the divisor, so the
  // trial difference fits in 20 bits and its top bit is the sign.
  function automatic logic [19:0] restore_step(input logic [18:0] partial, input logic [18:0] divisor_value);
    logic [19:0] shifted;
    logic [19:0] trial;
    shifted = {partial, 1'b0};
    trial   = shifted - {1'b0, divisor_value};
    if (trial[19]) begin
      restore_step = {1'b0, shifted[18:0]};
    end else begin
      restore_step = {1'b1, trial[18:0]};
    end
  endfunction

  logic [3:0]  pending;
  logic [3:0]  waiting;
  logic [3:0]  grant;
  logic [1:0]  grant_channel;
  logic [17:0] first_dividend;
  logic [18:0] first_divisor;

  logic [19:0] step_1a;
  logic [19:0] step_1b;
  logic [19:0] step_2a;
  logic [19:0] step_2b;
  logic [19:0] step_3a;
  logic [19:0] step_3b;
  logic [19:0] step_4a;
  logic        last_bit;

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic [1:0]  channel_1;
  logic [1:0]  channel_2;
  logic [1:0]  channel_3;
  logic [1:0]  channel_4;
  logic [18:0] divisor_1;
  logic [18:0] divisor_2;
  logic [18:0] divisor_3;
  logic [18:0] remainder_1;
  logic [18:0] remainder_2;
  logic [18:0] remainder_3;
  logic [1:0]  quotient_1;
  logic [3:0]  quotient_2;
  logic [5:0]  quotient_3;

  // ---------------------------------------------------------------------------
  // Request selection
  // ---------------------------------------------------------------------------

  // A channel requests at most once in nine samples and holds its operands
  // until its next crossing, while a request waits at most three cycles
  // here. Lower channels go first.
  assign waiting = pending | request;

  always_comb begin
    grant         = '0;
    grant_channel = '0;
    for (int c = 3; c >= 0; c--) begin
      if (waiting[c]) begin
        grant         = 4'b0001 << c;
        grant_channel = 2'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= waiting & ~grant;
    end
  end

  assign first_dividend = dividend[grant_channel];
  assign first_divisor  = divisor[grant_channel];

  // ---------------------------------------------------------------------------
  // Stage 1: quotient bits 7 and 6
  // ---------------------------------------------------------------------------

  assign step_1a = restore_step({1'b0, first_dividend}, first_divisor);
  assign step_1b = restore_step(step_1a[18:0], first_divisor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      channel_1   <= '0;
      divisor_1   <= '0;
      remainder_1 <= '0;
      quotient_1  <= '0;
    end else begin
      valid_1     <= |waiting;
      channel_1   <= grant_channel;
      divisor_1   <= first_divisor;
      remainder_1 <= step_1b[18:0];
      quotient_1  <= {step_1a[19], step_1b[19]};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: quotient bits 5 and 4
  // ---------------------------------------------------------------------------

  assign step_2a = restore_step(remainder_1, divisor_1);
  assign step_2b = restore_step(step_2a[18:0], divisor_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2     <= 1'b0;
      channel_2   <= '0;
      divisor_2   <= '0;
      remainder_2 <= '0;
      quotient_2  <= '0;
    end else begin
      valid_2     <= valid_1;
      channel_2   <= channel_1;
      divisor_2   <= divisor_1;
      remainder_2 <= step_2b[18:0];
      quotient_2  <= {quotient_1, step_2a[19], step_2b[19]};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: quotient bits 3 and 2
  // ---------------------------------------------------------------------------

  assign step_3a = restore_step(remainder_2, divisor_2);
  assign step_3b = restore_step(step_3a[18:0], divisor_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3     <= 1'b0;
      channel_3   <= '0;
      divisor_3   <= '0;
      remainder_3 <= '0;
      quotient_3  <= '0;
    end else begin
      valid_3     <= valid_2;
      channel_3   <= channel_2;
      divisor_3   <= divisor_2;
      remainder_3 <= step_3b[18:0];
      quotient_3  <= {quotient_2, step_3a[19], step_3b[19]};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: quotient bits 1 and 0
  // ---------------------------------------------------------------------------

  assign step_4a  = restore_step(remainder_3, divisor_3);
  assign last_bit = {step_4a[18:0], 1'b0} >= {1'b0, divisor_3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4   <= 1'b0;
      channel_4 <= '0;
      quotient  <= '0;
    end else begin
      valid_4   <= valid_3;
      channel_4 <= channel_3;
      quotient  <= {quotient_3, step_4a[19], last_bit};
    end
  end

  assign done = valid_4 ? 4'b0001 << channel_4 : 4'b0000;

endmodule
