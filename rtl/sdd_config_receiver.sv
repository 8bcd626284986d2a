// ----------------------------------------------------------------------
// sdd_config_receiver.sv    Core copy of the configuration
// ----------------------------------------------------------------------

module sdd_config_receiver
  import sdd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Handshake with the APB clock domain
  input  logic                request,
  input  logic [CFG_BITS-1:0] config_hold,
  output logic                acknowledge,
  output logic                resend,

  // Core copy
  output logic [CFG_BITS-1:0] config_stamp
);

  logic request_sync;
  logic take;
  logic load;

  // The request synchronizer and the acknowledge register are not reset,
  // so that a core reset leaves a transfer in flight to finish normally.
  // A request seen in reset is acknowledged without a load, and the resend
  // request then brings the registers' values back.
  sdd_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign take = request_sync & !acknowledge;
  assign load = take & rst_n;

  always_ff @(posedge clk) begin
    if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // All 24 bits load at one edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend       <= 1'b1;
      config_stamp <= CFG_DEFAULT;
    end else if (load) begin
      resend       <= 1'b0;
      config_stamp <= config_hold;
    end
  end

endmodule
