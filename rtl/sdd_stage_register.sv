// ----------------------------------------------------------------------
// sdd_stage_register.sv    Clock-gated pipeline register without reset
// ----------------------------------------------------------------------

module sdd_stage_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  sdd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
