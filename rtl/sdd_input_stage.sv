// ----------------------------------------------------------------------
// sdd_input_stage.sv    West input register
// ----------------------------------------------------------------------

module sdd_input_stage
  import sdd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Ports
  input  logic [2*CW_BITS-1:0] in_llr,
  input  logic                 in_valid,
  input  logic                 in_start,

  // Registered beat
  output logic [2*CW_BITS-1:0] llr,
  output logic                 valid,
  output logic                 start
);

  logic [1:0] slot_clk;

  // Beat valid, dropped while the core is in reset
  always_ff @(posedge clk) begin
    valid <= in_valid & rst_n;
  end

  // LLRs and start, loaded on valid beats only
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    sdd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (in_valid),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      llr[CW_BITS*slot +: CW_BITS] <= in_llr[CW_BITS*slot +: CW_BITS];
    end
  end

  always_ff @(posedge slot_clk[0]) begin
    start <= in_start;
  end

endmodule
