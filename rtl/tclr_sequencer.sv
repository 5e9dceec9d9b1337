// ---------------------------------------------------------------------------
// tclr_sequencer.sv : time-clear drain, load and restart
// ---------------------------------------------------------------------------
module tclr_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  output logic       done,

  output logic       tclr_halt,
  output logic [3:0] tclr_req,
  input  logic [3:0] tclr_ack,
  input  logic [3:0] tclr_idle,
  input  logic [3:0] smp_alive,

  input  logic       receivers_empty,
  input  logic       merger_idle,
  input  logic       stage_idle,
  input  logic       open_any,
  input  logic [9:0] fill,

  output logic       force_close,
  output logic       time_load,
  output logic [3:0] alive
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLOSE,
    LOAD,
    RESUME
  } state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  state_t     state;
  logic [3:0] acked;
  logic [3:0] idle;
  logic       drained;
  logic       loaded;

  // ---------------------------------------------------------------------------
  // Group status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 4'd0;
      idle  <= 4'd0;
      acked <= 4'd0;
    end else begin
      alive <= smp_alive;
      idle  <= tclr_idle;
      acked <= tclr_ack;
    end
  end

  // Groups without a running sample clock are skipped at every step
  assign drained = (&(idle | ~alive)) & receivers_empty & merger_idle & stage_idle;
  assign loaded  = &((acked ~^ tclr_req) | ~alive);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      tclr_req  <= 4'd0;
      tclr_halt <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= DRAIN;
            tclr_halt <= 1'b1;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (!open_any && fill == 10'd0) begin
            tclr_req <= tclr_req ^ alive;
            state    <= LOAD;
          end
        end
        LOAD: begin
          if (loaded) begin
            state <= RESUME;
          end
        end
        default: begin
          state     <= IDLE;
          tclr_halt <= 1'b0;
        end
      endcase
    end
  end

  assign force_close = state == CLOSE;
  assign time_load   = state == RESUME;
  assign done        = state == RESUME;

endmodule
