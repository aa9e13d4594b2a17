// Two-stage synchronizer model that resolves a sample late at random.
module blff_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] previous_in;

  // A sample takes either the input now or the input at the previous edge.
  // Both are values that the source really held, so a Gray count stays one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1      <= '0;
      sync_out    <= '0;
      previous_in <= '0;
    end else begin
      stage1      <= $urandom_range(1) ? previous_in : async_in;
      sync_out    <= stage1;
      previous_in <= async_in;
    end
  end

endmodule
