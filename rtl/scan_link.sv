// ---------------------------------------------------------------------------
// scan_link.sv : head and tail registers of one group chain
// ---------------------------------------------------------------------------
module scan_link (
  input  logic clk,
  input  logic scan_en,
  input  logic scan_in,
  output logic group_scan_in,
  input  logic group_scan_out,
  output logic scan_out
);

  logic head;
  logic tail;

  // Both registers hold while scan_en is low, so that in functional mode
  // the end of a group's sample-domain chain never reaches the core domain.
  always_ff @(posedge clk) begin
    if (scan_en) begin
      head <= scan_in;
      tail <= group_scan_out;
    end
  end

  // The group's first chain flop takes the bit half a period after the head
  lockup_latch u_lockup (
    .clk (clk),
    .d   (head),
    .q   (group_scan_in)
  );

  assign scan_out = tail;

endmodule
