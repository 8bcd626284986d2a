// ----------------------------------------------------------------------
// sdd_symbol_map.sv    Symbols of the event positions and full coverage
// ----------------------------------------------------------------------

module sdd_symbol_map
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                load,
  input  logic [LRP_COUNT*POSITION_BITS-1:0]  lrp_position,
  input  logic [CANDIDATES*POSITION_BITS-1:0] error_position,
  input  logic [CANDIDATES*LRP_COUNT-1:0]     error_on_lrp,
  input  logic [ERROR_PAIRS-1:0]              errors_equal,
  output logic [SLOTS*4-1:0]                  slot_symbol,
  output logic [SYMBOLS-1:0]                  covered
);

  // Event slots: the least-reliable positions first, then the error
  // position of each candidate. A slot is distinct when no earlier slot
  // holds the same position.
  logic [SLOTS*4-1:0] symbol;
  logic [SLOTS-1:0]   distinct;
  logic [SLOTS-1:0]   held_distinct;

  for (genvar x = 0; x < SLOTS; x++) begin : g_slot
    logic [POSITION_BITS-1:0] position;

    if (x < LRP_COUNT) begin : g_lrp
      assign position    = lrp_position[POSITION_BITS*x +: POSITION_BITS];
      assign distinct[x] = 1'b1;
    end
    else begin : g_error
      localparam int CANDIDATE = x - LRP_COUNT;

      logic [CANDIDATE:0] repeated;

      assign repeated[CANDIDATE] = |error_on_lrp[LRP_COUNT*CANDIDATE +: LRP_COUNT];

      for (genvar a = 0; a < CANDIDATE; a++) begin : g_earlier
        assign repeated[a] = errors_equal[pair_index(a, CANDIDATE)];
      end

      assign position    = error_position[POSITION_BITS*CANDIDATE +: POSITION_BITS];
      assign distinct[x] = ~|repeated;
    end

    assign symbol[4*x +: 4] = SYMBOL_TABLE[4*position +: 4];
  end

  // Least-reliable slots are always distinct, so only the error slots'
  // flags are held.
  if (SLOTS >= SYMBOL_BITS) begin : g_distinct
    logic [CANDIDATES-1:0] error_distinct;

    sdd_stage_register #(
      .WIDTH (SLOTS * 4 + CANDIDATES)
    ) u_symbol (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (load),
      .d       ({distinct[SLOTS-1:LRP_COUNT], symbol}),
      .q       ({error_distinct, slot_symbol})
    );

    assign held_distinct = {error_distinct, {LRP_COUNT{1'b1}}};
  end
  else begin : g_symbol_only
    sdd_stage_register #(
      .WIDTH (SLOTS * 4)
    ) u_symbol (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (load),
      .d       (symbol),
      .q       (slot_symbol)
    );

    assign held_distinct = distinct;
  end

  // ----------------------------------------------------------------------
  // Coverage
  // ----------------------------------------------------------------------

  // A symbol is covered when every one of its data bits is an event
  // position, which takes SYMBOL_BITS distinct slots in it.
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  for (genvar t = 0; t < SYMBOLS; t++) begin : g_symbol
    if (SLOTS >= SYMBOL_BITS) begin : g_count
      logic [COUNT_BITS-1:0] count;

      always_comb begin
        count = '0;
        for (int x = 0; x < SLOTS; x++) begin
          if (held_distinct[x] && slot_symbol[4*x +: 4] == 4'(t)) begin
            count = count + 1'b1;
          end
        end
      end

      assign covered[t] = count >= COUNT_BITS'(SYMBOL_BITS);
    end
    else begin : g_never
      assign covered[t] = 1'b0;
    end
  end

endmodule
