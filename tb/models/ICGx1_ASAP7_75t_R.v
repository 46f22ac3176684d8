// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v: behavioural clock gate for RTL simulation
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Transparent while the clock is low, so the enable is stable across the high phase
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
