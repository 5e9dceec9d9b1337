// ---------------------------------------------------------------------------
// link_receiver.sv : group event link skid buffer and drop count
// ---------------------------------------------------------------------------
module link_receiver #(
  parameter logic [1:0] GROUP = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] link_data,
  input  logic [31:0] link_trigger,
  input  logic        link_last,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [31:0] link_horizon,
  input  logic        link_horizon_valid,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [31:0] head_trigger,
  output logic        head_last,
  input  logic        head_pop,
  output logic [31:0] horizon,
  output logic        horizon_valid,
  input  logic        discard,
  output logic        drop
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic        ready_q;
  logic [1:0]  head_loaded;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [31:0] spare_trigger;
  logic        spare_last;

  logic [63:0] in_data;
  logic [1:0]  unused_group_bits;
  logic        accept;
  logic        take;
  logic        release_head;
  logic        spare_valid_next;
  logic        load_head;
  logic        load_spare;
  logic        head_clock;
  logic        spare_clock;
  logic        head_stale;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // Records of a group whose horizon is not valid, and heads that the merger
  // discards, leave the head unsent and are counted.
  assign accept           = link_valid & ready_q;
  assign drop             = head_valid & (~horizon_valid | head_stale);
  assign take             = head_valid & (head_pop | ~horizon_valid | head_stale);
  assign release_head     = ~head_valid | take;
  assign spare_valid_next = ~release_head & (spare_valid | accept);

  assign link_ready = ready_q;

  // Global channel 4g + c
  assign in_data           = {GROUP, link_data[61:0]};
  assign unused_group_bits = link_data[63:62];

  // ---------------------------------------------------------------------------
  // Stale head
  // ---------------------------------------------------------------------------

  // The merger decides on a head two edges before its discard arrives. A head
  // loaded at either of those edges is not the one that it decided on, so the
  // discard is ignored and the merger decides again on the new head.
  assign head_stale = discard & ~|head_loaded;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      head_valid    <= 1'b0;
      head_loaded   <= 2'b00;
      spare_valid   <= 1'b0;
      horizon_valid <= 1'b0;
    end else begin
      ready_q       <= ~spare_valid_next;
      spare_valid   <= spare_valid_next;
      horizon_valid <= link_horizon_valid;
      head_loaded   <= {head_loaded[0], load_head};
      if (release_head) begin
        head_valid <= spare_valid | accept;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------

  assign load_head  = release_head & (spare_valid | accept);
  assign load_spare = ~release_head & accept;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .clk_gated (head_clock)
  );

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (load_spare),
    .scan_en   (scan_en),
    .clk_gated (spare_clock)
  );

  always_ff @(posedge clk) begin
    horizon <= link_horizon;
  end

  always_ff @(posedge head_clock) begin
    head_data    <= spare_valid ? spare_data : in_data;
    head_trigger <= spare_valid ? spare_trigger : link_trigger;
    head_last    <= spare_valid ? spare_last : link_last;
  end

  always_ff @(posedge spare_clock) begin
    spare_data    <= in_data;
    spare_trigger <= link_trigger;
    spare_last    <= link_last;
  end

endmodule
