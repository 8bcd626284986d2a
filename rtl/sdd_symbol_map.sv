// ----------------------------------------------------------------------
// sdd_symbol_map.sv    Symbol of each event slot and repeated positions
// ----------------------------------------------------------------------

module sdd_symbol_map
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic [LRP_COUNT*POSITION_BITS-1:0]  lrp_position,
  input  logic [CANDIDATES*POSITION_BITS-1:0] error_position,
  input  logic [CANDIDATES-1:0]               on_first_lrp,
  input  logic [CANDIDATES-1:1]               on_first_error,
  output logic [SLOTS*SYMBOL_INDEX_BITS-1:0]  slot_symbol,
  output logic [CANDIDATES-1:0]               error_distinct
);

  // Event slots: the least-reliable positions first, then the error
  // position of each candidate. The least-reliable positions differ from
  // each other; an error slot is distinct when no earlier slot holds the
  // same position.
  for (genvar x = 0; x < SLOTS; x++) begin : g_slot
    logic [POSITION_BITS-1:0] position;

    if (x < LRP_COUNT) begin : g_lrp
      assign position = lrp_position[POSITION_BITS*x +: POSITION_BITS];
    end
    else begin : g_error
      localparam int CANDIDATE = x - LRP_COUNT;

      logic [CANDIDATE+LRP_COUNT-1:0] repeated;

      for (genvar i = 0; i < LRP_COUNT; i++) begin : g_lrp
        assign repeated[CANDIDATE + i] = error_on_lrp(on_first_lrp, CANDIDATE, i);
      end

      for (genvar a = 0; a < CANDIDATE; a++) begin : g_earlier
        assign repeated[a] = errors_equal(on_first_error, a, CANDIDATE);
      end

      assign position                  = error_position[POSITION_BITS*CANDIDATE +: POSITION_BITS];
      assign error_distinct[CANDIDATE] = ~|repeated;
    end

    assign slot_symbol[SYMBOL_INDEX_BITS*x +: SYMBOL_INDEX_BITS] = SYMBOL_TABLE[SYMBOL_INDEX_BITS*position +: SYMBOL_INDEX_BITS];
  end

endmodule
