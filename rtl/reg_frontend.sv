// ---------------------------------------------------------------------------
// reg_frontend.sv : register port handshake and request toggle
// ---------------------------------------------------------------------------
module reg_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        toggle_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer_toggle,
  input  logic        core_running,
  input  logic [31:0] answer_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    BUSY,
    DONE
  } state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  state_t      state;
  state_t      state_next;
  logic        reissue;
  logic        answer_seen;
  logic        running_seen;
  logic        outstanding;
  logic        capture;

  // ---------------------------------------------------------------------------
  // Crossings from the core
  // ---------------------------------------------------------------------------

  // The answer toggle is followed through a front end reset, so its
  // synchronizer has no reset of its own.
  sync_bit u_answer_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  sync_bit u_running_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (running_seen)
  );

  assign outstanding = request_toggle ^ answer_seen;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // The payload is captured a cycle before the toggle moves. A reset that
  // lands on the toggle then either sends a complete request or none.
  always_comb begin
    state_next = state;
    capture    = 1'b0;
    case (state)
      IDLE: begin
        if (reg_req && !outstanding && running_seen) begin
          state_next = LAUNCH;
          capture    = 1'b1;
        end
      end
      LAUNCH: begin
        state_next = BUSY;
      end
      BUSY: begin
        if (running_seen && !outstanding) begin
          state_next = reissue ? LAUNCH : DONE;
        end
      end
      DONE: begin
        if (!reg_req) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // An access that the core reset cut short is sent again once the core
  // runs, because the core's answer toggle followed the request meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      reissue <= 1'b0;
    end else begin
      state <= state_next;
      if (state == BUSY && !running_seen) begin
        reissue <= 1'b1;
      end else if (state == LAUNCH) begin
        reissue <= 1'b0;
      end
    end
  end

  // The toggle and payload are not cleared by the front end reset. With the
  // state machine held in IDLE they keep an outstanding request, and a
  // matched toggle stays matched. Only a reset of both sides clears the
  // toggle, which gives it a known value after power-up.
  always_ff @(posedge clk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      request_toggle <= 1'b0;
    end else if (state == LAUNCH) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Port outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= (state_next == DONE) && running_seen;
      if (state == BUSY && state_next == DONE) begin
        reg_rdata <= answer_rdata;
      end
    end
  end

endmodule
