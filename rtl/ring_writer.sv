// ---------------------------------------------------------------------------
// ring_writer.sv : one restored sample word per ring each sample
// ---------------------------------------------------------------------------
module ring_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][12:0] restored,
  input  logic [8:0]       address,
  output logic             ring_write,
  output logic [8:0]       ring_address,
  output logic [31:0]      ring0_data,
  output logic [31:0]      ring1_data
);

  // The macro's write port is driven from these registers alone. They have
  // no reset, and the write enable falls at the first clock edge of a sample
  // reset, so that the reset never reaches the macro between two edges.
  always_ff @(posedge clk) begin
    ring_write   <= rst_n;
    ring_address <= address;
    ring0_data   <= {16'(signed'(restored[1])), 16'(signed'(restored[0]))};
    ring1_data   <= {16'(signed'(restored[3])), 16'(signed'(restored[2]))};
  end

endmodule
