// ----------------------------------------------------------------------
// sdd_lrp_search.sv    Least-reliable positions in order, one per cycle
// ----------------------------------------------------------------------

module sdd_lrp_search
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               cw_load,
  input  logic [CODEWORD_CYCLES:0]           cycle,
  input  logic [CODE_BITS*MAG_BITS-1:0]      magnitude,
  input  logic [CODE_BITS*MAG_BITS-1:0]      held_magnitude,
  output logic [LRP_COUNT*POSITION_BITS-1:0] position,
  output logic [LRP_COUNT*MAG_BITS-1:0]      level
);

  // One extraction runs in each cycle after the input register loads
  // (cycle is one-hot), on the positions not yet taken. The taken mask is
  // cleared by the same edge that loads the input register, which keeps
  // the 128 leaves free of a first-cycle select.
  logic [CODE_BITS-1:0]     taken;
  logic [CODE_BITS-1:0]     chosen;
  logic [POSITION_BITS-1:0] found;
  logic [MAG_BITS-1:0]      found_level;

  sdd_lrp_extract u_extract (
    .magnitude (magnitude),
    .available (~taken),
    .position  (found),
    .level     (found_level),
    .chosen    (chosen)
  );

  sdd_stage_register #(
    .WIDTH (CODE_BITS)
  ) u_taken (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (cw_load | (|cycle[EARLY_LRPS-2:0])),
    .d       (cw_load ? '0 : taken | chosen),
    .q       (taken)
  );

  // ----------------------------------------------------------------------
  // Early positions
  // ----------------------------------------------------------------------

  // Positions found before the last cycle are held until the decode stage
  // loads; the last one goes there directly.
  for (genvar k = 0; k < EARLY_LRPS; k++) begin : g_early
    if (k < CODEWORD_CYCLES - 1) begin : g_held
      sdd_stage_register #(
        .WIDTH (POSITION_BITS + MAG_BITS)
      ) u_found (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (cycle[k]),
        .d       ({found_level, found}),
        .q       ({level[MAG_BITS*k +: MAG_BITS], position[POSITION_BITS*k +: POSITION_BITS]})
      );
    end
    else begin : g_direct
      assign position[POSITION_BITS*k +: POSITION_BITS] = found;
      assign level[MAG_BITS*k +: MAG_BITS]              = found_level;
    end
  end

  // ----------------------------------------------------------------------
  // Late positions
  // ----------------------------------------------------------------------

  // With more positions than cycles, the rest are found in the cycle after
  // the decode stage loads, from its copy of the magnitudes, and held for
  // the decode stage's four cycles.
  if (LATE_LRPS > 0) begin : g_late
    logic [CODE_BITS-1:0] late_taken;
    logic [CODE_BITS-1:0] available [LATE_LRPS+1];

    sdd_stage_register #(
      .WIDTH (CODE_BITS)
    ) u_late_taken (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (cycle[CODEWORD_CYCLES-1]),
      .d       (taken | chosen),
      .q       (late_taken)
    );

    assign available[0] = ~late_taken;

    for (genvar k = 0; k < LATE_LRPS; k++) begin : g_extract
      localparam int SLOT = EARLY_LRPS + k;

      logic [CODE_BITS-1:0]     late_chosen;
      logic [POSITION_BITS-1:0] late_found;
      logic [MAG_BITS-1:0]      late_level;

      sdd_lrp_extract u_extract (
        .magnitude (held_magnitude),
        .available (available[k]),
        .position  (late_found),
        .level     (late_level),
        .chosen    (late_chosen)
      );

      assign available[k + 1] = available[k] & ~late_chosen;

      sdd_stage_register #(
        .WIDTH (POSITION_BITS + MAG_BITS)
      ) u_found (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (cycle[CODEWORD_CYCLES]),
        .d       ({late_level, late_found}),
        .q       ({level[MAG_BITS*SLOT +: MAG_BITS], position[POSITION_BITS*SLOT +: POSITION_BITS]})
      );
    end
  end

endmodule
