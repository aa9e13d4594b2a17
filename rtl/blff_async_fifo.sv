// Eight-word asynchronous FIFO with Gray pointers and gated flop storage.
module blff_async_fifo #(
  parameter bit WRITE_HOLD = 1'b0,  // write side waits for the read side's reset
  parameter bit READ_HOLD  = 1'b0   // read side waits for the write side's reset
) (
  input  logic        test_mode,

  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_push,
  input  logic [31:0] write_data,
  output logic        write_full,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_pop,
  output logic [31:0] read_data,
  output logic        read_valid
);

  // GRAY CODE
  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    for (int i = 0; i < 4; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  function automatic logic [2:0] gray_address(input logic [3:0] gray);
    logic [2:0] address;
    for (int i = 0; i < 3; i++) begin
      address[i] = ^(gray >> i);
    end
    return address;
  endfunction

  function automatic logic [3:0] gray_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary = gray_to_binary(gray) + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  logic [3:0]       write_gray;         // write pointer, 8 words and a wrap bit
  logic [3:0]       write_gray_sync;    // write pointer in the read domain
  logic [3:0]       write_gray_seen;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_sync;     // read pointer in the write domain
  logic [3:0]       read_gray_seen;
  logic             write_open;
  logic             read_open;
  logic             write_accept;
  logic             read_accept;
  logic [2:0]       write_address;
  logic [2:0]       read_address;
  logic [7:0]       read_select;
  logic [7:0][31:0] stored_word;

  // POINTER CROSSINGS
  blff_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  blff_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // A side reset on its clock edges can see the other side's pointer jump to
  // zero before its own reset arrives. It holds while the other side's reset
  // is low, and sees the pointer one stage after that reset to keep the order.
  if (WRITE_HOLD) begin : g_write_hold
    logic [3:0] read_gray_late;

    blff_sync #(
      .WIDTH (1)
    ) u_hold_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .async_in (read_rst_n),
      .sync_out (write_open)
    );

    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        read_gray_late <= '0;
      end else begin
        read_gray_late <= read_gray_sync;
      end
    end

    assign read_gray_seen = read_gray_late;
  end else begin : g_write_direct
    assign write_open     = write_rst_n;
    assign read_gray_seen = read_gray_sync;
  end

  if (READ_HOLD) begin : g_read_hold
    logic [3:0] write_gray_late;

    blff_sync #(
      .WIDTH (1)
    ) u_hold_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .async_in (write_rst_n),
      .sync_out (read_open)
    );

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        write_gray_late <= '0;
      end else begin
        write_gray_late <= write_gray_sync;
      end
    end

    assign write_gray_seen = write_gray_late;
  end else begin : g_read_direct
    assign read_open       = read_rst_n;
    assign write_gray_seen = write_gray_sync;
  end

  // WRITE SIDE
  assign write_full    = write_open & (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign write_accept  = write_open & write_push & ~write_full;
  assign write_address = gray_address(write_gray);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else if (write_accept) begin
      write_gray <= gray_increment(write_gray);
    end
  end

  // STORAGE
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic word_clk;
    logic [31:0] word;

    blff_clock_gate u_clock_gate (
      .clk       (write_clk),
      .enable    (write_accept & (write_address == 3'(i))),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign stored_word[i] = word;
  end

  // READ SIDE
  assign read_valid   = read_open & (read_gray != write_gray_seen);
  assign read_accept  = read_pop & read_valid;
  assign read_address = gray_address(read_gray);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else if (read_accept) begin
      read_gray <= gray_increment(read_gray);
    end
  end

  // The select is zero unless the synchronized write pointer shows the word,
  // so no path from the storage reaches the read domain unqualified.
  for (genvar i = 0; i < 8; i++) begin : g_select
    assign read_select[i] = read_valid & (read_address == 3'(i));
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < 8; i++) begin
      read_data = read_data | ({32{read_select[i]}} & stored_word[i]);
    end
  end

endmodule
