// ----------------------------------------------------------------------
// sdd_core_reset.sv    Core reset synchronizer and tile reset registers
// ----------------------------------------------------------------------

module sdd_core_reset
  import sdd_pkg::*;
(
  input  logic             clk,
  input  logic             async_rst_n,
  output logic             core_rst_n,
  output logic [TILES-1:0] tile_rst_n
);

  sdd_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .rst_n       (core_rst_n)
  );

  // Tile resets, one cycle behind the core. One register per tile lets
  // each be placed next to the tile that it drives.
  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{core_rst_n}};
  end

endmodule
