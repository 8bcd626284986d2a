// ----------------------------------------------------------------------
// sdd_reliability.sv    Symbol reliability from the slot threshold tests
// ----------------------------------------------------------------------

module sdd_reliability
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic [SLOTS*SYMBOL_INDEX_BITS-1:0] slot_symbol,
  input  logic [SYMBOLS-1:0]                 covered,
  input  logic [SLOTS*THRESHOLDS-1:0]        slot_reached,
  input  logic [CFG_BITS-1:0]                settings,
  output logic [SYMBOLS*REL_BITS-1:0]        reliability
);

  // The symbol minimum reaches a threshold when every bit of the symbol
  // does. Bits at no event position take beta, and a symbol has such a
  // bit unless it is covered.
  logic [EXT_BITS-1:0]   threshold [THRESHOLDS];
  logic [EXT_BITS-1:0]   beta;
  logic [THRESHOLDS-1:0] beta_reached;

  assign threshold[0] = settings[CFG_T1 +: EXT_BITS];
  assign threshold[1] = settings[CFG_T2 +: EXT_BITS];
  assign threshold[2] = settings[CFG_T3 +: EXT_BITS];
  assign beta         = settings[BETA_LSB +: EXT_BITS];

  for (genvar c = 0; c < THRESHOLDS; c++) begin : g_beta
    assign beta_reached[c] = beta >= threshold[c];
  end

  for (genvar t = 0; t < SYMBOLS; t++) begin : g_symbol
    logic [SLOTS-1:0]      member;
    logic [THRESHOLDS-1:0] reached;

    for (genvar x = 0; x < SLOTS; x++) begin : g_slot
      assign member[x] = slot_symbol[SYMBOL_INDEX_BITS*x +: SYMBOL_INDEX_BITS] == SYMBOL_INDEX_BITS'(t);
    end

    for (genvar c = 0; c < THRESHOLDS; c++) begin : g_threshold
      logic [SLOTS-1:0] slot_pass;

      for (genvar x = 0; x < SLOTS; x++) begin : g_slot
        assign slot_pass[x] = ~member[x] | slot_reached[THRESHOLDS*x + c];
      end

      assign reached[c] = (&slot_pass) & (covered[t] | beta_reached[c]);
    end

    assign reliability[REL_BITS*t +: REL_BITS] = REL_BITS'(reached[0]) + REL_BITS'(reached[1]) + REL_BITS'(reached[2]);
  end

endmodule
