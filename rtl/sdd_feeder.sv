// ----------------------------------------------------------------------
// sdd_feeder.sv    Round-robin dispatch onto the two tile buses
// ----------------------------------------------------------------------

module sdd_feeder
  import sdd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset_pin_n,
  input  logic                 scan_en,

  // Registered beat
  input  logic [2*CW_BITS-1:0] llr,
  input  logic                 valid,
  input  logic                 start,

  // Core copy of the configuration
  input  logic [CFG_BITS-1:0]  config_stamp,

  // Bus A to the even tiles, bus B to the odd tiles
  output logic [CW_BITS-1:0]   bus_a_llr,
  output logic [CFG_BITS-1:0]  bus_a_config,
  output logic [CW_BITS-1:0]   bus_b_llr,
  output logic [CFG_BITS-1:0]  bus_b_config,
  output logic [TILES-1:0]     tile_load,

  // Start into the delay line
  output logic                 start_out
);

  localparam int PAIR_BITS = $clog2(PAIRS);

  logic [PAIR_BITS-1:0] pair;
  logic                 bus_a_clk;
  logic                 bus_b_clk;

  // Pair pointer and load strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair      <= '0;
      tile_load <= '0;
      start_out <= 1'b0;
    end else begin
      if (valid) begin
        pair <= pair + 1'b1;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        tile_load[tile] <= valid && (pair == PAIR_BITS'(tile / 2));
      end
      start_out <= valid & start;
    end
  end

  // Bus registers, loaded on valid beats only
  sdd_clock_gate u_bus_a_gate (
    .clk       (clk),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (bus_a_clk)
  );

  sdd_clock_gate u_bus_b_gate (
    .clk       (clk),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (bus_b_clk)
  );

  always_ff @(posedge bus_a_clk) begin
    bus_a_llr    <= llr[CW_BITS-1:0];
    bus_a_config <= config_stamp;
  end

  always_ff @(posedge bus_b_clk) begin
    bus_b_llr    <= llr[2*CW_BITS-1:CW_BITS];
    bus_b_config <= config_stamp;
  end

  // Each tile loads at most once in any four cycles. The check waits for
  // the reset pin as well, because registers start random.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_spacing
    load_spacing : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1)
      tile_load[tile] |-> !$past(tile_load[tile], 1) && !$past(tile_load[tile], 2) && !$past(tile_load[tile], 3));
  end

endmodule
