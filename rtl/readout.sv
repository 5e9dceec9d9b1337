// ---------------------------------------------------------------------------
// readout.sv : event buffer read pointer and event port
// ---------------------------------------------------------------------------
module readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block,
  input  logic        clear,
  input  logic [9:0]  commit_pointer,
  output logic [9:0]  accepted_pointer,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [63:0] pin_data,

  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [9:0]  read_pointer;
  logic [1:0]  in_flight;
  logic        read_issued;
  logic        pin_valid;
  logic        spare_valid;
  logic [63:0] spare_data;

  logic        take;
  logic        move;
  logic        load_port;
  logic        load_spare;
  logic        port_clock;
  logic        spare_clock;

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  // Two records at most between a read and the port, so the port register
  // and its spare can always take what the macro returns.
  assign rd_en   = ~block & (read_pointer != commit_pointer) & (in_flight != 2'd2);
  assign rd_addr = read_pointer[8:0];
  assign take    = evt_valid & evt_ready;
  assign move    = ~evt_valid | take;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer     <= 10'd0;
      accepted_pointer <= 10'd0;
    end else begin
      if (rd_en) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (take) begin
        accepted_pointer <= accepted_pointer + 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port register and spare
  // ---------------------------------------------------------------------------

  // in_flight drives the read enable, so it has no reset and is cleared by
  // the block that a readout reset raises at its first clock edge.
  always_ff @(posedge clk) begin
    if (block) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, rd_en} - {1'b0, take};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      pin_valid   <= 1'b0;
      evt_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (block) begin
      read_issued <= 1'b0;
      pin_valid   <= 1'b0;
      evt_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      read_issued <= rd_en;
      pin_valid   <= read_issued;
      if (move) begin
        evt_valid   <= spare_valid | pin_valid;
        spare_valid <= spare_valid & pin_valid;
      end else begin
        spare_valid <= spare_valid | pin_valid;
      end
    end
  end

  assign load_port  = move & (spare_valid | pin_valid);
  assign load_spare = pin_valid & (spare_valid | ~move);

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (load_port),
    .scan_en   (scan_en),
    .clk_gated (port_clock)
  );

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (load_spare),
    .scan_en   (scan_en),
    .clk_gated (spare_clock)
  );

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      evt_data <= 64'd0;
    end else begin
      evt_data <= spare_valid ? spare_data : pin_data;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= pin_data;
  end

endmodule
