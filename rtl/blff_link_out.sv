// Response stream from the core domain out to the timing link.
module blff_link_out (
  input  logic        clk_tl,
  input  logic        clk_core,
  input  logic        rst_tl_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic [31:0] response_data,
  input  logic        response_push,
  output logic        response_full,

  output logic [31:0] tl_out_data,
  output logic        tl_out_valid,
  input  logic        tl_out_ready
);

  logic        link_rst_n;   // either reset pin flushes both sides
  logic        tl_rst_n;
  logic        core_rst_n;
  logic [31:0] fifo_data;
  logic        fifo_valid;
  logic        output_load;
  logic        output_clk;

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
  // A push while full, in reset or while the link side is in reset is dropped.
  blff_async_fifo #(
    .WRITE_HOLD (1'b1)
  ) u_fifo (
    .test_mode   (test_mode),
    .write_clk   (clk_core),
    .write_rst_n (core_rst_n),
    .write_push  (response_push),
    .write_data  (response_data),
    .write_full  (response_full),
    .read_clk    (clk_tl),
    .read_rst_n  (tl_rst_n),
    .read_pop    (output_load),
    .read_data   (fifo_data),
    .read_valid  (fifo_valid)
  );

  // OUTPUT REGISTER
  // The head word is registered on clk_tl, so that tl_out_data leaves from a
  // link-side flop instead of from the clk_core storage.
  assign output_load = fifo_valid & (~tl_out_valid | tl_out_ready);

  blff_clock_gate u_output_clock_gate (
    .clk       (clk_tl),
    .enable    (output_load),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  // The word has no reset. Cleared with tl_out_valid, it could change under
  // a host edge that still sees tl_out_valid high.
  always_ff @(posedge output_clk) begin
    tl_out_data <= fifo_data;
  end

  always_ff @(posedge clk_tl or negedge tl_rst_n) begin
    if (!tl_rst_n) begin
      tl_out_valid <= 1'b0;
    end else if (output_load) begin
      tl_out_valid <= 1'b1;
    end else if (tl_out_ready) begin
      tl_out_valid <= 1'b0;
    end
  end

endmodule
