// ============================================================================
// ICGx1_ASAP7_75t_L.v  Simulation stand-in for the kit clock gate
// ============================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
