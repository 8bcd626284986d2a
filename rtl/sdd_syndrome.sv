// ----------------------------------------------------------------------
// sdd_syndrome.sv    Hamming syndrome and overall parity
// ----------------------------------------------------------------------

module sdd_syndrome
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic [CODE_BITS-1:0]     hard,
  output logic [POSITION_BITS-1:0] syndrome,
  output logic                     parity
);

  // Row b of the check matrix holds the positions with bit b set
  for (genvar b = 0; b < POSITION_BITS; b++) begin : g_row
    logic [CODE_BITS-1:0] row;
    for (genvar j = 0; j < CODE_BITS; j++) begin : g_column
      assign row[j] = 1'(j >> b);
    end
    assign syndrome[b] = ^(hard & row);
  end

  assign parity = ^hard;

endmodule
