// ----------------------------------------------------------------------
// sdd_tile_output.sv    Corrected data, bypass and failure multiplexers
// ----------------------------------------------------------------------

module sdd_tile_output
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic [DATA_BITS-1:0]               data_hard,
  input  logic [CFG_BITS-1:0]                settings,
  input  logic [SYMBOLS*REL_BITS-1:0]        bypass_reliability,
  input  logic [SYMBOLS*REL_BITS-1:0]        reliability,
  input  logic [LRP_COUNT*POSITION_BITS-1:0] lrp_position,
  input  logic [LRP_COUNT-1:0]               flip_lrp,
  input  logic [POSITION_BITS-1:0]           flip_position,
  input  logic                               flip_error,
  input  logic                               corrected,
  input  logic                               failed,
  output logic [PAYLOAD_BITS-1:0]            payload
);

  logic                 bypass;
  logic                 decoded;
  logic [DATA_BITS-1:0] flip;

  assign bypass  = settings[BYPASS_BIT];
  assign decoded = ~bypass & ~failed;

  // ----------------------------------------------------------------------
  // Flips at the data positions
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_data
    localparam logic [POSITION_BITS-1:0] POSITION = POSITION_BITS'(data_position(i));

    logic [LRP_COUNT-1:0] hit;

    for (genvar k = 0; k < LRP_COUNT; k++) begin : g_lrp
      assign hit[k] = flip_lrp[k] & (lrp_position[POSITION_BITS*k +: POSITION_BITS] == POSITION);
    end

    assign flip[i] = (|hit) | (flip_error & (flip_position == POSITION));
  end

  // ----------------------------------------------------------------------
  // Payload
  // ----------------------------------------------------------------------

  logic [SYMBOLS*REL_BITS-1:0] symbol_reliability;

  always_comb begin
    if (bypass) begin
      symbol_reliability = bypass_reliability;
    end
    else if (failed) begin
      symbol_reliability = '0;
    end
    else begin
      symbol_reliability = reliability;
    end
  end

  assign payload[DATA_BITS-1:0]                   = data_hard ^ (flip & {DATA_BITS{decoded}});
  assign payload[DATA_BITS +: SYMBOLS*REL_BITS]   = symbol_reliability;
  assign payload[RES_CORRECTED - 1]               = decoded & corrected;
  assign payload[RES_FAILED - 1]                  = ~bypass & failed;

endmodule
