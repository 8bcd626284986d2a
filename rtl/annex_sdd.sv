// ----------------------------------------------------------------------
// annex_sdd.sv    Annex-SDD soft-output Chase decoder macro
// ----------------------------------------------------------------------

module annex_sdd
  import sdd_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // West LLR input
  input  logic [1023:0] in_llr,
  input  logic          in_valid,
  input  logic          in_start,

  // East decoded output
  output logic [287:0]  out_data,
  output logic          out_valid,
  output logic          out_start,

  // APB, north side
  input  logic          pclk,
  input  logic          presetn,
  input  logic [7:0]    apb_n_psel,
  input  logic          apb_n_penable,
  input  logic          apb_n_pwrite,
  input  logic [11:0]   apb_n_paddr,
  input  logic [31:0]   apb_n_pwdata,
  output logic [31:0]   apb_n_prdata,
  output logic          apb_n_pready,
  output logic          apb_n_pslverr,

  // APB, south side
  output logic          pclk_s,
  output logic          presetn_s,
  output logic [7:0]    apb_s_psel,
  output logic          apb_s_penable,
  output logic          apb_s_pwrite,
  output logic [11:0]   apb_s_paddr,
  output logic [31:0]   apb_s_pwdata,
  input  logic [31:0]   apb_s_prdata,
  input  logic          apb_s_pready,
  input  logic          apb_s_pslverr,

  // Scan
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

endmodule
