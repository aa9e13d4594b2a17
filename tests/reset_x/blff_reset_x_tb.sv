// Looks for unknown control outputs and status flags after both resets leave an unknown start.
`timescale 1ns/1ps

module blff_reset_x_tb;

  // SETTINGS
  localparam real CORE_PERIOD  = 7.2727;
  localparam real LINK_PERIOD  = 16.0;
  localparam real RESET_LENGTH = 128.0;   // minimum reset length of the interface
  localparam int  PASS_CYCLES  = 256;

  int unsigned seed         = 1;
  int          idle_passes  = 3;
  int          busy_passes  = 4;
  real         core_phase;
  real         link_phase;

  // PORTS
  logic         clk_core     = 1'b0;
  logic         clk_tl       = 1'b0;
  logic         rst_core_n   = 1'bx;
  logic         rst_tl_n     = 1'bx;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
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

  // RANDOM WORDS
  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int word = 0; word < 8; word++) begin
      bits[32 * word +: 32] = $urandom;
    end
    return bits;
  endfunction

  // A mix of every word type, with settings that enable every cavity.
  function automatic logic [31:0] random_word();
    logic [31:0] word;
    word = $urandom;
    case ($urandom % 12)
      0, 1, 2: word[31:28] = 4'h1;                                     // PATTERN
      3:       word[31:25] = {4'h2, 3'($urandom % 6)};                 // PRELOAD
      4:       word[31:28] = 4'h3;                                     // CAL
      5:       word[31:25] = {4'h4, 3'($urandom % 6)};                 // SHIFT
      6:       word[31:28] = 4'h5;                                     // STEP
      7:       word = {4'h7, 14'd0, 6'h3f, 2'd0, 6'h3f};               // ENABLE
      8:       word[31:28] = 4'h8;                                     // INTERVAL
      9:       word = {4'h9, 20'd0, 8'($urandom % 32)};                // READ_REG
      10:      word[31:25] = {4'hA, 3'($urandom % 8)};                 // READ_TAP
      default: word[31:28] = 4'($urandom % 6 == 0 ? 4'h0 : 4'hF);      // not executed
    endcase
    return word;
  endfunction

  // UNKNOWN OUTPUTS
  // Both resets fall together at a falling clk_core edge, so edge F is the
  // next rising one. The core outputs are checked at every clk_core edge after
  // edge F + 2, and the link outputs at every clk_tl edge from one clk_tl
  // period after the resets fall.
  real assert_time = -1.0;
  int  core_edges = 0;
  int  core_samples = 0;
  int  link_samples = 0;
  int  unknowns = 0;
  int  corrections = 0;
  int  probe_words = 0;
  bit  checking = 1'b1;

  task automatic report_unknown(string name, logic [7:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("unknown %s = %b at %0.3f ns (core edge %0d)", name, value, $realtime, core_edges);
    end
  endtask

  // At a rising edge the outputs still show the cycle before that edge.
  always @(clk_core) begin
    if (clk_core === 1'b1 && assert_time >= 0.0) begin
      core_edges++;
    end
    if (checking && (core_edges > 3 || (core_edges == 3 && clk_core === 1'b0))) begin
      core_samples++;
      if ($isunknown(cor_out_valid)) report_unknown("cor_out_valid", 8'(cor_out_valid));
      if ($isunknown(pt_out_valid)) report_unknown("pt_out_valid", 8'(pt_out_valid));
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
      if (clk_core === 1'b1) begin
        corrections += $countones(cor_out_valid);
        probe_words += pt_out_valid === 1'b1;
      end
    end
  end

  always @(clk_tl) begin
    if (checking && assert_time >= 0.0 && $realtime >= assert_time + LINK_PERIOD) begin
      link_samples++;
      if ($isunknown(tl_in_ready)) report_unknown("tl_in_ready", 8'(tl_in_ready));
      if ($isunknown(tl_out_valid)) report_unknown("tl_out_valid", 8'(tl_out_valid));
    end
  end

  // RANDOM SCAN INPUT
  always @(negedge clk_core) begin
    scan_in <= $urandom;
  end

  // CORE TRAFFIC
  bit busy = 1'b0;

  always @(negedge clk_core) begin
    pt_in_data <= random_bits();
    res_in_data <= random_bits();
    pt_in_valid <= busy && ($urandom % 2);
    res_in_valid <= busy && ($urandom % 64 == 0);
  end

  // LINK TRAFFIC
  // The idle passes before the traffic carry only status reads, whose flags
  // must be known. Later reads can return flags raised by unknown SRAM data.
  localparam logic [31:0] STATUS_READ = {4'h9, 20'd0, 8'h1C};

  int words_sent = 0;
  int words_received = 0;
  bit first_idle = 1'b1;
  int status_requests = 0;
  int status_reads = 0;

  always @(posedge clk_tl) begin
    bit taken;
    taken = tl_in_valid === 1'b1 && tl_in_ready === 1'b1;
    if (taken) words_sent++;
    if (taken && first_idle) status_requests--;
    if (tl_out_valid === 1'b1 && tl_out_ready) begin
      words_received++;
      if (first_idle && tl_out_data[31:16] === {4'h9, 4'h0, STATUS_READ[7:0]}) begin
        status_reads++;
        if ($isunknown(tl_out_data[15:0])) report_unknown("status", tl_out_data[7:0]);
      end
    end
    #(LINK_PERIOD / 4);
    if (taken || !tl_in_valid) begin
      tl_in_valid = first_idle ? status_requests > 0 : busy && ($urandom % 4 == 0);
      tl_in_data = first_idle ? STATUS_READ : random_word();
    end
    tl_out_ready = first_idle || (busy && ($urandom % 3 != 0));
  end

  // RUN
  initial begin
    real release_time;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle_passes=%d", idle_passes));
    void'($value$plusargs("busy_passes=%d", busy_passes));
    void'($urandom(seed));
    core_phase = 0.5 + ($urandom % 6000) / 1000.0;
    link_phase = 0.5 + ($urandom % 15000) / 1000.0;
    $display("seed %0d: clk_core starts at %0.3f ns, clk_tl at %0.3f ns", seed, core_phase, link_phase);

    // CLOCKS
    fork
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
      end
      begin
        #(link_phase);
        forever #(LINK_PERIOD / 2) clk_tl = ~clk_tl;
      end
    join_none

    // The resets start unknown and are asserted once both clocks run, then
    // released together after exactly the minimum length.
    #(LINK_PERIOD);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_tl_n = 1'b0;
    assert_time = $realtime;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_tl_n = 1'b1;
    release_time = $realtime;

    repeat (PASS_CYCLES) @(posedge clk_core);
    status_requests = 2;
    repeat ((idle_passes - 1) * PASS_CYCLES) @(posedge clk_core);
    first_idle = 1'b0;
    busy = 1'b1;
    repeat (busy_passes * PASS_CYCLES) @(posedge clk_core);
    busy = 1'b0;
    repeat (PASS_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    $display("asserted at %0.3f ns, released at %0.3f ns, %0d core and %0d link samples, %0d words in, %0d out, %0d status reads, %0d corrections, %0d probe words, %0d unknown",
             assert_time, release_time, core_samples, link_samples, words_sent, words_received, status_reads, corrections, probe_words, unknowns);
    if (unknowns > 0 || core_samples == 0 || link_samples == 0 || status_reads == 0) begin
      $display("reset_x: 0 passed, 1 failed");
      $error("unknown control outputs after reset");
    end else begin
      $display("reset_x: 1 passed, 0 failed");
    end
    $finish;
  end

endmodule
