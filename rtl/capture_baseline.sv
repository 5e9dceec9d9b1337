// ---------------------------------------------------------------------------
// capture_baseline.sv : sample pin registers and baseline restore
// ---------------------------------------------------------------------------
module capture_baseline (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [47:0]      smp_data,
  input  logic [3:0]       smp_ovr,

  input  logic [3:0]       channel_enable,
  input  logic [3:0]       bl_shift,
  input  logic [11:0]      bl_gate,
  input  logic [3:0]       cfd_idle,

  output logic [3:0][12:0] restored,
  output logic [3:0][12:0] restored_next,
  output logic [3:0]       overrange,
  output logic [3:0]       active
);

  logic [47:0] pin_data;
  logic [3:0]  pin_ovr;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // The pin registers have no reset. The sample clock runs while its reset
  // is held, so they carry a real sample when the reset ends and the first
  // sample restored after it is a real one.
  always_ff @(posedge clk) begin
    pin_data <= smp_data;
    pin_ovr  <= smp_ovr;
  end

  // flags aligned with the restored samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrange <= '0;
      active    <= '0;
    end else begin
      overrange <= pin_ovr;
      active    <= channel_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Baseline restore
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [11:0]        sample;
    logic [19:0]        base;
    logic               first;
    logic               reload;
    logic [12:0]        level;
    logic [12:0]        level_q;
    logic               below_gate;
    logic signed [20:0] error;
    logic [19:0]        correction;
    logic [19:0]        tracked;

    assign sample     = pin_data[12*c +: 12];
    assign level      = {1'b0, sample} - {1'b0, base[19:8]};
    assign below_gate = $signed(level) < $signed({1'b0, bl_gate});
    assign error      = $signed({1'b0, sample, 8'd0}) - $signed({1'b0, base});
    assign correction = 20'(error >>> bl_shift);
    assign tracked    = base + correction;

    // A disabled channel, and the first sample after reset or enable, loads
    // the baseline from the sample and gives a restored value of 0.
    assign reload = !channel_enable[c] || first;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base  <= '0;
        first <= 1'b1;
      end else if (reload) begin
        base  <= {sample, 8'd0};
        first <= !channel_enable[c];
      end else if (below_gate && cfd_idle[c]) begin
        base <= tracked;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level_q <= '0;
      end else begin
        level_q <= restored_next[c];
      end
    end

    assign restored_next[c] = reload ? 13'd0 : level;
    assign restored[c]      = level_q;
  end

endmodule
