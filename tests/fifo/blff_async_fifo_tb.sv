// Self-checking testbench of both link FIFOs under random traffic and resets.
`timescale 1ns/1ps

module blff_async_fifo_tb;

  // SETTINGS
  int unsigned seed             = 1;
  real         tl_period        = 16.0;
  real         core_period      = 7.2727;
  int          random_words     = 4000;
  int          random_resets    = 60;
  int          sweep_steps      = 96;
  real         reset_length     = 128.0;   // minimum reset length of the interface
  int          stale_core_edges = 2;       // clk_core edges at which a flushed word may still be popped

  // CLOCKS AND RESETS
  logic clk_tl     = 1'b0;
  logic clk_core   = 1'b0;
  logic rst_tl_n   = 1'b0;
  logic rst_core_n = 1'b0;
  logic test_mode  = 1'b0;

  // INPUT STREAM
  logic [31:0] tl_in_data  = '0;
  logic        tl_in_valid = 1'b0;
  logic        tl_in_ready;
  logic [31:0] word_data;
  logic        word_valid;
  logic        word_pop;
  logic        pop_enable  = 1'b0;

  // RESPONSE STREAM
  logic [31:0] response_data = '0;
  logic        response_push = 1'b0;
  logic        response_full;
  logic [31:0] tl_out_data;
  logic        tl_out_valid;
  logic        tl_out_ready  = 1'b0;

  assign word_pop = word_valid & pop_enable;

  blff_link_in u_link_in (
    .clk_tl      (clk_tl),
    .clk_core    (clk_core),
    .rst_tl_n    (rst_tl_n),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .tl_in_data  (tl_in_data),
    .tl_in_valid (tl_in_valid),
    .tl_in_ready (tl_in_ready),
    .word_data   (word_data),
    .word_valid  (word_valid),
    .word_pop    (word_pop)
  );

  blff_link_out u_link_out (
    .clk_tl        (clk_tl),
    .clk_core      (clk_core),
    .rst_tl_n      (rst_tl_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .response_data (response_data),
    .response_push (response_push),
    .response_full (response_full),
    .tl_out_data   (tl_out_data),
    .tl_out_valid  (tl_out_valid),
    .tl_out_ready  (tl_out_ready)
  );

  // ERRORS AND COUNTS
  int errors;
  int in_sent;
  int in_received;
  int in_lost;
  int out_pushed;
  int out_dropped_full;
  int out_received;
  int out_lost;
  int resets_done;
  int ready_stalls;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // Unique and bit-rich word for each sequence number
  function automatic logic [31:0] word_of(input int number, input logic [31:0] salt);
    return (32'(number) * 32'h9e37_79b1) ^ salt;
  endfunction

  // EXPECTED WORDS
  // An optional entry may be lost. A word flushed by a reset may still be
  // delivered up to its deadline, an edge count of the reader's clock.
  localparam longint NO_DEADLINE = 64'h7fff_ffff_ffff_ffff;

  logic [31:0] in_queue[$];
  bit          in_optional[$];
  longint      in_deadline[$];
  logic [31:0] out_queue[$];
  bit          out_optional[$];
  longint      out_deadline[$];

  longint  core_edges;
  longint  tl_edges;
  realtime last_core_edge;
  bit      in_reset;              // either reset pin low
  realtime release_time;          // later release of the last reset
  longint  reset_core_edge;       // clk_core edges before the last reset fell
  bit      checking;
  bit      traffic_on;
  bit      rates_fixed;

  function automatic int mandatory_count(input bit optional[$]);
    int count = 0;
    foreach (optional[i]) begin
      if (!optional[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic take_word(
    input string       stream,
    input logic [31:0] data,
    input longint      edges_now,
    ref logic [31:0]   queue[$],
    ref bit            optional[$],
    ref longint        deadline[$],
    ref int            lost
  );
    while (queue.size() > 0 && queue[0] !== data && optional[0]) begin
      void'(queue.pop_front());
      void'(optional.pop_front());
      void'(deadline.pop_front());
      lost++;
    end
    if (queue.size() == 0 || queue[0] !== data) begin
      fail($sformatf("%s: word %h out of order, duplicated or never sent", stream, data));
      return;
    end
    if (edges_now > deadline[0]) begin
      fail($sformatf("%s: flushed word %h delivered %0d edges after its deadline", stream, data,
                     edges_now - deadline[0]));
    end
    void'(queue.pop_front());
    void'(optional.pop_front());
    void'(deadline.pop_front());
  endtask

  // CLOCK GENERATION
  // Clock edges fall on even picoseconds and reset pin changes on odd ones,
  // because a pin and an edge in one time step are ordered at random.
  function automatic real even_ps(input real time_ns);
    return 0.002 * $rtoi(time_ns / 0.002 + 0.5);
  endfunction

  initial begin
    #(even_ps($urandom_range(1000) * tl_period / 1000.0));
    forever begin
      #(even_ps(tl_period / 2.0)) clk_tl = ~clk_tl;
    end
  end

  initial begin
    #(even_ps($urandom_range(1000) * core_period / 1000.0));
    forever begin
      #(even_ps(core_period / 2.0)) clk_core = ~clk_core;
    end
  end

  // TRAFFIC SHAPES
  // Each side switches between rates now and then, so that the FIFOs are
  // seen empty, full and in between.
  int tl_in_rate  = 50;
  int pop_rate    = 50;
  int push_rate   = 50;
  int tl_out_rate = 50;

  function automatic int pick_rate();
    case ($urandom_range(3))
      0:       return 5;
      1:       return 100;
      default: return 10 + $urandom_range(80);
    endcase
  endfunction

  // LINK SIDE
  // A word once offered stays offered until it is taken, through resets too.
  int in_number;

  always @(posedge clk_tl) begin
    tl_edges++;

    // input words taken
    if (tl_in_valid && tl_in_ready) begin
      if (in_reset) begin
        fail("input word accepted while a reset pin is low");
      end
      in_queue.push_back(tl_in_data);
      in_optional.push_back(1'b0);
      in_deadline.push_back(NO_DEADLINE);
      in_sent++;
      if (mandatory_count(in_optional) > 8) begin
        fail("input stream holds more than eight words");
      end
    end

    // responses delivered
    if (tl_out_valid && tl_out_ready) begin
      if (in_reset) begin
        fail("response delivered while a reset pin is low");
      end
      out_received++;
      take_word("response", tl_out_data, tl_edges, out_queue, out_optional, out_deadline, out_lost);
    end

    // flags
    if (checking && in_reset && (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0)) begin
      fail("tl_in_ready or tl_out_valid high while a reset pin is low");
    end
    if (checking && $isunknown({tl_in_ready, tl_out_valid})) begin
      fail("unknown link-side flag");
    end
    if (checking && !in_reset && tl_in_valid && !tl_in_ready) begin
      ready_stalls++;
    end

    // next cycle
    #(0.2 * tl_period);
    if (!rates_fixed && $urandom_range(199) == 0) begin
      tl_in_rate  = pick_rate();
      tl_out_rate = pick_rate();
    end
    if (tl_in_valid && tl_in_ready) begin
      tl_in_valid = 1'b0;
    end
    if (!tl_in_valid) begin
      if (traffic_on && $urandom_range(99) < tl_in_rate) begin
        in_number++;
        tl_in_data  = word_of(in_number, 32'h0000_0000);
        tl_in_valid = 1'b1;
      end else begin
        tl_in_data  = $urandom();
      end
    end
    tl_out_ready = $urandom_range(99) < tl_out_rate;
  end

  // CORE SIDE
  // Responses are pushed regardless of response_full, as the decoder does. A
  // push into a full FIFO is dropped, a push while a reset pin is low must
  // never come out, and one shortly after the release may come out.
  int out_number;

  always @(posedge clk_core) begin
    core_edges++;
    last_core_edge = $realtime;

    // input words popped
    if (word_pop) begin
      in_received++;
      take_word("input", word_data, core_edges, in_queue, in_optional, in_deadline, in_lost);
    end

    // responses pushed
    if (response_push && !in_reset) begin
      if ($realtime < release_time + 2.0 * tl_period + 7.0 * core_period) begin
        out_queue.push_back(response_data);
        out_optional.push_back(1'b1);
        out_deadline.push_back(NO_DEADLINE);
      end else if (response_full) begin
        out_dropped_full++;
      end else begin
        out_queue.push_back(response_data);
        out_optional.push_back(1'b0);
        out_deadline.push_back(NO_DEADLINE);
        out_pushed++;
        if (mandatory_count(out_optional) > 9) begin    // the FIFO and the output register
          fail("response stream holds more than nine words");
        end
      end
    end

    // flags
    if (checking && in_reset && core_edges - reset_core_edge > longint'(stale_core_edges)) begin
      if (word_valid !== 1'b0) begin
        fail("word_valid high while the input FIFO is flushed");
      end
      if (response_full !== 1'b0) begin
        fail("response_full high while the response FIFO is flushed");
      end
    end
    if (checking && $isunknown({word_valid, response_full})) begin
      fail("unknown core-side flag");
    end

    // next cycle
    #(0.2 * core_period);
    if (!rates_fixed && $urandom_range(399) == 0) begin
      pop_rate  = pick_rate();
      push_rate = pick_rate();
    end
    pop_enable = $urandom_range(99) < pop_rate;
    if (traffic_on && $urandom_range(99) < push_rate) begin
      out_number++;
      response_data = word_of(out_number, 32'h5a5a_0000);
      response_push = 1'b1;
    end else begin
      response_data = $urandom();
      response_push = 1'b0;
    end
  end

  // RESET CHECKS
  // Words in either FIFO when a pin falls are flushed. The core side may
  // still pop for stale_core_edges edges, the link side not at all.
  always @(negedge rst_tl_n or negedge rst_core_n) begin
    if (!in_reset) begin
      in_reset        = 1'b1;
      reset_core_edge = core_edges;
    end
    foreach (in_queue[i]) begin
      if (!in_optional[i]) begin
        in_optional[i] = 1'b1;
        in_deadline[i] = core_edges + longint'(stale_core_edges);
      end
    end
    foreach (out_queue[i]) begin
      if (!out_optional[i] || out_deadline[i] == NO_DEADLINE) begin
        out_optional[i] = 1'b1;
        out_deadline[i] = tl_edges;
      end
    end
    #0.001;
    if (checking && (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0)) begin
      fail("tl_in_ready or tl_out_valid still high after a reset pin fell");
    end
  end

  always @(posedge rst_tl_n or posedge rst_core_n) begin
    if (rst_tl_n && rst_core_n) begin
      in_reset     = 1'b0;
      release_time = $realtime;
    end
  end

  // The core side starts and ends its reset on clk_core edges only, and a
  // link-side write never reaches the word on show. Its outputs are taken
  // just after each clk_core edge and must hold through link edges and reset
  // pin changes.
  logic [33:0] core_outputs;

  always @(posedge clk_core) begin
    #0.001;
    core_outputs = {word_valid, response_full, word_data};
  end

  always @(posedge clk_tl or negedge rst_tl_n or posedge rst_tl_n or negedge rst_core_n or posedge rst_core_n) begin
    #0.002;
    if (checking && $realtime - last_core_edge > 0.0015
        && {word_valid, response_full, word_data} !== core_outputs) begin
      fail("a core-side output changed between clk_core edges");
    end
  end

  // tl_in_ready returns by the third clk_tl edge after the later release,
  // since the FIFO is empty then.
  task automatic check_ready_return();
    repeat (2) @(posedge clk_tl);
    #0.001;
    if (tl_in_ready !== 1'b1) begin
      fail("tl_in_ready not back by the third clk_tl edge after release");
    end
  endtask

  // RESET SEQUENCES
  // kind 0: link reset alone, 1: core reset alone, 2: both, overlapping
  task automatic pulse_reset(input int kind, input real length);
    real skew;
    skew = $urandom_range(1000) * 0.064;
    resets_done++;
    case (kind)
      0: begin
        rst_tl_n = 1'b0;
        #(length);
        rst_tl_n = 1'b1;
      end
      1: begin
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
      end
      default: begin
        if ($urandom_range(1)) begin
          rst_tl_n = 1'b0;
          #(skew);
          rst_core_n = 1'b0;
          #(length);
          rst_tl_n = 1'b1;
          #(skew);
          rst_core_n = 1'b1;
        end else begin
          rst_core_n = 1'b0;
          #(skew);
          rst_tl_n = 1'b0;
          #(length);
          rst_core_n = 1'b1;
          #(skew);
          rst_tl_n = 1'b1;
        end
      end
    endcase
    check_ready_return();
  endtask

  // DRAIN
  task automatic drain();
    rates_fixed = 1'b1;
    traffic_on  = 1'b0;
    pop_rate    = 100;
    tl_out_rate = 100;
    repeat (40) @(posedge clk_tl);
    rates_fixed = 1'b0;
  endtask

  task automatic check_empty(input string stream, input bit optional[$]);
    int left;
    left = mandatory_count(optional);
    if (left != 0) begin
      fail($sformatf("%s: %0d words never delivered", stream, left));
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    real offset;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tl_period=%f", tl_period));
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("words=%d", random_words));
    void'($value$plusargs("resets=%d", random_resets));
    void'($value$plusargs("sweep=%d", sweep_steps));
    void'($value$plusargs("stale=%d", stale_core_edges));
    void'($urandom(seed));
    $display("fifo bench: seed %0d, clk_tl %.4f ns, clk_core %.4f ns, %0d stale edges",
             seed, tl_period, core_period, stale_core_edges);

    // power-up reset with both pins
    in_reset = 1'b1;
    #(reset_length + 100.001);
    rst_tl_n   = 1'b1;
    rst_core_n = 1'b1;
    in_reset   = 1'b0;
    release_time = $realtime;
    checking     = 1'b1;
    check_ready_return();

    // traffic without resets
    traffic_on = 1'b1;
    wait (in_sent >= random_words / 2);
    drain();
    check_empty("input", in_optional);
    check_empty("response", out_optional);

    // random resets in mid-traffic, from the minimum length up
    traffic_on = 1'b1;
    for (int i = 0; i < random_resets; i++) begin
      #($urandom_range(4000) * 0.1);
      pulse_reset(i % 3, reset_length + ($urandom_range(3) == 0 ? $urandom_range(2000) * 0.1 : 0.0));
    end

    // Minimum-length resets swept across one clk_tl period and three clk_core
    // periods after a link edge, with both streams moving every cycle, so
    // that they meet every phase of a transfer.
    rates_fixed = 1'b1;
    tl_in_rate  = 100;
    pop_rate    = 100;
    push_rate   = 100;
    tl_out_rate = 100;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < sweep_steps; step++) begin
        repeat (4 + $urandom_range(12)) @(posedge clk_tl);
        offset = even_ps(step * (tl_period + 3.0 * core_period) / sweep_steps) + 0.013;
        #(offset);
        pulse_reset(kind, reset_length);
      end
    end
    rates_fixed = 1'b0;

    // more traffic, then everything that was not flushed must arrive
    wait (in_sent >= random_words);
    drain();
    check_empty("input", in_optional);
    check_empty("response", out_optional);

    $display("input: %0d sent, %0d received, %0d flushed, %0d link cycles stalled",
             in_sent, in_received, in_lost, ready_stalls);
    $display("response: %0d taken, %0d dropped when full, %0d received, %0d flushed",
             out_pushed, out_dropped_full, out_received, out_lost);
    $display("resets: %0d", resets_done);
    if (ready_stalls == 0 || out_dropped_full == 0 || in_lost == 0 || out_lost == 0) begin
      fail("traffic never filled a FIFO or no reset flushed a word");
    end
    if (errors != 0) begin
      $fatal(1, "fifo bench FAILED with %0d errors", errors);
    end
    $display("fifo bench PASSED");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "fifo bench timed out");
  end

endmodule
