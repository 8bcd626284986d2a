// ----------------------------------------------------------------------
// sdd_pattern_decoder.sv    Test-pattern error positions and magnitude lookups
// ----------------------------------------------------------------------

module sdd_pattern_decoder
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic [CODEWORD_CYCLES-1:0]           phase,
  input  logic [CODE_BITS*MAG_BITS-1:0]        magnitude,
  input  logic [POSITION_BITS-1:0]             syndrome,
  input  logic                                 parity,
  input  logic [LRP_COUNT*POSITION_BITS-1:0]   lrp_position,
  output logic [CANDIDATES*POSITION_BITS-1:0]  error_position,
  output logic [CANDIDATES*LRP_COUNT-1:0]      error_on_lrp,
  output logic [ERROR_PAIRS-1:0]               errors_equal,
  output logic [CANDIDATES*MAG_BITS-1:0]       error_level
);

  // Candidate q is the odd-parity pattern of the pair 2q, 2q+1. Its
  // even-parity partner is valid only when it decodes to the same word,
  // so the pair is fully described by the odd pattern and its error
  // position.

  // ----------------------------------------------------------------------
  // Error positions
  // ----------------------------------------------------------------------

  for (genvar q = 0; q < CANDIDATES; q++) begin : g_candidate
    logic [POSITION_BITS-1:0] error;

    always_comb begin
      error = syndrome;
      for (int i = 0; i < LRP_COUNT; i++) begin
        if (in_test_set(parity, q, i)) begin
          error = error ^ lrp_position[POSITION_BITS*i +: POSITION_BITS];
        end
      end
    end

    for (genvar i = 0; i < LRP_COUNT; i++) begin : g_lrp
      assign error_on_lrp[LRP_COUNT*q + i] = error == lrp_position[POSITION_BITS*i +: POSITION_BITS];
    end

    assign error_position[POSITION_BITS*q +: POSITION_BITS] = error;
  end

  for (genvar b = 1; b < CANDIDATES; b++) begin : g_second
    for (genvar a = 0; a < b; a++) begin : g_first
      assign errors_equal[pair_index(a, b)] = error_position[POSITION_BITS*a +: POSITION_BITS] == error_position[POSITION_BITS*b +: POSITION_BITS];
    end
  end

  // ----------------------------------------------------------------------
  // Magnitude lookups
  // ----------------------------------------------------------------------

  // Unit u looks up candidate LOOKUP_UNITS*c + u in phase c. Phase 0 thus
  // serves the lowest candidates, whose test sets leave out any position
  // found late. Levels of phases before the last are held until the next
  // stage loads.
  logic [LOOKUP_UNITS*MAG_BITS-1:0] unit_level;

  for (genvar u = 0; u < LOOKUP_UNITS; u++) begin : g_unit
    logic [POSITION_BITS-1:0] lookup_position;

    always_comb begin
      lookup_position = '0;
      for (int c = 0; c < CODEWORD_CYCLES; c++) begin
        if (phase[c]) begin
          lookup_position = error_position[POSITION_BITS*(LOOKUP_UNITS*c + u) +: POSITION_BITS];
        end
      end
    end

    assign unit_level[MAG_BITS*u +: MAG_BITS] = magnitude[MAG_BITS*lookup_position +: MAG_BITS];
  end

  for (genvar c = 0; c < CODEWORD_CYCLES; c++) begin : g_phase
    localparam int FIRST = LOOKUP_UNITS * c;

    if (c < CODEWORD_CYCLES - 1) begin : g_held
      sdd_stage_register #(
        .WIDTH (LOOKUP_UNITS * MAG_BITS)
      ) u_level (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (phase[c]),
        .d       (unit_level),
        .q       (error_level[MAG_BITS*FIRST +: LOOKUP_UNITS*MAG_BITS])
      );
    end
    else begin : g_direct
      assign error_level[MAG_BITS*FIRST +: LOOKUP_UNITS*MAG_BITS] = unit_level;
    end
  end

endmodule
