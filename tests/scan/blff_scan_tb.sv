// Shifts a random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module blff_scan_tb;

  // SETTINGS
  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;   // shift clock, 25 MHz on both clocks

  int unsigned seed = 1;
  int          lengths [CHAINS];
  int          cycles;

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

  // CLOCKS
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_tl = ~clk_tl;

  // RANDOM WORDS
  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int word = 0; word < 8; word++) begin
      bits[32 * word +: 32] = $urandom;
    end
    return bits;
  endfunction

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edges. Bit k of a
  // chain's pattern is taken at rising edge k + 1, so after edge k the last
  // flop of a chain of length L holds bit k - L.
  logic [7:0] sent [$];
  int         compared   [CHAINS];
  int         misses     [CHAINS];
  int         unknowns   [CHAINS];
  int         first_miss [CHAINS];
  logic       first_expected [CHAINS];
  logic       first_seen [CHAINS];

  initial begin
    int longest;
    int passed;
    int failed;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      compared[chain] = 0;
      misses[chain] = 0;
      unknowns[chain] = 0;
      first_miss[chain] = -1;
    end

    // Every flop of the longest chain sees the whole of a flushed pattern.
    cycles = 2 * longest + 16;

    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      if (edge_count > 0) begin
        @(negedge clk_core);
        for (int chain = 0; chain < CHAINS; chain++) begin
          int index;
          logic expected;
          index = edge_count - lengths[chain];
          if (index < 0) continue;
          expected = sent[index][chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if ($isunknown(scan_out[chain])) unknowns[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = edge_count;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
          end
        end
      end
      scan_in = $urandom;
      sent.push_back(scan_in);
      pt_in_data = random_bits();
      pt_in_valid = $urandom;
      res_in_data = random_bits();
      res_in_valid = $urandom;
      tl_in_data = $urandom;
      tl_in_valid = $urandom;
      tl_out_ready = $urandom;
    end

    // REPORT
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0 && compared[chain] >= lengths[chain]) begin
        passed++;
        $display("chain %0d: %0d flip-flops, %0d bits compared, PASS", chain, lengths[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d flip-flops, %0d bits compared, FAIL: %0d wrong, %0d of them unknown, first after edge %0d (expected %b, saw %b)",
                 chain, lengths[chain], compared[chain], misses[chain], unknowns[chain],
                 first_miss[chain], first_expected[chain], first_seen[chain]);
      end
    end
    $display("chains: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "scan shift did not finish");
  end

endmodule
