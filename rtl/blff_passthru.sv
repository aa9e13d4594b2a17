// Two-stage pipeline for the probe bus.
module blff_passthru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid
);

  logic [255:0] stage1_data;
  logic         stage1_valid;
  logic [255:0] stage2_data;
  logic         stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_data  <= '0;
      stage1_valid <= 1'b0;
      stage2_data  <= '0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_data  <= pt_in_data;
      stage1_valid <= pt_in_valid;
      stage2_data  <= stage1_data;
      stage2_valid <= stage1_valid;
    end
  end

  assign pt_out_data  = stage2_data;
  assign pt_out_valid = stage2_valid;

endmodule
