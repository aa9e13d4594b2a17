// Core reset synchronizer: asserted and released on clock edges.
module blff_core_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,   // scan takes the reset straight from its pin
  output logic sync_rst_n
);

  // No asynchronous clear here: the core must enter reset on a clock edge,
  // so that a reset never cuts an SRAM access short (see doc/plan.rst).
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign sync_rst_n = test_mode ? async_rst_n : stage3;

endmodule
