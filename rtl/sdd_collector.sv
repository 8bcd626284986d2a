// ----------------------------------------------------------------------
// sdd_collector.sv    Row registers gathering the tile results
// ----------------------------------------------------------------------

module sdd_collector
  import sdd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reset_pin_n,

  // Tile results and the delayed start mark
  input  logic [TILES-1:0][RESULT_BITS-1:0] tile_result,
  input  logic                              start_in,

  // Row to the deinterleaver
  output logic [ROW_BITS-1:0]               row_data,
  output logic                              row_start,
  output logic                              row_valid,

  // Corrected and uncorrectable flags of written beats, slot 0 in bit 0
  output logic [1:0]                        count_corrected,
  output logic [1:0]                        count_uncorrectable
);

  localparam int PAYLOAD_BITS = DATA_BITS + SYMBOLS * REL_BITS;
  localparam int FIELD_BITS   = SYMBOL_BITS + REL_BITS;

  logic [1:0][RESULT_BITS-1:0]  row_or;
  logic [1:0][PAYLOAD_BITS-1:0] row_payload;
  logic [1:0]                   row_valid_bits;
  logic [1:0]                   row_corrected;
  logic [1:0]                   row_uncorrectable;

  // Row OR, even tiles onto row 0 and odd tiles onto row 1
  always_comb begin
    row_or = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      row_or[tile % 2] = row_or[tile % 2] | tile_result[tile];
    end
  end

  // Row registers
  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      row_payload[row] <= row_or[row][PAYLOAD_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_bits    <= '0;
      row_corrected     <= '0;
      row_uncorrectable <= '0;
      row_start         <= 1'b0;
    end else begin
      for (int row = 0; row < 2; row++) begin
        row_valid_bits[row]    <= row_or[row][RES_VALID];
        row_corrected[row]     <= row_or[row][RES_CORRECTED];
        row_uncorrectable[row] <= row_or[row][RES_FAILED];
      end
      row_start <= start_in;
    end
  end

  assign row_valid = row_valid_bits[0];

  // Symbol 12*slot + t: ten data bits, then its reliability
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar t = 0; t < SYMBOLS; t++) begin : g_symbol
      localparam int BASE = (SYMBOLS * slot + t) * FIELD_BITS;

      assign row_data[BASE +: SYMBOL_BITS]          = row_payload[slot][SYMBOL_BITS*t +: SYMBOL_BITS];
      assign row_data[BASE+SYMBOL_BITS +: REL_BITS] = row_payload[slot][DATA_BITS+REL_BITS*t +: REL_BITS];
    end
  end

  // Count flags, registered beside the SRAM write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_corrected     <= '0;
      count_uncorrectable <= '0;
    end else begin
      count_corrected     <= row_corrected;
      count_uncorrectable <= row_uncorrectable;
    end
  end

  // Result checks. They wait for the reset pin as well as the internal
  // reset, because registers start random and the internal reset reaches
  // them only some edges after the pin.
  logic [1:0][PAIRS-1:0] tile_valid;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_valid[tile % 2][tile / 2] = tile_result[tile][RES_VALID];
    end
  end

  one_even_result : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1) $onehot0(tile_valid[0]));

  one_odd_result : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1) $onehot0(tile_valid[1]));

  rows_agree : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1) row_valid_bits[0] == row_valid_bits[1]);

  start_with_result : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1) row_start |-> row_valid);

endmodule
