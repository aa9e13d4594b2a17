// Input stream from the timing link into the core domain.
module blff_link_in (
  input  logic        clk_tl,
  input  logic        clk_core,
  input  logic        rst_tl_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic [31:0] tl_in_data,
  input  logic        tl_in_valid,
  output logic        tl_in_ready,

  output logic [31:0] word_data,
  output logic        word_valid,
  input  logic        word_pop
);

  logic link_rst_n;   // either reset pin flushes both sides
  logic tl_rst_n;
  logic core_rst_n;
  logic fifo_full;

  // RESETS
  assign link_rst_n = rst_tl_n & rst_core_n;

  blff_reset_sync u_tl_reset_sync (
    .clk         (clk_tl),
    .async_rst_n (link_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tl_rst_n)
  );

  blff_core_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (link_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // FIFO
  blff_async_fifo #(
    .READ_HOLD (1'b1)
  ) u_fifo (
    .test_mode   (test_mode),
    .write_clk   (clk_tl),
    .write_rst_n (tl_rst_n),
    .write_push  (tl_in_valid),
    .write_data  (tl_in_data),
    .write_full  (fifo_full),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .read_pop    (word_pop),
    .read_data   (word_data),
    .read_valid  (word_valid)
  );

  assign tl_in_ready = tl_rst_n & ~fifo_full;

endmodule
