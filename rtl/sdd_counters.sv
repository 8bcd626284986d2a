// ----------------------------------------------------------------------
// sdd_counters.sv    Codeword counters and their snapshot handshake
// ----------------------------------------------------------------------

module sdd_counters (
  input  logic        clk,
  input  logic        rst_n,

  // Count flags of written beats, slot 0 in bit 0
  input  logic [1:0]  count_corrected,
  input  logic [1:0]  count_uncorrectable,

  // Snapshot and clear handshake with the APB clock domain
  input  logic        request,
  input  logic [1:0]  request_clear,
  output logic        acknowledge,
  output logic [31:0] corrected_snapshot,
  output logic [31:0] uncorrectable_snapshot,
  output logic        snapshot_error
);

  logic [1:0]  corrected_west;
  logic [1:0]  uncorrectable_west;
  logic        request_sync;
  logic        service;
  logic        interrupted;
  logic [1:0]  clear;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;

  // Flags, one more register on the way west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_west     <= '0;
      uncorrectable_west <= '0;
    end else begin
      corrected_west     <= count_corrected;
      uncorrectable_west <= count_uncorrectable;
    end
  end

  // Counters
  sdd_saturating_counter #(
    .WIDTH (32)
  ) u_corrected (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (corrected_west),
    .clear  (clear[0]),
    .count  (corrected)
  );

  sdd_saturating_counter #(
    .WIDTH (32)
  ) u_uncorrectable (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (uncorrectable_west),
    .clear  (clear[1]),
    .count  (uncorrectable)
  );

  // Handshake. The request synchronizer and the acknowledge register are
  // not reset, so that a core reset never repeats or drops an answer that
  // the APB side is waiting for. A request seen in reset is answered with
  // the error bit.
  sdd_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign service = request_sync & !acknowledge;

  always_ff @(posedge clk) begin
    if (service) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Marks a request that was pending across a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interrupted <= 1'b1;
    end else if (!request_sync) begin
      interrupted <= 1'b0;
    end
  end

  assign clear = request_clear & {2{service & rst_n & !interrupted}};

  // Snapshots, held until the next request
  always_ff @(posedge clk) begin
    if (service) begin
      corrected_snapshot     <= corrected;
      uncorrectable_snapshot <= uncorrectable;
      snapshot_error         <= interrupted | !rst_n;
    end
  end

endmodule
