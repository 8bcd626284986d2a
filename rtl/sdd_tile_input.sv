// ----------------------------------------------------------------------
// sdd_tile_input.sv    Tile input register and LLR fields
// ----------------------------------------------------------------------

module sdd_tile_input
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          cw_load,
  input  logic [CW_BITS-1:0]            cw_llr,
  input  logic [CFG_BITS-1:0]           cw_cfg,
  output logic [CODE_BITS-1:0]          hard,
  output logic [DATA_BITS-1:0]          data_hard,
  output logic [CODE_BITS*MAG_BITS-1:0] magnitude,
  output logic [CFG_BITS-1:0]           settings
);

  logic [CW_BITS-1:0] llr;

  sdd_stage_register #(
    .WIDTH (CW_BITS + CFG_BITS)
  ) u_register (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (cw_load),
    .d       ({cw_cfg, cw_llr}),
    .q       ({settings, llr})
  );

  // Sign is the hard decision, bits 2:0 the magnitude
  for (genvar j = 0; j < CODE_BITS; j++) begin : g_position
    assign hard[j]                          = llr[LLR_BITS*j + MAG_BITS];
    assign magnitude[MAG_BITS*j +: MAG_BITS] = llr[LLR_BITS*j +: MAG_BITS];
  end

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_data
    assign data_hard[i] = hard[data_position(i)];
  end

endmodule
