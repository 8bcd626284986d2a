// ----------------------------------------------------------------------
// sdd_bypass_reliability.sv    Quantized minimum input magnitude per symbol
// ----------------------------------------------------------------------

module sdd_bypass_reliability
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic [CODE_BITS*MAG_BITS-1:0] magnitude,
  input  logic [CFG_BITS-1:0]           settings,
  output logic [SYMBOLS*REL_BITS-1:0]   reliability
);

  logic [EXT_BITS-1:0] threshold [THRESHOLDS];

  assign threshold[0] = settings[CFG_T1 +: EXT_BITS];
  assign threshold[1] = settings[CFG_T2 +: EXT_BITS];
  assign threshold[2] = settings[CFG_T3 +: EXT_BITS];

  for (genvar t = 0; t < SYMBOLS; t++) begin : g_symbol

    // below[v]: some magnitude of the symbol is at most v
    logic [LEVELS-2:0] below;

    for (genvar v = 0; v < LEVELS - 1; v++) begin : g_level
      logic [SYMBOL_BITS-1:0] hit;
      for (genvar b = 0; b < SYMBOL_BITS; b++) begin : g_bit
        localparam int POSITION = data_position(SYMBOL_BITS*t + b);
        assign hit[b] = magnitude[MAG_BITS*POSITION +: MAG_BITS] <= MAG_BITS'(v);
      end
      assign below[v] = |hit;
    end

    // under[T]: the minimum is below T, so the minimum reaches T when it is clear
    logic [(1 << EXT_BITS)-1:0] under;
    logic [THRESHOLDS-1:0]      reached;

    assign under = {{((1 << EXT_BITS) - LEVELS){1'b1}}, below, 1'b0};

    for (genvar c = 0; c < THRESHOLDS; c++) begin : g_threshold
      assign reached[c] = ~under[threshold[c]];
    end

    assign reliability[REL_BITS*t +: REL_BITS] = REL_BITS'(reached[0]) + REL_BITS'(reached[1]) + REL_BITS'(reached[2]);
  end

endmodule
