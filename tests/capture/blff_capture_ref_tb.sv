// Gives the patched RTL each pattern's registers and inputs and the same two capture edges.
`timescale 1ns/1ps

module blff_capture_ref_tb;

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

  `include "registers.svh"
  `include "macro_contents.svh"

  // PATTERNS
  // The registers take the loaded values while both clocks are low and
  // scan_en is high, as after the last shift edge of the netlist run. From
  // there the edges follow the netlist bench: scan_en falls, clk_core rises
  // 20 ns later and clk_tl 40 ns after it, and scan_en rises 40 ns after that.
  string                  pattern_name;
  string                  result_name;
  string                  kind;
  int                     pattern_file;
  int                     result_file;
  int                     patterns;
  logic [STATE_BITS-1:0]  state;
  logic [483:0]           inputs;
  logic [GATES-1:0]       core_enables;
  logic [GATES-1:0]       link_enables;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_name) || !$value$plusargs("result=%s", result_name)) begin
      $fatal(1, "capture reference: +patterns and +result must be given");
    end
    pattern_file = $fopen(pattern_name, "r");
    result_file = $fopen(result_name, "w");
    if (pattern_file == 0 || result_file == 0) begin
      $fatal(1, "capture reference: cannot open %s or %s", pattern_name, result_name);
    end
    fill_macros();

    patterns = 0;
    #40;
    while ($fscanf(pattern_file, "%s %b %b\n", kind, state, inputs) == 3) begin
      deposit_registers(state);
      #10;
      scan_en = 1'b0;
      {pt_in_data, pt_in_valid, res_in_data, res_in_valid, tl_in_data, tl_in_valid, tl_out_ready} = inputs;
      #10 read_enables(core_enables);
      #10 clk_core = 1'b1;
      #20 clk_core = 1'b0;
      #10 read_enables(link_enables);
      #10 clk_tl = 1'b1;
      #20 clk_tl = 1'b0;
      #20 scan_en = 1'b1;
      #10 read_registers(state);
      $fwrite(result_file, "%0d %b %b%b\n", patterns, state, core_enables, link_enables);
      patterns++;
      #20;
    end
    if (!$feof(pattern_file)) begin
      $fatal(1, "capture reference: unparsed pattern %0d in %s", patterns, pattern_name);
    end
    $fclose(result_file);
    $display("capture reference: %0d patterns", patterns);
    $finish;
  end

endmodule
