// ----------------------------------------------------------------------
// sdd_start_delay.sv    Start mark delay beside the tiles
// ----------------------------------------------------------------------

module sdd_start_delay #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start_in,
  output logic start_out
);

  logic [STAGES-1:0] line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= {line[STAGES-2:0], start_in};
    end
  end

  assign start_out = line[STAGES-1];

endmodule
