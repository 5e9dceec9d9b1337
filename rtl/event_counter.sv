// ---------------------------------------------------------------------------
// event_counter.sv : 32-bit clock-gated event counter
// ---------------------------------------------------------------------------
module event_counter #(
  parameter bit SATURATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_in,
  output logic [31:0] count
);

  logic count_clock;
  logic enable;

  // The counter is clocked only on its events
  assign enable = event_in & ~(SATURATE & (&count));

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .clk_gated (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
