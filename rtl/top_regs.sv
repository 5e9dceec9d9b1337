// ---------------------------------------------------------------------------
// top_regs.sv : strip top registers and counters
// ---------------------------------------------------------------------------
module top_regs #(
  parameter int WINDOW = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        start_write,

  input  logic        record_written,
  input  logic [3:0]  drop,
  input  logic [3:0]  horizon_valid,
  input  logic [3:0]  smp_alive,
  input  logic [9:0]  fill,

  output logic [4:0]  coinc_window,
  output logic [31:0] start_value
);

  localparam logic [31:0] ID_VALUE     = {16'h0001, 8'(WINDOW), 8'h10};
  localparam logic [4:0]  COINC_LIMIT  = 5'((WINDOW - 19 > 31) ? 31 : WINDOW - 19);

  localparam logic [7:0]  ID_ADDR      = 8'h00;
  localparam logic [7:0]  COINC_ADDR   = 8'h01;
  localparam logic [7:0]  STATUS_ADDR  = 8'h03;
  localparam logic [7:0]  RECORDS_ADDR = 8'h04;
  localparam logic [7:0]  DROPPED_ADDR = 8'h08;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [31:0] records;
  logic [31:0] dropped [4];
  logic [8:0]  fill_shown;
  logic [4:0]  coinc_written;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // A window above WINDOW - 19 could leave two windows of one channel open
  if (WINDOW - 19 >= 31) begin : gen_coinc_full
    assign coinc_written = wdata[4:0];
  end else begin : gen_coinc_limit
    assign coinc_written = (wdata[4:0] > COINC_LIMIT) ? COINC_LIMIT : wdata[4:0];
  end

  // START is a group register. The copy here follows every write to it, so
  // that a time-clear can set the merged time to the value the groups load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coinc_window <= 5'd0;
      start_value  <= 32'd0;
    end else begin
      if (write && addr == COINC_ADDR) begin
        coinc_window <= coinc_written;
      end
      if (start_write) begin
        start_value <= wdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  event_counter #(
    .SATURATE (1'b0)
  ) u_records (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .event_in (record_written),
    .count    (records)
  );

  for (genvar g = 0; g < 4; g++) begin : gen_dropped
    event_counter #(
      .SATURATE (1'b1)
    ) u_dropped (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .event_in (drop[g]),
      .count    (dropped[g])
    );
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  // The fill level is registered ahead of the mux, so that no read value
  // depends on the buffer pointers in the cycle that captures it. The
  // status field has nine bits, so a full buffer of 512 reads as 511.
  always_ff @(posedge clk) begin
    fill_shown <= fill[9] ? 9'h1FF : fill[8:0];
  end

  always_comb begin
    rdata = 32'd0;
    case (addr)
      ID_ADDR:          rdata = ID_VALUE;
      COINC_ADDR:       rdata = {27'd0, coinc_window};
      STATUS_ADDR:      rdata = {7'd0, fill_shown, 8'd0, smp_alive, horizon_valid};
      RECORDS_ADDR:     rdata = records;
      DROPPED_ADDR:     rdata = dropped[0];
      DROPPED_ADDR + 1: rdata = dropped[1];
      DROPPED_ADDR + 2: rdata = dropped[2];
      DROPPED_ADDR + 3: rdata = dropped[3];
      default:          rdata = 32'd0;
    endcase
  end

endmodule
