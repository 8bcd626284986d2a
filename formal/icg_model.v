// ----------------------------------------------------------------------
// icg_model.v    Latch-based clock gate cell for formal runs
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  wire enable;
  wire enable_latched;

  assign enable = ENA | SE;

  // Open while CLK is low
  \$dlatch #(
    .WIDTH       (1),
    .EN_POLARITY (1'b0)
  ) latch (
    .EN (CLK),
    .D  (enable),
    .Q  (enable_latched)
  );

  assign GCLK = CLK & enable_latched;

endmodule
