// Integrated clock gate behind a common wrapper.
module blff_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,   // opens the gate for scan
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
