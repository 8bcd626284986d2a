// ----------------------------------------------------------------------
// sdd_pkg.sv    Shared constants of the Annex-SDD decoder
// ----------------------------------------------------------------------

package sdd_pkg;

  // Code
  localparam int CODE_BITS     = 128;
  localparam int DATA_BITS     = 120;
  localparam int LLR_BITS      = 4;
  localparam int MAG_BITS      = 3;
  localparam int SYMBOL_BITS   = 10;
  localparam int SYMBOLS       = 12;
  localparam int REL_BITS      = 2;

  // Chase search
  localparam int TEST_PATTERNS = 32;
  localparam int LRP_COUNT     = $clog2(TEST_PATTERNS);
  localparam int METRIC_BITS   = 7;
  localparam int EXT_BITS      = 4;

  // Tile interface
  localparam int CW_BITS       = CODE_BITS * LLR_BITS;
  localparam int CFG_BITS      = 24;
  localparam int RESULT_BITS   = DATA_BITS + SYMBOLS * REL_BITS + 3;
  localparam int RES_VALID     = 144;
  localparam int RES_CORRECTED = 145;
  localparam int RES_FAILED    = 146;

  // Configuration stamp fields
  localparam int CFG_BYPASS    = 0;
  localparam int CFG_BETA      = 1;
  localparam int CFG_T1        = 5;
  localparam int CFG_T2        = 9;
  localparam int CFG_T3        = 13;
  localparam int CFG_LIMIT     = 17;

  localparam logic [CFG_BITS-1:0] CFG_DEFAULT = {7'd10, 4'd10, 4'd6, 4'd3, 4'd12, 1'b0};

  // Latency in clk edges
  localparam int TILE_LATENCY   = 18;
  localparam int DECODE_LATENCY = TILE_LATENCY + 4;

  // Top
  localparam int TILES         = 8;
  localparam int PAIRS         = TILES / 2;
  localparam int ROW_BITS      = 2 * SYMBOLS * (SYMBOL_BITS + REL_BITS);
  localparam int SRAM_COLUMNS  = 5;
  localparam int SRAM_WORDS    = 128;
  localparam int SRAM_WIDTH    = 64;
  localparam int SCAN_CHAINS   = 17;

  // APB register offsets, word index on paddr[11:2]
  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_CTRL          = 10'h001;
  localparam logic [9:0] REG_THRESH        = 10'h002;
  localparam logic [9:0] REG_BETA          = 10'h003;
  localparam logic [9:0] REG_STATUS        = 10'h004;
  localparam logic [9:0] REG_CORRECTED     = 10'h005;
  localparam logic [9:0] REG_UNCORRECTABLE = 10'h006;
  localparam logic [9:0] REG_CLEAR         = 10'h007;
  localparam logic [9:0] REG_LIMIT         = 10'h008;

  localparam logic [15:0] ID_CODE     = 16'h5DD0;
  localparam logic [7:0]  ID_REVISION = 8'h01;

endpackage
