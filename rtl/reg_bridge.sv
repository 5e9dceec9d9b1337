// ---------------------------------------------------------------------------
// reg_bridge.sv : register access engine and configuration bus master
// ---------------------------------------------------------------------------
module reg_bridge #(
  parameter int FOLLOW = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            request_toggle,
  input  logic            request_write,
  input  logic [15:0]     request_addr,
  input  logic [31:0]     request_wdata,
  output logic            answer_toggle,
  output logic            core_running,
  output logic [31:0]     answer_rdata,

  output logic            top_write,
  output logic [7:0]      top_addr,
  output logic [31:0]     top_wdata,
  input  logic [31:0]     top_rdata,
  output logic            start_write,

  output logic            tclr_start,
  input  logic            tclr_done,

  output logic [3:0]        cbus_req,
  output logic              cbus_write,
  output logic [9:0]        cbus_addr,
  output logic [31:0]       cbus_wdata,
  input  logic [3:0]        cbus_ack,
  input  logic [3:0][31:0]  cbus_rdata
);

  localparam logic [7:0] TCLR_ADDR  = 8'h02;
  localparam logic [9:0] START_ADDR = 10'h004;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_BUS,
    WAIT_TCLR,
    FINISH
  } state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  state_t            state;
  logic              request_seen;
  logic              reset_seen;
  logic [FOLLOW-1:0] follow_delay;
  logic              follow;

  logic              access_write;
  logic [15:0]       access_addr;
  logic [31:0]       access_wdata;
  logic [3:0]        expected;
  logic [3:0]        answered;

  logic              is_top;
  logic              is_broadcast;
  logic [3:0]        group_hit;
  logic [3:0]        bus_mask;
  logic              is_tclr;
  logic [31:0]       bus_rdata;

  // ---------------------------------------------------------------------------
  // Toggle handshake
  // ---------------------------------------------------------------------------

  sync_bit u_request_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_seen)
  );

  sync_bit u_reset_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~rst_n),
    .q     (reset_seen)
  );

  // The answer toggle follows the request while the core is in reset and
  // for FOLLOW cycles after. It moves only once the reset has passed a
  // synchronizer, so the front end always sees core_running fall before
  // it sees the toggle move.
  always_ff @(posedge clk) begin
    follow_delay <= {follow_delay[FOLLOW-2:0], reset_seen};
  end

  assign follow = reset_seen | (|follow_delay);

  always_ff @(posedge clk) begin
    if (follow) begin
      answer_toggle <= request_seen;
    end else if (state == FINISH) begin
      answer_toggle <= ~answer_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= ~follow;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign is_top       = access_addr[15:8] == 8'h00;
  assign is_broadcast = (access_addr[15:12] == 4'h8) && (access_addr[11:10] == 2'b00);
  assign is_tclr      = is_top && (access_addr[7:0] == TCLR_ADDR) && access_write && access_wdata[0];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_hit[g] = (access_addr[15:12] == 4'(g + 1)) && (access_addr[11:10] == 2'b00);
    end
  end

  // A broadcast read returns group 0's word
  assign bus_mask = is_broadcast ? (access_write ? 4'b1111 : 4'b0001) : group_hit;

  assign top_addr    = access_addr[7:0];
  assign top_wdata   = access_wdata;
  assign top_write   = (state == DECODE) && is_top && access_write;
  assign start_write = (state == DECODE) && (|bus_mask) && access_write && (access_addr[9:0] == START_ADDR);
  assign tclr_start  = (state == DECODE) && is_tclr;

  assign cbus_write = access_write;
  assign cbus_addr  = access_addr[9:0];
  assign cbus_wdata = access_wdata;

  always_comb begin
    bus_rdata = 32'd0;
    for (int g = 0; g < 4; g++) begin
      if (expected[g] && cbus_ack[g]) begin
        bus_rdata = bus_rdata | cbus_rdata[g];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access engine
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      cbus_req <= 4'd0;
      expected <= 4'd0;
      answered <= 4'd0;
    end else begin
      cbus_req <= 4'd0;
      case (state)
        IDLE: begin
          if (!follow && request_seen != answer_toggle) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (|bus_mask) begin
            cbus_req <= bus_mask;
            expected <= bus_mask;
            answered <= 4'd0;
            state    <= WAIT_BUS;
          end else if (is_tclr) begin
            state <= WAIT_TCLR;
          end else begin
            state <= FINISH;
          end
        end
        WAIT_BUS: begin
          answered <= answered | (cbus_ack & expected);
          if ((answered | (cbus_ack & expected)) == expected) begin
            state <= FINISH;
          end
        end
        WAIT_TCLR: begin
          if (tclr_done) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The payload is held by the front end until the answer, so it is taken
  // once at the start of the access.
  always_ff @(posedge clk) begin
    if (state == IDLE && !follow && request_seen != answer_toggle) begin
      access_write <= request_write;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      answer_rdata <= (is_top && !access_write) ? top_rdata : 32'd0;
    end else if (state == WAIT_BUS && !access_write && (|(cbus_ack & expected))) begin
      answer_rdata <= bus_rdata;
    end
  end

endmodule
