// Two-port 256x32 SRAM behind a common wrapper.
module blff_sram_tp (
  input  logic        clk,
  input  logic        read_enable,      // port A, read only
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        port_b_enable,    // port B, write or read
  input  logic        port_b_write,
  input  logic [7:0]  port_b_address,
  input  logic [31:0] port_b_write_data,
  input  logic [31:0] port_b_write_mask,
  output logic [31:0] port_b_read_data
);

  // A_DLY and B_DLY are tied high as the macro's datasheet asks, BIST is off
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (port_b_write),
    .B_REN       (~port_b_write),
    .B_ADDR      (port_b_address),
    .B_DIN       (port_b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_read_data),
    .B_BM        (port_b_write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
