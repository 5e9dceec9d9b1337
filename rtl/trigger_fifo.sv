// ---------------------------------------------------------------------------
// trigger_fifo.sv : eight-record FIFO from sample to core clock
// ---------------------------------------------------------------------------
module trigger_fifo #(
  parameter int WIDTH = 67
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             reader_down,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             writer_down,
  input  logic             flush,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic [3:0]       written
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    for (int i = 0; i < 4; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  logic [WIDTH-1:0] storage [8];

  logic [3:0] wr_pointer;
  logic [3:0] wr_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_seen;
  logic [3:0] rd_gray_q;
  logic [3:0] rd_pointer_seen;
  logic       push;

  logic [3:0] rd_pointer;
  logic [3:0] rd_next;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_seen;
  logic [3:0] wr_gray_q;
  logic [3:0] wr_pointer_seen;
  logic [3:0] seen_previous;
  logic       advance;

  logic             head_load;
  logic             head_valid;
  logic             head_clk;
  logic [WIDTH-1:0] head;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  sync_bus #(
    .WIDTH (4)
  ) u_rd_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  // The extra register holds back a pointer that the read side's reset has
  // cleared, so that it arrives after reader_down, which is synchronized
  // alongside it.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_q <= '0;
    end else begin
      rd_gray_q <= rd_gray_seen;
    end
  end

  assign rd_pointer_seen = gray_to_binary(rd_gray_q);
  assign full            = reader_down || (wr_pointer ^ rd_pointer_seen) == 4'b1000;
  assign push            = write && !full;

  // While the read side is in reset the write pointer follows its pointer,
  // which empties the FIFO.
  assign wr_next = reader_down ? rd_pointer_seen : wr_pointer + {3'd0, push};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else begin
      wr_pointer <= wr_next;
      wr_gray    <= wr_next ^ (wr_next >> 1);
    end
  end

  // one clock gate per entry, opened by its write
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (push && wr_pointer[2:0] == 3'(e)),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_data;
      end
    end

    assign storage[e] = entry;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  sync_bus #(
    .WIDTH (4)
  ) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_q <= '0;
    end else begin
      wr_gray_q <= wr_gray_seen;
    end
  end

  assign wr_pointer_seen = gray_to_binary(wr_gray_q);
  assign empty           = rd_pointer == wr_pointer_seen;
  assign valid           = head_valid && !writer_down && !flush;
  assign read_data       = head;

  // A flush pops one record a cycle, so the Gray pointer still moves by one
  // step. While the write side is in reset both pointers return to zero.
  assign advance = (pop && valid) || (flush && !empty && !writer_down);
  assign rd_next = writer_down ? wr_pointer_seen : rd_pointer + {3'd0, advance};

  // The head is a register copy of the entry at the read pointer, so the
  // pointer decode and the storage multiplexer end here and not in the
  // reader's logic. It is copied only while the write pointer shows that
  // entry written, because any other entry can change on the sample clock.
  // After a pop the copy is not valid for one cycle, until it has been
  // taken from the next entry.
  assign head_load = !empty;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= !empty && !advance && !writer_down && !flush;
    end
  end

  clock_gate u_head_gate (
    .clk       (rd_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .clk_gated (head_clk)
  );

  always_ff @(posedge head_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      head <= '0;
    end else begin
      head <= storage[rd_pointer[2:0]];
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else begin
      rd_pointer <= rd_next;
      rd_gray    <= rd_next ^ (rd_next >> 1);
    end
  end

  // records that became visible this cycle
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      seen_previous <= '0;
    end else begin
      seen_previous <= wr_pointer_seen;
    end
  end

  assign written = writer_down ? 4'd0 : wr_pointer_seen - seen_previous;

endmodule
