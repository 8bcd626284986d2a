// ----------------------------------------------------------------------
// sdd_lrp_extract.sv    Least reliable available position of a codeword
// ----------------------------------------------------------------------

module sdd_lrp_extract
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic [CODE_BITS*MAG_BITS-1:0] magnitude,
  input  logic [CODE_BITS-1:0]          available,
  output logic [POSITION_BITS-1:0]      position,
  output logic [MAG_BITS-1:0]           level,
  output logic [CODE_BITS-1:0]          chosen
);

  // Tournament tree in heap order: node 1 is the root, node n has the
  // children 2n and 2n+1, and position j is leaf node CODE_BITS + j. The
  // left child holds the lower positions and wins on equal magnitude.
  // Magnitudes travel as thermometer codes (bit v set when the smallest
  // magnitude below the node is at most v, all clear when none is
  // available), so the minimum of two children is their OR.
  localparam int NODES = 2 * CODE_BITS;

  logic [LEVELS-1:0]        below      [1:NODES-1];
  logic [POSITION_BITS-1:0] index      [1:NODES-1];
  logic                     take_right [1:CODE_BITS-1];
  logic                     win        [1:NODES-1];

  // ----------------------------------------------------------------------
  // Leaves
  // ----------------------------------------------------------------------

  for (genvar j = 0; j < CODE_BITS; j++) begin : g_leaf
    for (genvar v = 0; v < LEVELS - 1; v++) begin : g_level
      assign below[CODE_BITS + j][v] = available[j] & (magnitude[MAG_BITS*j +: MAG_BITS] <= MAG_BITS'(v));
    end
    assign below[CODE_BITS + j][LEVELS-1] = available[j];
    assign index[CODE_BITS + j] = '0;
  end

  // ----------------------------------------------------------------------
  // Comparison nodes
  // ----------------------------------------------------------------------

  for (genvar n = 1; n < CODE_BITS; n++) begin : g_node
    localparam int HEIGHT = POSITION_BITS + 1 - $clog2(n + 1);
    localparam logic [POSITION_BITS-1:0] RIGHT_BIT = POSITION_BITS'(1 << (HEIGHT - 1));

    assign take_right[n] = |(below[2*n + 1] & ~below[2*n]);
    assign below[n]      = below[2*n] | below[2*n + 1];
    assign index[n]      = take_right[n] ? (index[2*n + 1] | RIGHT_BIT) : index[2*n];
  end

  // ----------------------------------------------------------------------
  // Winner
  // ----------------------------------------------------------------------

  assign win[1] = 1'b1;

  for (genvar n = 1; n < CODE_BITS; n++) begin : g_path
    assign win[2*n]     = win[n] & ~take_right[n];
    assign win[2*n + 1] = win[n] & take_right[n];
  end

  for (genvar j = 0; j < CODE_BITS; j++) begin : g_chosen
    assign chosen[j] = win[CODE_BITS + j];
  end

  assign position = index[1];

  // Thermometer to binary: the lowest set bit
  always_comb begin
    level = '0;
    for (int v = LEVELS - 1; v >= 0; v--) begin
      if (below[1][v]) begin
        level = MAG_BITS'(v);
      end
    end
  end

endmodule
