// ----------------------------------------------------------------------
// sdd_config_sender.sv    Configuration transfer, APB clock side
// ----------------------------------------------------------------------

module sdd_config_sender
  import sdd_pkg::*;
(
  input  logic                pclk,
  input  logic                rst_n,

  // Registers
  input  logic [CFG_BITS-1:0] config_shadow,
  input  logic                config_write,
  output logic                pending,

  // Handshake with the core clock domain
  input  logic                resend,
  input  logic                acknowledge,
  output logic                request,
  output logic [CFG_BITS-1:0] config_hold
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_WAIT_ACK,
    SEND_WAIT_DROP
  } send_state_t;

  logic        resend_sync;
  logic        acknowledge_sync;
  logic        dirty;
  logic        send;
  send_state_t state;

  sdd_sync u_resend_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (resend),
    .sync_out (resend_sync)
  );

  // The acknowledge is followed through an APB reset, and the handshake
  // registers below have no reset. A transfer in flight at an APB reset
  // therefore ends normally, and no request is ever dropped before its
  // acknowledge, so none can be answered late.
  sdd_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign send    = rst_n && (state == SEND_IDLE) && (dirty || resend_sync);
  assign pending = dirty || (state != SEND_IDLE) || resend_sync;

  // A write in the cycle that starts a transfer keeps dirty set, so the
  // newer value follows in a second transfer.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      dirty <= 1'b1;
    end else if (config_write) begin
      dirty <= 1'b1;
    end else if (send) begin
      dirty <= 1'b0;
    end
  end

  // The request follows the state in every cycle, so that no start state
  // can hold it high against the acknowledge. The unused code waits as
  // WAIT_DROP does.
  always_ff @(posedge pclk) begin
    case (state)
      SEND_IDLE: begin
        request <= send;
        if (send) begin
          state <= SEND_WAIT_ACK;
        end
      end
      SEND_WAIT_ACK: begin
        request <= !acknowledge_sync;
        if (acknowledge_sync) begin
          state <= SEND_WAIT_DROP;
        end
      end
      default: begin
        request <= 1'b0;
        if (!acknowledge_sync) begin
          state <= SEND_IDLE;
        end
      end
    endcase
  end

  // Held stamp, stable while the request is high
  always_ff @(posedge pclk) begin
    if (send) begin
      config_hold <= config_shadow;
    end
  end

endmodule
