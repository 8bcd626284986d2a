// ----------------------------------------------------------------------
// sdd_pattern_decoder.sv    Test-pattern error positions and magnitude lookups
// ----------------------------------------------------------------------

module sdd_pattern_decoder
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 prepare,
  input  logic [CODEWORD_CYCLES-1:0]           phase,
  input  logic [POSITION_BITS-1:0]             early_syndrome,
  input  logic                                 early_parity,
  input  logic [LRP_COUNT*POSITION_BITS-1:0]   early_lrp_position,
  input  logic [CODE_BITS*MAG_BITS-1:0]        magnitude,
  input  logic [POSITION_BITS-1:0]             syndrome,
  input  logic                                 parity,
  input  logic [LRP_COUNT*POSITION_BITS-1:0]   lrp_position,
  output logic [CANDIDATES*POSITION_BITS-1:0]  error_position,
  output logic [CANDIDATES-1:0]                on_first_lrp,
  output logic [CANDIDATES-1:1]                on_first_error,
  output logic [CANDIDATES*MAG_BITS-1:0]       error_level
);

  // Candidate q is the odd-parity pattern of the pair 2q, 2q+1. Its
  // even-parity partner is valid only when it decodes to the same word,
  // so the pair is fully described by the odd pattern and its error
  // position.

  // ----------------------------------------------------------------------
  // Error positions
  // ----------------------------------------------------------------------

  // Meetings of error positions with r0 and with the error position of
  // candidate 0 give all the others (see error_on_lrp, errors_equal).
  logic [POSITION_BITS-1:0] first_lrp;
  logic [POSITION_BITS-1:0] first_error;

  assign first_lrp   = lrp_position[POSITION_BITS-1:0];
  assign first_error = error_position[POSITION_BITS-1:0];

  for (genvar q = 0; q < CANDIDATES; q++) begin : g_candidate
    assign error_position[POSITION_BITS*q +: POSITION_BITS] = error_of(syndrome, parity, lrp_position, q);
    assign on_first_lrp[q]                                  = error_position[POSITION_BITS*q +: POSITION_BITS] == first_lrp;

    if (q > 0) begin : g_error
      assign on_first_error[q] = error_position[POSITION_BITS*q +: POSITION_BITS] == first_error;
    end
  end

  // ----------------------------------------------------------------------
  // Magnitude lookups
  // ----------------------------------------------------------------------

  // Unit u looks up candidate LOOKUP_UNITS*c + u in phase c, from a
  // position registered one cycle earlier. The positions of phase 0 are
  // prepared while the decode stage loads, from the input register side;
  // the lowest candidates need only the first least-reliable positions,
  // which are held by then. Levels of phases before the last are held
  // until the next stage loads.
  logic [LOOKUP_UNITS*MAG_BITS-1:0] unit_level;

  for (genvar u = 0; u < LOOKUP_UNITS; u++) begin : g_unit
    logic [POSITION_BITS-1:0] next_position;
    logic [POSITION_BITS-1:0] lookup_position;

    always_comb begin
      next_position = error_of(early_syndrome, early_parity, early_lrp_position, u);
      for (int c = 0; c < CODEWORD_CYCLES - 1; c++) begin
        if (phase[c]) begin
          next_position = error_position[POSITION_BITS*(LOOKUP_UNITS*(c + 1) + u) +: POSITION_BITS];
        end
      end
    end

    sdd_stage_register #(
      .WIDTH (POSITION_BITS)
    ) u_position (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (prepare | (|phase[CODEWORD_CYCLES-2:0])),
      .d       (next_position),
      .q       (lookup_position)
    );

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
