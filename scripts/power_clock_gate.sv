// Simulation model of the kit's clock gate, from the state table of its Liberty.

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
