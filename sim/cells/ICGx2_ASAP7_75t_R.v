// ============================================================================
// ICGx2_ASAP7_75t_R.v
// Zero-delay clock gate model for project simulations
// ============================================================================

module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
