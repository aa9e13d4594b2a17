// Loads, captures and unloads scan patterns on the stitched netlist.
`timescale 1ns/1ps

module blff_capture_tb;

  // PORTS
  logic         clk_core     = 1'b0;
  logic         clk_tl       = 1'b0;
  logic         rst_core_n   = 1'b1;
  logic         rst_tl_n     = 1'b1;
  logic         scan_en      = 1'b1;
  logic         test_mode    = 1'b1;
  logic [7:0]   scan_in      = 8'h00;
  wire  [7:0]   scan_out;
  logic [255:0] pt_in_data   = '0;
  logic         pt_in_valid  = 1'b0;
  wire  [255:0] pt_out_data;
  wire          pt_out_valid;
  logic [191:0] res_in_data  = '0;
  logic         res_in_valid = 1'b0;
  wire  [191:0] cor_out_data;
  wire  [5:0]   cor_out_valid;
  logic [31:0]  tl_in_data   = '0;
  logic         tl_in_valid  = 1'b0;
  wire          tl_in_ready;
  wire  [31:0]  tl_out_data;
  wire          tl_out_valid;
  logic         tl_out_ready = 1'b0;

  blff dut (
    .clk_core      (clk_core),
    .clk_tl        (clk_tl),
    .rst_core_n    (rst_core_n),
    .rst_tl_n      (rst_tl_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .res_in_data   (res_in_data),
    .res_in_valid  (res_in_valid),
    .cor_out_data  (cor_out_data),
    .cor_out_valid (cor_out_valid),
    .tl_in_data    (tl_in_data),
    .tl_in_valid   (tl_in_valid),
    .tl_in_ready   (tl_in_ready),
    .tl_out_data   (tl_out_data),
    .tl_out_valid  (tl_out_valid),
    .tl_out_ready  (tl_out_ready)
  );

  `include "macro_contents.svh"

  // PATTERNS
  // Each shift cycle is 40 ns: scan_in changes with both clocks low,
  // scan_out is sampled 10 ns later, and both clocks rise 20 ns into the
  // cycle. The unload of one pattern is the load of the next.
  string       load_name;
  string       unload_name;
  int          load_file;
  int          unload_file;
  int          patterns;
  int          shifts;
  logic [483:0] inputs;

  task automatic shift_cycle(input logic [7:0] bits, input bit record);
    scan_in = bits;
    #10;
    if (record) begin
      $fwrite(unload_file, "%b\n", scan_out);
    end
    #10;
    clk_core = 1'b1;
    clk_tl = 1'b1;
    #20;
    clk_core = 1'b0;
    clk_tl = 1'b0;
  endtask

  initial begin
    logic [7:0] bits;

    if (!$value$plusargs("load=%s", load_name) || !$value$plusargs("unload=%s", unload_name)) begin
      $fatal(1, "capture: +load and +unload must be given");
    end
    load_file = $fopen(load_name, "r");
    unload_file = $fopen(unload_name, "w");
    if (load_file == 0 || unload_file == 0) begin
      $fatal(1, "capture: cannot open %s or %s", load_name, unload_name);
    end
    if ($fscanf(load_file, "%d %d\n", patterns, shifts) != 2 || patterns < 1 || shifts < 1) begin
      $fatal(1, "capture: no pattern count in %s", load_name);
    end
    fill_macros();

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns && $fscanf(load_file, "%b\n", inputs) != 1) begin
        $fatal(1, "capture: pattern %0d has no inputs", pattern);
      end
      for (int shift = 0; shift < shifts; shift++) begin
        bits = 8'h00;
        if (pattern < patterns && $fscanf(load_file, "%b\n", bits) != 1) begin
          $fatal(1, "capture: pattern %0d stops at shift %0d", pattern, shift);
        end
        shift_cycle(bits, pattern > 0);
      end
      if (pattern == patterns) break;

      // CAPTURE
      // One clk_core edge, then one clk_tl edge 40 ns later; scan_en rises
      // 40 ns after the second edge.
      scan_en = 1'b0;
      {pt_in_data, pt_in_valid, res_in_data, res_in_valid, tl_in_data, tl_in_valid, tl_out_ready} = inputs;
      #20 clk_core = 1'b1;
      #20 clk_core = 1'b0;
      #20 clk_tl = 1'b1;
      #20 clk_tl = 1'b0;
      #20 scan_en = 1'b1;
    end
    $fclose(unload_file);
    $display("capture: %0d patterns unloaded", patterns);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(40.0 * 1000 * 1000);
    $fatal(1, "capture: the netlist run did not finish");
  end

endmodule
