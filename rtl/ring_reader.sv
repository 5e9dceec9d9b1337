// ---------------------------------------------------------------------------
// ring_reader.sv : window admission and sample ring read stream
// ---------------------------------------------------------------------------
module ring_reader #(
  parameter int WINDOW = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        trg_valid,
  input  logic [1:0]  trg_channel,
  input  logic [31:0] trg_trigger,
  output logic        trg_pop,
  input  logic [31:0] wc,

  output logic        record_ready,
  input  logic        window_start,
  output logic [15:0] ring_sample,

  output logic        ring_rd_en,
  output logic [8:0]  ring_rd_addr,
  input  logic [31:0] ring0_rd_data,
  input  logic [31:0] ring1_rd_data,

  output logic        lost_pulse
);

  // Ages below are wc - T, which is wc - S less 8.
  localparam logic [31:0] START_AGE     = 32'(WINDOW + 4 - 8);
  localparam logic [31:0] OVERWRITE_AGE = 32'(512 - 16 - 8);
  localparam logic [31:0] WRAP_AGE      = 32'hFFFF_FFF8;

  localparam int                    COUNT_BITS = $clog2(WINDOW);
  localparam logic [COUNT_BITS-1:0] LAST_READ  = COUNT_BITS'(WINDOW - 1);

  logic [31:0] age;
  logic        age_valid;
  logic        overwritten;
  logic        drop;

  logic [COUNT_BITS-1:0] reads_left;
  logic [1:0]  channel;
  logic [31:0] ring0_q;
  logic [31:0] ring1_q;

  // ---------------------------------------------------------------------------
  // Admission of the FIFO head
  // ---------------------------------------------------------------------------

  // Age of the head's trigger, one cycle old. It is not used in the cycle
  // after a pop, because it still belongs to the old head.
  always_ff @(posedge clk) begin
    age <= wc - trg_trigger;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_valid <= 1'b0;
    end else begin
      age_valid <= trg_valid && !trg_pop;
    end
  end

  // An age of -8 to -1 is a window start 0 to 7 samples old, which waits.
  assign overwritten  = age > OVERWRITE_AGE && age < WRAP_AGE;
  assign drop         = age_valid && trg_valid && (flush || overwritten);
  assign record_ready = age_valid && trg_valid && !flush && !overwritten && age >= START_AGE && age < WRAP_AGE;
  assign trg_pop      = drop || window_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pulse <= 1'b0;
    end else begin
      lost_pulse <= drop && !flush;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring read stream
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= '0;
      channel    <= '0;
    end else if (flush) begin
      reads_left <= '0;
    end else if (window_start) begin
      reads_left <= LAST_READ;
      channel    <= trg_channel;
    end else if (reads_left != '0) begin
      reads_left <= reads_left - 1'b1;
    end
  end

  // The read port flops have no reset. The enable falls at the first clock
  // edge of a core reset, so that the reset never reaches the macro between
  // two edges.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ring_rd_en <= 1'b0;
    end else if (window_start) begin
      ring_rd_en   <= 1'b1;
      ring_rd_addr <= trg_trigger[8:0] - 9'd8;
    end else if (reads_left != '0) begin
      ring_rd_addr <= ring_rd_addr + 9'd1;
    end else begin
      ring_rd_en <= 1'b0;
    end
  end

  // Read data is captured at the macro pins with nothing in front, because
  // the macro's clock-to-output leaves about 2 ns of the period.
  always_ff @(posedge clk) begin
    ring0_q <= ring0_rd_data;
    ring1_q <= ring1_rd_data;
  end

  always_comb begin
    case (channel)
      2'd0:    ring_sample = ring0_q[15:0];
      2'd1:    ring_sample = ring0_q[31:16];
      2'd2:    ring_sample = ring1_q[15:0];
      default: ring_sample = ring1_q[31:16];
    endcase
  end

endmodule
