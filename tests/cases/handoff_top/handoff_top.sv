// A chip-level stand-in that puts one register stage of kit flops on every data and scan port of blff.
module handoff_top (
  input  logic         clk_core,
  input  logic         clk_tl,
  input  logic         rst_core_n,
  input  logic         rst_tl_n,
  input  logic         test_mode,

  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,

  input  logic [191:0] res_in_data,
  input  logic         res_in_valid,
  output logic [191:0] cor_out_data,
  output logic [5:0]   cor_out_valid,

  input  logic [31:0]  tl_in_data,
  input  logic         tl_in_valid,
  output logic         tl_in_ready,
  output logic [31:0]  tl_out_data,
  output logic         tl_out_valid,
  input  logic         tl_out_ready,

  input  logic [7:0]   scan_in,
  input  logic         scan_en,
  output logic [7:0]   scan_out
);

  // Registers that launch into the block's inputs
  logic [255:0] stage_pt_in_data;
  logic         stage_pt_in_valid;
  logic [191:0] stage_res_in_data;
  logic         stage_res_in_valid;
  logic [31:0]  stage_tl_in_data;
  logic         stage_tl_in_valid;
  logic         stage_tl_out_ready;
  logic [7:0]   stage_scan_in;
  logic         stage_scan_en;

  // Block pins
  logic [255:0] block_pt_in_data;
  logic         block_pt_in_valid;
  logic [255:0] block_pt_out_data;
  logic         block_pt_out_valid;
  logic [191:0] block_res_in_data;
  logic         block_res_in_valid;
  logic [191:0] block_cor_out_data;
  logic [5:0]   block_cor_out_valid;
  logic [31:0]  block_tl_in_data;
  logic         block_tl_in_valid;
  logic         block_tl_in_ready;
  logic [31:0]  block_tl_out_data;
  logic         block_tl_out_valid;
  logic         block_tl_out_ready;
  logic [7:0]   block_scan_in;
  logic         block_scan_en;
  logic [7:0]   block_scan_out;

  // PROBE RECEIVER
  sg13g2_dfrbpq_1 u_launch_pt_in_data [255:0] (.CLK(clk_core), .RESET_B(rst_core_n), .D(pt_in_data), .Q(stage_pt_in_data));
  sg13g2_dfrbpq_1 u_launch_pt_in_valid (.CLK(clk_core), .RESET_B(rst_core_n), .D(pt_in_valid), .Q(stage_pt_in_valid));
  sg13g2_dfrbpq_1 u_capture_pt_out_data [255:0] (.CLK(clk_core), .RESET_B(rst_core_n), .D(block_pt_out_data), .Q(pt_out_data));
  sg13g2_dfrbpq_1 u_capture_pt_out_valid (.CLK(clk_core), .RESET_B(rst_core_n), .D(block_pt_out_valid), .Q(pt_out_valid));

  // FIELD CONTROLLER
  sg13g2_dfrbpq_1 u_launch_res_in_data [191:0] (.CLK(clk_core), .RESET_B(rst_core_n), .D(res_in_data), .Q(stage_res_in_data));
  sg13g2_dfrbpq_1 u_launch_res_in_valid (.CLK(clk_core), .RESET_B(rst_core_n), .D(res_in_valid), .Q(stage_res_in_valid));
  sg13g2_dfrbpq_1 u_capture_cor_out_data [191:0] (.CLK(clk_core), .RESET_B(rst_core_n), .D(block_cor_out_data), .Q(cor_out_data));
  sg13g2_dfrbpq_1 u_capture_cor_out_valid [5:0] (.CLK(clk_core), .RESET_B(rst_core_n), .D(block_cor_out_valid), .Q(cor_out_valid));

  // TIMING LINK
  sg13g2_dfrbpq_1 u_launch_tl_in_data [31:0] (.CLK(clk_tl), .RESET_B(rst_tl_n), .D(tl_in_data), .Q(stage_tl_in_data));
  sg13g2_dfrbpq_1 u_launch_tl_in_valid (.CLK(clk_tl), .RESET_B(rst_tl_n), .D(tl_in_valid), .Q(stage_tl_in_valid));
  sg13g2_dfrbpq_1 u_capture_tl_in_ready (.CLK(clk_tl), .RESET_B(rst_tl_n), .D(block_tl_in_ready), .Q(tl_in_ready));
  sg13g2_dfrbpq_1 u_capture_tl_out_data [31:0] (.CLK(clk_tl), .RESET_B(rst_tl_n), .D(block_tl_out_data), .Q(tl_out_data));
  sg13g2_dfrbpq_1 u_capture_tl_out_valid (.CLK(clk_tl), .RESET_B(rst_tl_n), .D(block_tl_out_valid), .Q(tl_out_valid));
  sg13g2_dfrbpq_1 u_launch_tl_out_ready (.CLK(clk_tl), .RESET_B(rst_tl_n), .D(tl_out_ready), .Q(stage_tl_out_ready));

  // SCAN
  // Chain 0 shifts on clk_tl and chains 1 to 7 on clk_core, as inside the block.
  sg13g2_dfrbpq_1 u_launch_scan_in_0 (.CLK(clk_tl), .RESET_B(rst_tl_n), .D(scan_in[0]), .Q(stage_scan_in[0]));
  sg13g2_dfrbpq_1 u_launch_scan_in [7:1] (.CLK(clk_core), .RESET_B(rst_core_n), .D(scan_in[7:1]), .Q(stage_scan_in[7:1]));
  sg13g2_dfrbpq_1 u_launch_scan_en (.CLK(clk_core), .RESET_B(rst_core_n), .D(scan_en), .Q(stage_scan_en));
  sg13g2_dfrbpq_1 u_capture_scan_out_0 (.CLK(clk_tl), .RESET_B(rst_tl_n), .D(block_scan_out[0]), .Q(scan_out[0]));
  sg13g2_dfrbpq_1 u_capture_scan_out [7:1] (.CLK(clk_core), .RESET_B(rst_core_n), .D(block_scan_out[7:1]), .Q(scan_out[7:1]));

  // INPUT DRIVERS
  // The block's inputs are specified for a driver of sg13g2_buf_4. Some of
  // its input pins carry over 0.1 pF of wire, which a flop of the smallest
  // size would drive with slews near 1 ns.
  sg13g2_buf_4 u_drive_pt_in_data [255:0] (.A(stage_pt_in_data), .X(block_pt_in_data));
  sg13g2_buf_4 u_drive_pt_in_valid (.A(stage_pt_in_valid), .X(block_pt_in_valid));
  sg13g2_buf_4 u_drive_res_in_data [191:0] (.A(stage_res_in_data), .X(block_res_in_data));
  sg13g2_buf_4 u_drive_res_in_valid (.A(stage_res_in_valid), .X(block_res_in_valid));
  sg13g2_buf_4 u_drive_tl_in_data [31:0] (.A(stage_tl_in_data), .X(block_tl_in_data));
  sg13g2_buf_4 u_drive_tl_in_valid (.A(stage_tl_in_valid), .X(block_tl_in_valid));
  sg13g2_buf_4 u_drive_tl_out_ready (.A(stage_tl_out_ready), .X(block_tl_out_ready));
  sg13g2_buf_4 u_drive_scan_in [7:0] (.A(stage_scan_in), .X(block_scan_in));
  sg13g2_buf_4 u_drive_scan_en (.A(stage_scan_en), .X(block_scan_en));

  blff u_blff (
    .clk_core      (clk_core),
    .clk_tl        (clk_tl),
    .rst_core_n    (rst_core_n),
    .rst_tl_n      (rst_tl_n),
    .test_mode     (test_mode),
    .pt_in_data    (block_pt_in_data),
    .pt_in_valid   (block_pt_in_valid),
    .pt_out_data   (block_pt_out_data),
    .pt_out_valid  (block_pt_out_valid),
    .res_in_data   (block_res_in_data),
    .res_in_valid  (block_res_in_valid),
    .cor_out_data  (block_cor_out_data),
    .cor_out_valid (block_cor_out_valid),
    .tl_in_data    (block_tl_in_data),
    .tl_in_valid   (block_tl_in_valid),
    .tl_in_ready   (block_tl_in_ready),
    .tl_out_data   (block_tl_out_data),
    .tl_out_valid  (block_tl_out_valid),
    .tl_out_ready  (block_tl_out_ready),
    .scan_in       (block_scan_in),
    .scan_en       (block_scan_en),
    .scan_out      (block_scan_out)
  );

endmodule
