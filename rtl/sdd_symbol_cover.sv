// ----------------------------------------------------------------------
// sdd_symbol_cover.sv    Symbols whose data bits are all event positions
// ----------------------------------------------------------------------

module sdd_symbol_cover
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic [SLOTS*SYMBOL_INDEX_BITS-1:0] slot_symbol,
  input  logic [CANDIDATES-1:0]              error_distinct,
  output logic [SYMBOLS-1:0]                 covered
);

  // A symbol is covered when SYMBOL_BITS distinct slots fall in it, which
  // takes at least that many slots.
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0] distinct;

  assign distinct = {error_distinct, {LRP_COUNT{1'b1}}};

  for (genvar t = 0; t < SYMBOLS; t++) begin : g_symbol
    if (SLOTS >= SYMBOL_BITS) begin : g_count
      logic [COUNT_BITS-1:0] count;

      always_comb begin
        count = '0;
        for (int x = 0; x < SLOTS; x++) begin
          count = count + COUNT_BITS'(distinct[x] && slot_symbol[SYMBOL_INDEX_BITS*x +: SYMBOL_INDEX_BITS] == SYMBOL_INDEX_BITS'(t));
        end
      end

      assign covered[t] = count >= COUNT_BITS'(SYMBOL_BITS);
    end
    else begin : g_never
      assign covered[t] = 1'b0;
    end
  end

endmodule
