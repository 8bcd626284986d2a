// ----------------------------------------------------------------------
// sdd_tile.sv    Chase decoder tile, one codeword per four cycles
// ----------------------------------------------------------------------

module sdd_tile
  import sdd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Codeword in
  input  logic [CW_BITS-1:0]     cw_llr,
  input  logic                   cw_load,
  input  logic [CFG_BITS-1:0]    cw_cfg,

  // Result out
  output logic [RESULT_BITS-1:0] res_data,

  // Scan
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

endmodule
