// ---------------------------------------------------------------------------
// sample_counter.sv : sample count, START load and core copy
// ---------------------------------------------------------------------------
module sample_counter (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_ready,
  input  logic        tclr_req,
  input  logic [31:0] start,
  output logic [31:0] count,
  output logic        count_load,
  output logic [5:0]  load_start,
  output logic        near_start,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        tclr_ack,
  output logic [31:0] wc
);

  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    for (int i = 0; i < 32; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  logic        request_seen;
  logic        request_taken;
  logic [2:0]  load_done;
  logic [31:0] count_gray;
  logic        load_taken;
  logic [4:0]  load_age;

  logic [31:0] gray_seen;
  logic        hold;

  // ---------------------------------------------------------------------------
  // Sample domain
  // ---------------------------------------------------------------------------

  sync_bit u_request_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (tclr_req),
    .q     (request_seen)
  );

  // Until smp_ready the taken toggle only follows the request, so a toggle
  // left over from before a sample reset loads nothing.
  assign count_load = smp_ready && request_seen != request_taken;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      request_taken <= 1'b0;
      load_done     <= '0;
      count         <= '0;
      count_gray    <= '0;
    end else begin
      request_taken <= request_seen;
      load_done     <= {load_done[1:0], request_taken};
      if (count_load) begin
        count <= start;
      end else begin
        count <= count + 32'd1;
      end
      count_gray <= count ^ (count >> 1);
    end
  end

  // The low bits of START are taken from the count in the sample after the
  // load, so that no new path leaves the core-domain START register.
  // near_start is high while the count lies 0 to 30 samples past START.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      load_taken <= 1'b0;
      load_age   <= '1;
      load_start <= '0;
    end else begin
      load_taken <= count_load;
      if (count_load) begin
        load_age <= '0;
      end else if (load_age != '1) begin
        load_age <= load_age + 5'd1;
      end
      if (load_taken) begin
        load_start <= count[5:0];
      end
    end
  end

  assign near_start = load_age != '1;

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  sync_bus #(
    .WIDTH (32)
  ) u_count_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (count_gray),
    .q     (gray_seen)
  );

  // The load toggle returns two samples after the Gray copy jumps, so every
  // bit of the jump has settled by the time the hold ends.
  sync_bit u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (load_done[2]),
    .q     (tclr_ack)
  );

  // A count that a sample reset cleared reaches wc no earlier than the
  // synchronized reset status that makes the FIFO and the fitter flush.
  assign hold = tclr_req != tclr_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wc <= '0;
    end else if (!hold) begin
      wc <= gray_to_binary(gray_seen);
    end
  end

endmodule
