// ---------------------------------------------------------------------------
// window_entry.sv : clock-gated fields of one open window entry
// ---------------------------------------------------------------------------
module window_entry (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        alloc,
  input  logic        increment,
  input  logic        rebase,
  input  logic [31:0] alloc_trigger,
  input  logic [9:0]  alloc_start,

  output logic [31:0] trigger,
  output logic [9:0]  start,
  output logic [2:0]  count
);

  logic trigger_clock;
  logic start_clock;
  logic count_clock;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // The fields change only when a window opens, grows or is rebased, so each
  // group of fields runs on a clock gated by its own load condition.
  clock_gate u_trigger_gate (
    .clk       (clk),
    .enable    (alloc),
    .scan_en   (scan_en),
    .clk_gated (trigger_clock)
  );

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (alloc | rebase),
    .scan_en   (scan_en),
    .clk_gated (start_clock)
  );

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (alloc | rebase | (increment & (count != 3'd7))),
    .scan_en   (scan_en),
    .clk_gated (count_clock)
  );

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------

  always_ff @(posedge trigger_clock) begin
    trigger <= alloc_trigger;
  end

  always_ff @(posedge start_clock) begin
    start <= alloc ? alloc_start : 10'd0;
  end

  always_ff @(posedge count_clock) begin
    if (alloc) begin
      count <= 3'd1;
    end else if (rebase) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'd1;
    end
  end

endmodule
