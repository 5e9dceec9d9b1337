// ---------------------------------------------------------------------------
// event_buffer.sv : 512-record event store with pointers and reset handshake
// ---------------------------------------------------------------------------
module event_buffer #(
  parameter int CORE_AGE = 12,
  parameter int RDO_AGE  = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rdo_clk,
  input  logic        rdo_rst_n,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic [9:0]  patch_addr,
  input  logic        oldest_valid,
  input  logic [9:0]  oldest_start,
  output logic [9:0]  write_pointer,
  output logic        rebase,
  output logic        record_written,
  output logic [9:0]  fill,

  output logic        read_block,
  output logic        read_clear,
  output logic [9:0]  commit_pointer,
  input  logic [9:0]  accepted_pointer,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] pin_data
);

  localparam logic [31:0] COINC_BIT = 32'h0200_0000;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Core side of the reset handshake
  logic                core_hold;
  logic [CORE_AGE-1:0] core_age;
  logic                core_answer;
  logic                core_sees_request;
  logic                core_sees_answer;
  logic                core_block;
  logic                core_clear;
  logic                core_own_clear;

  // Readout side of the reset handshake
  logic                rdo_hold;
  logic                rdo_hold_copy;
  logic [RDO_AGE-1:0]  rdo_age;
  logic                rdo_answer;
  logic                rdo_sees_request;
  logic                rdo_sees_answer;
  logic                rdo_own_clear;

  // Pointers, cleared only synchronously by the handshake
  logic [9:0]          commit_core;
  logic [9:0]          accepted_core;

  // Port A command, registered ahead of the macros
  logic                write_lo;
  logic                write_hi;
  logic [8:0]          write_addr;
  logic [63:0]         write_data;
  logic                write_patch;

  logic                full;
  logic                rec_fire;
  logic                patch_fire;
  logic [31:0]         mask_hi;
  logic [31:0]         read_lo;
  logic [31:0]         read_hi;
  logic                unused_patch_wrap;

  // ---------------------------------------------------------------------------
  // Reset handshake
  // ---------------------------------------------------------------------------

  // A side in reset holds its request until the other side has answered and
  // its own pointers are cleared. The other side answers while it sees the
  // request, blocking its port and clearing its own pointers. A request
  // trusts an answer only after it has been up for longer than the round
  // trip, because the answer to a previous request can still be in flight.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold <= 1'b1;
    end else if (core_own_clear) begin
      core_hold <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    core_age    <= {core_age[CORE_AGE-2:0], 1'b1} & {CORE_AGE{core_hold}};
    core_answer <= core_sees_request;
  end

  sync_bit u_core_sees_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rdo_hold),
    .q     (core_sees_request)
  );

  sync_bit u_core_sees_answer (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rdo_answer),
    .q     (core_sees_answer)
  );

  assign core_own_clear = core_hold & core_age[CORE_AGE-1] & core_sees_answer;
  assign core_clear     = core_own_clear | core_answer;
  assign core_block     = ~core_rst_n | core_hold | core_sees_request | core_answer;

  always_ff @(posedge rdo_clk or negedge rdo_rst_n) begin
    if (!rdo_rst_n) begin
      rdo_hold <= 1'b1;
    end else if (rdo_own_clear) begin
      rdo_hold <= 1'b0;
    end
  end

  always_ff @(posedge rdo_clk) begin
    rdo_age    <= {rdo_age[RDO_AGE-2:0], 1'b1} & {RDO_AGE{rdo_hold}};
    rdo_answer <= rdo_sees_request;
  end

  sync_bit u_rdo_sees_request (
    .clk   (rdo_clk),
    .rst_n (1'b1),
    .d     (core_hold),
    .q     (rdo_sees_request)
  );

  sync_bit u_rdo_sees_answer (
    .clk   (rdo_clk),
    .rst_n (1'b1),
    .d     (core_answer),
    .q     (rdo_sees_answer)
  );

  // The read block drives the macro's read enable, so it is built from flops
  // without reset. rdo_hold_copy follows rdo_hold but is set at the first
  // edge of a readout reset, which then blocks reads from that edge on.
  always_ff @(posedge rdo_clk) begin
    if (!rdo_rst_n) begin
      rdo_hold_copy <= 1'b1;
    end else if (rdo_own_clear) begin
      rdo_hold_copy <= 1'b0;
    end
  end

  assign rdo_own_clear = rdo_hold & rdo_age[RDO_AGE-1] & rdo_sees_answer;
  assign read_clear    = rdo_own_clear | rdo_answer;
  assign read_block    = rdo_hold_copy | rdo_sees_request | rdo_answer;
  assign rebase        = core_clear;

  // ---------------------------------------------------------------------------
  // Core pointers
  // ---------------------------------------------------------------------------

  assign fill        = write_pointer - accepted_core;
  assign full        = fill[9];
  assign patch_ready = ~core_block;
  assign patch_fire  = patch_valid & patch_ready;
  assign rec_ready   = ~core_block & ~patch_valid & ~full;
  assign rec_fire    = rec_valid & rec_ready;

  assign record_written = rec_fire;

  // The commit point holds while the core is blocked, so that a table
  // cleared by reset does not move it while the readout still reads it.
  always_ff @(posedge core_clk) begin
    accepted_core <= accepted_pointer;
    if (core_clear) begin
      write_pointer <= 10'd0;
      commit_core   <= 10'd0;
    end else begin
      if (rec_fire) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (!core_block) begin
        commit_core <= oldest_valid ? oldest_start : write_pointer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port A
  // ---------------------------------------------------------------------------

  // The port A flops have no reset. A core reset blocks both transfers, so
  // the write enables fall at its first clock edge.
  always_ff @(posedge core_clk) begin
    write_lo    <= rec_fire;
    write_hi    <= rec_fire | patch_fire;
    write_patch <= patch_fire;
    if (patch_fire) begin
      write_addr <= patch_addr[8:0];
      write_data <= {COINC_BIT, 32'd0};
    end else begin
      write_addr <= write_pointer[8:0];
      write_data <= rec_data;
    end
  end

  assign mask_hi           = write_patch ? COINC_BIT : 32'hFFFF_FFFF;
  assign unused_patch_wrap = patch_addr[9];

  sram_2p_512x32 u_event_lo (
    .wr_clk  (core_clk),
    .wr_en   (write_lo),
    .wr_addr (write_addr),
    .wr_data (write_data[31:0]),
    .wr_mask (32'hFFFF_FFFF),
    .rd_clk  (rdo_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_lo)
  );

  sram_2p_512x32 u_event_hi (
    .wr_clk  (core_clk),
    .wr_en   (write_hi),
    .wr_addr (write_addr),
    .wr_data (write_data[63:32]),
    .wr_mask (mask_hi),
    .rd_clk  (rdo_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_hi)
  );

  // ---------------------------------------------------------------------------
  // Port B
  // ---------------------------------------------------------------------------

  // Read data is captured at the macro pins on every edge, since the macro
  // output settles 6.6 ns after the clock.
  always_ff @(posedge rdo_clk) begin
    pin_data       <= {read_hi, read_lo};
    commit_pointer <= commit_core;
  end

endmodule
