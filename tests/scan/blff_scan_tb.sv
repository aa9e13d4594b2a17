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
    string dump_file;
    realtime dump_start;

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

        // ACTIVITY DUMP
        // +vcd=FILE dumps the block's nets for the power estimate of shift,
        // from the edge after which every flop holds a shifted bit.
        if (edge_count == longest && $value$plusargs("vcd=%s", dump_file)) begin
          $dumpfile(dump_file);
          $dumpvars(1, dut);
          dump_start = $realtime;
        end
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

    if (dump_file != "") begin
      $dumpflush;
      $display("dump: %0d cycles from %0.1f ns to %0.1f ns", cycles - longest, dump_start, $realtime);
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
`ifdef MEMORY_ENABLE_CHECK
    if (report_memory_enables() > 0) begin
      $error("a memory enable was not low while scan_en was high");
    end
`endif
    $finish;
  end

`ifdef MEMORY_ENABLE_CHECK
  // MEMORY ENABLES
  // Every macro port's memory enable must be low while scan_en is high. It is
  // sampled at both edges of the port's own clock and on each of its changes.
  localparam int ENABLES = 15;

  wire [ENABLES-1:0] memory_enable;
  wire [ENABLES-1:0] memory_clock;

  assign memory_enable[0] = dut.\u_lookahead.u_ram.u_macro .A_MEN;
  assign memory_enable[1] = dut.\u_history.u_ram.u_macro .A_MEN;
  assign memory_enable[2] = dut.\u_history.u_ram.u_macro .B_MEN;
  assign memory_enable[3] = dut.\g_lane[0].u_lane.u_kernel.u_macro .A_MEN;
  assign memory_enable[4] = dut.\g_lane[0].u_lane.u_kernel.u_macro .B_MEN;
  assign memory_enable[5] = dut.\g_lane[1].u_lane.u_kernel.u_macro .A_MEN;
  assign memory_enable[6] = dut.\g_lane[1].u_lane.u_kernel.u_macro .B_MEN;
  assign memory_enable[7] = dut.\g_lane[2].u_lane.u_kernel.u_macro .A_MEN;
  assign memory_enable[8] = dut.\g_lane[2].u_lane.u_kernel.u_macro .B_MEN;
  assign memory_enable[9] = dut.\g_lane[3].u_lane.u_kernel.u_macro .A_MEN;
  assign memory_enable[10] = dut.\g_lane[3].u_lane.u_kernel.u_macro .B_MEN;
  assign memory_enable[11] = dut.\g_lane[4].u_lane.u_kernel.u_macro .A_MEN;
  assign memory_enable[12] = dut.\g_lane[4].u_lane.u_kernel.u_macro .B_MEN;
  assign memory_enable[13] = dut.\g_lane[5].u_lane.u_kernel.u_macro .A_MEN;
  assign memory_enable[14] = dut.\g_lane[5].u_lane.u_kernel.u_macro .B_MEN;

  assign memory_clock[0] = dut.\u_lookahead.u_ram.u_macro .A_CLK;
  assign memory_clock[1] = dut.\u_history.u_ram.u_macro .A_CLK;
  assign memory_clock[2] = dut.\u_history.u_ram.u_macro .B_CLK;
  assign memory_clock[3] = dut.\g_lane[0].u_lane.u_kernel.u_macro .A_CLK;
  assign memory_clock[4] = dut.\g_lane[0].u_lane.u_kernel.u_macro .B_CLK;
  assign memory_clock[5] = dut.\g_lane[1].u_lane.u_kernel.u_macro .A_CLK;
  assign memory_clock[6] = dut.\g_lane[1].u_lane.u_kernel.u_macro .B_CLK;
  assign memory_clock[7] = dut.\g_lane[2].u_lane.u_kernel.u_macro .A_CLK;
  assign memory_clock[8] = dut.\g_lane[2].u_lane.u_kernel.u_macro .B_CLK;
  assign memory_clock[9] = dut.\g_lane[3].u_lane.u_kernel.u_macro .A_CLK;
  assign memory_clock[10] = dut.\g_lane[3].u_lane.u_kernel.u_macro .B_CLK;
  assign memory_clock[11] = dut.\g_lane[4].u_lane.u_kernel.u_macro .A_CLK;
  assign memory_clock[12] = dut.\g_lane[4].u_lane.u_kernel.u_macro .B_CLK;
  assign memory_clock[13] = dut.\g_lane[5].u_lane.u_kernel.u_macro .A_CLK;
  assign memory_clock[14] = dut.\g_lane[5].u_lane.u_kernel.u_macro .B_CLK;

  string enable_names [ENABLES] = '{
    "u_lookahead.u_ram.u_macro A_MEN",
    "u_history.u_ram.u_macro A_MEN",
    "u_history.u_ram.u_macro B_MEN",
    "g_lane[0].u_lane.u_kernel.u_macro A_MEN",
    "g_lane[0].u_lane.u_kernel.u_macro B_MEN",
    "g_lane[1].u_lane.u_kernel.u_macro A_MEN",
    "g_lane[1].u_lane.u_kernel.u_macro B_MEN",
    "g_lane[2].u_lane.u_kernel.u_macro A_MEN",
    "g_lane[2].u_lane.u_kernel.u_macro B_MEN",
    "g_lane[3].u_lane.u_kernel.u_macro A_MEN",
    "g_lane[3].u_lane.u_kernel.u_macro B_MEN",
    "g_lane[4].u_lane.u_kernel.u_macro A_MEN",
    "g_lane[4].u_lane.u_kernel.u_macro B_MEN",
    "g_lane[5].u_lane.u_kernel.u_macro A_MEN",
    "g_lane[5].u_lane.u_kernel.u_macro B_MEN"
  };

  int  enable_cycles [ENABLES];   // rising edges with scan_en high
  int  enable_highs  [ENABLES];   // cycles in which the enable was not low
  int  enable_events [ENABLES];   // edges and changes that saw it not low
  int  enable_ones   [ENABLES];   // of those, the ones that saw it high
  bit  enable_open   [ENABLES];   // not low since the last rising edge
  real enable_first  [ENABLES];

  initial begin
    for (int pin = 0; pin < ENABLES; pin++) begin
      enable_cycles[pin] = 0;
      enable_highs[pin] = 0;
      enable_events[pin] = 0;
      enable_ones[pin] = 0;
      enable_open[pin] = 1'b0;
      enable_first[pin] = -1.0;
    end
  end

  function automatic void note_enable(int pin);
    if (scan_en === 1'b1 && memory_enable[pin] !== 1'b0) begin
      enable_open[pin] = 1'b1;
      enable_events[pin]++;
      if (memory_enable[pin] === 1'b1) enable_ones[pin]++;
      if (enable_first[pin] < 0.0) enable_first[pin] = $realtime;
    end
  endfunction

  function automatic void close_cycle(int pin);
    if (enable_open[pin]) enable_highs[pin]++;
    enable_open[pin] = 1'b0;
  endfunction

  for (genvar pin = 0; pin < ENABLES; pin++) begin : g_enable
    always @(posedge memory_clock[pin]) begin
      if (scan_en === 1'b1) begin
        close_cycle(pin);
        enable_cycles[pin]++;
      end
      note_enable(pin);
    end

    always @(negedge memory_clock[pin]) note_enable(pin);

    always @(memory_enable[pin]) note_enable(pin);
  end

  function automatic int report_memory_enables();
    int failed;
    failed = 0;
    for (int pin = 0; pin < ENABLES; pin++) begin
      close_cycle(pin);
      if (enable_cycles[pin] > 0 && enable_events[pin] == 0) begin
        $display("enable %s: %0d cycles checked, PASS", enable_names[pin], enable_cycles[pin]);
      end else begin
        failed++;
        $display("enable %s: %0d cycles checked, FAIL: not low in %0d cycles, at %0d edges and changes (%0d high, %0d unknown), first at %0.1f ns",
                 enable_names[pin], enable_cycles[pin], enable_highs[pin], enable_events[pin],
                 enable_ones[pin], enable_events[pin] - enable_ones[pin], enable_first[pin]);
      end
    end
    $display("memory enables: %0d passed, %0d failed", ENABLES - failed, failed);
    return failed;
  endfunction
`endif

  // WATCHDOG
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "scan shift did not finish");
  end

endmodule
