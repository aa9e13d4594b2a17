// Self-checking testbench of the link outputs through a core reset with the link reset held high.
`timescale 1ns/1ps

module blff_link_reset_tb;

  // SETTINGS
  int unsigned seed             = 1;
  real         tl_period        = 16.0;
  real         core_period      = 7.2727;
  real         sweep_first      = 0.1;
  real         sweep_last       = 15.9;
  real         sweep_step       = 0.1;
  int          random_resets    = 200;
  real         reset_length     = 128.0;   // minimum reset length of the interface
  real         host_delay       = 1.0;     // host inputs change this long after a clk_tl edge
  int          core_reset_edges = 3;       // the core side is in reset from edge F + 2, the third after the fall
  int          return_edges     = 3;       // clk_tl edges after the release by which tl_in_ready is back
  int          drop_core_edges  = 3;       // clk_core edges after the link side leaves reset whose pushes may be dropped
  int          shown_errors     = 30;

  // CLOCKS AND RESETS
  logic clk_tl     = 1'b0;
  logic clk_core   = 1'b0;
  logic rst_tl_n   = 1'b0;
  logic rst_core_n = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;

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
    .scan_en     (scan_en),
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
    .scan_en       (scan_en),
    .response_data (response_data),
    .response_push (response_push),
    .response_full (response_full),
    .tl_out_data   (tl_out_data),
    .tl_out_valid  (tl_out_valid),
    .tl_out_ready  (tl_out_ready)
  );

  // ERRORS
  // Every message names the reset in progress. The failing resets are kept
  // by their offset after the clk_tl edge, in picoseconds, for the summary.
  int    errors;
  string reset_name = "power-up";
  int    reset_offset_ps = -1;
  bit    failed_offset[int];
  int    failed_order[$];
  int    resets_done;
  int    failed_resets;
  int    last_failed_reset = -1;

  // Past shown_errors only the first error of each reset is printed.
  task automatic fail(input string message);
    bit first_of_reset;
    errors++;
    first_of_reset = resets_done != last_failed_reset;
    if (first_of_reset) begin
      last_failed_reset = resets_done;
      failed_resets += resets_done > 0;
    end
    if (reset_offset_ps >= 0 && !failed_offset.exists(reset_offset_ps)) begin
      failed_offset[reset_offset_ps] = 1'b1;
      failed_order.push_back(reset_offset_ps);
    end
    if (errors <= shown_errors || first_of_reset) begin
      $display("ERROR %.3f ns, %s: %s", $realtime, reset_name, message);
    end
  endtask

  function automatic logic [31:0] word_of(input int number, input logic [31:0] salt);
    return (32'(number) * 32'h9e37_79b1) ^ salt;
  endfunction

  // EXPECTED WORDS
  // An optional entry may be lost. A flushed word may still be delivered up
  // to its deadline, an edge count of the reader's clock.
  localparam longint NO_DEADLINE = 64'h7fff_ffff_ffff_ffff;

  logic [31:0] in_queue[$];
  bit          in_optional[$];
  longint      in_deadline[$];
  logic [31:0] out_queue[$];
  bit          out_optional[$];
  longint      out_deadline[$];

  int in_sent;
  int in_received;
  int in_delivered;        // words popped that no reset could have lost
  int in_lost;
  int out_pushed;
  int out_dropped_full;
  int out_dropped_reset;
  int out_received;
  int out_delivered;
  int out_lost;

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
    ref int            lost,
    ref int            delivered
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
    if (!optional[0]) begin
      delivered++;
    end
    void'(queue.pop_front());
    void'(optional.pop_front());
    void'(deadline.pop_front());
  endtask

  // RESET STATE
  bit      checking;
  bit      core_low;             // rst_core_n low, set just before the pin falls
  int      core_low_edges;       // clk_tl edges since the fall
  logic [1:0] fall_levels;       // tl_in_ready and tl_out_valid when the pin fell
  longint  fall_core_edges;
  bit      releasing;
  int      release_edges;        // clk_tl edges since the release
  bit      ready_back;
  longint  push_optional_until;  // last clk_core edge whose push may be dropped
  int      first_edge_words;
  int      first_edge_responses;
  int      ready_return[int];    // releases by the clk_tl edge that brought tl_in_ready back

  // CLOCK GENERATION
  // clk_tl rises on even picoseconds and clk_core on odd ones, and the pin
  // falls on even picoseconds between clk_tl edges, so that no pin change
  // shares a time step with a clock edge.
  function automatic real even_ps(input real time_ns);
    return 0.002 * $rtoi(time_ns / 0.002 + 0.5);
  endfunction

  bit      clocks_on;
  real     tl_phase;
  real     core_phase;
  realtime tl_rise_time = -1.0;
  longint  tl_edges;
  longint  core_edges;
  bit      word_taken;

  initial begin
    wait (clocks_on);
    #(tl_phase);
    forever begin
      link_edge();
      tl_rise_time = $realtime;
      clk_tl = 1'b1;
      #(even_ps(tl_period / 2.0));
      clk_tl = 1'b0;
      #(even_ps(tl_period / 2.0));
    end
  end

  initial begin
    wait (clocks_on);
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(even_ps(core_period / 2.0));
      clk_core = 1'b0;
      #(even_ps(core_period / 2.0));
    end
  end

  // HOST VIEW OF A CLK_TL EDGE
  // Runs just before the edge, so it sees what the host samples.
  task automatic link_edge();
    bit response_taken;

    tl_edges++;
    word_taken     = tl_in_valid && tl_in_ready;
    response_taken = tl_out_valid && tl_out_ready;
    if (!checking) begin
      return;
    end
    if ($isunknown({tl_in_ready, tl_out_valid})) begin
      fail("tl_in_ready or tl_out_valid unknown at a clk_tl edge");
    end

    // core reset pin low
    if (core_low) begin
      core_low_edges++;
      if (core_low_edges == 1) begin
        if ({tl_in_ready, tl_out_valid} !== fall_levels) begin
          fail($sformatf("at the first clk_tl edge after the fall tl_in_ready %b and tl_out_valid %b differ from %b and %b at the fall",
                         tl_in_ready, tl_out_valid, fall_levels[1], fall_levels[0]));
        end
        first_edge_words     += word_taken;
        first_edge_responses += response_taken;
      end else if (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0) begin
        fail($sformatf("tl_in_ready %b and tl_out_valid %b at clk_tl edge %0d after the fall",
                       tl_in_ready, tl_out_valid, core_low_edges));
      end
    end
    if (releasing) begin
      release_edges++;
    end

    // transfers
    if (word_taken) begin
      in_queue.push_back(tl_in_data);
      in_optional.push_back(core_low);
      in_deadline.push_back(core_low ? fall_core_edges + longint'(core_reset_edges) : NO_DEADLINE);
      in_sent++;
      if (mandatory_count(in_optional) > 8) begin
        fail("input stream holds more than eight words");
      end
    end
    if (response_taken) begin
      out_received++;
      take_word("response", tl_out_data, tl_edges, out_queue, out_optional, out_deadline,
                out_lost, out_delivered);
    end
  endtask

  // JUST AFTER A CLK_TL EDGE
  always @(posedge clk_tl) begin
    #0.001;
    if (checking && core_low && core_low_edges >= 1 && (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0)) begin
      fail($sformatf("tl_in_ready %b and tl_out_valid %b just after clk_tl edge %0d after the fall",
                     tl_in_ready, tl_out_valid, core_low_edges));
    end
    if (checking && releasing && release_edges >= return_edges) begin
      releasing = 1'b0;
      if (!ready_back) begin
        fail($sformatf("tl_in_ready still low just after clk_tl edge %0d after the release", release_edges));
        push_optional_until = core_edges + drop_core_edges;
      end
    end
  end

  // CONTINUOUS OUTPUT CHECKS
  // With rst_tl_n high the link outputs change only in the time step of a
  // rising clk_tl edge, and not at all between the fall and the next edge.
  always @(tl_in_ready, tl_out_valid, tl_out_data) begin
    if (checking && rst_tl_n === 1'b1 && $realtime != tl_rise_time) begin
      fail($sformatf("tl_in_ready %b, tl_out_valid %b or tl_out_data %h changed %.3f ns after a clk_tl edge",
                     tl_in_ready, tl_out_valid, tl_out_data, $realtime - tl_rise_time));
    end
    if (checking && core_low && core_low_edges == 0 && {tl_in_ready, tl_out_valid} !== fall_levels) begin
      fail($sformatf("tl_in_ready %b and tl_out_valid %b changed from %b and %b before the first clk_tl edge after the fall",
                     tl_in_ready, tl_out_valid, fall_levels[1], fall_levels[0]));
    end
    if (checking && releasing && !ready_back && tl_in_ready === 1'b1) begin
      ready_back = 1'b1;
      ready_return[release_edges] = ready_return.exists(release_edges) ? ready_return[release_edges] + 1 : 1;
      push_optional_until = core_edges + drop_core_edges;
    end
  end

  // HOST
  // A word once offered stays offered until it is taken, through resets too.
  int in_rate  = 0;
  int out_rate = 0;
  int in_number;

  always @(posedge clk_tl) begin
    #(host_delay);
    if (word_taken) begin
      tl_in_valid = 1'b0;
    end
    if (!tl_in_valid) begin
      if ($urandom_range(99) < in_rate) begin
        in_number++;
        tl_in_data  = word_of(in_number, 32'h0000_0000);
        tl_in_valid = 1'b1;
      end else begin
        tl_in_data = $urandom();
      end
    end
    tl_out_ready = $urandom_range(99) < out_rate;
  end

  // CORE SIDE
  // Responses are pushed regardless of response_full, as the decoder does. A
  // push while the pin is low must never come out, and one before the third
  // clk_core edge after the link side leaves reset may be dropped.
  int pop_rate  = 100;
  int push_rate = 0;
  int out_number;

  always @(posedge clk_core) begin
    core_edges++;

    if (checking) begin
      if (word_pop) begin
        in_received++;
        take_word("input", word_data, core_edges, in_queue, in_optional, in_deadline,
                  in_lost, in_delivered);
      end

      if (response_push) begin
        if (core_low) begin
          out_dropped_reset++;
        end else if (core_edges <= push_optional_until) begin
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
          if (mandatory_count(out_optional) > 9) begin
            fail("response stream holds more than nine words");
          end
        end
      end

      if (core_low && core_edges - fall_core_edges > longint'(core_reset_edges)
          && (word_valid !== 1'b0 || response_full !== 1'b0)) begin
        fail($sformatf("word_valid %b or response_full %b at clk_core edge %0d after the fall",
                       word_valid, response_full, core_edges - fall_core_edges));
      end
      if ($isunknown({word_valid, response_full})) begin
        fail("word_valid or response_full unknown at a clk_core edge");
      end
    end

    #(0.2 * core_period);
    pop_enable = $urandom_range(99) < pop_rate;
    if ($urandom_range(99) < push_rate) begin
      out_number++;
      response_data = word_of(out_number, 32'h5a5a_0000);
      response_push = 1'b1;
    end else begin
      response_data = $urandom();
      response_push = 1'b0;
    end
  end

  // CORE RESET PIN
  // The state is set before the pin moves, so that a change that the pin
  // causes in the same time step is judged against it.
  task automatic drop_core_reset(input string name, input int offset_ps);
    reset_name      = name;
    reset_offset_ps = offset_ps;
    resets_done++;
    fall_levels     = {tl_in_ready, tl_out_valid};
    fall_core_edges = core_edges;
    core_low_edges  = 0;
    releasing       = 1'b0;
    foreach (in_queue[i]) begin
      if (!in_optional[i]) begin
        in_optional[i] = 1'b1;
        in_deadline[i] = core_edges + longint'(core_reset_edges);
      end
    end
    foreach (out_queue[i]) begin
      if (!out_optional[i] || out_deadline[i] == NO_DEADLINE) begin
        out_optional[i] = 1'b1;
        out_deadline[i] = tl_edges + 1;
      end
    end
    core_low   = 1'b1;
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset();
    core_low            = 1'b0;
    release_edges       = 0;
    ready_back          = 1'b0;
    push_optional_until = NO_DEADLINE;
    releasing           = 1'b1;
    rst_core_n          = 1'b1;
  endtask

  // SERVICE AFTER A RELEASE
  // At least one word that no reset could lose must reach the core side, and
  // one response must reach the host.
  task automatic wait_service(input int limit);
    int words_before;
    int responses_before;
    int edges;
    words_before     = in_delivered;
    responses_before = out_delivered;
    edges            = 0;
    while ((in_delivered == words_before || out_delivered == responses_before) && edges < limit) begin
      @(posedge clk_tl);
      edges++;
    end
    if (in_delivered == words_before || out_delivered == responses_before) begin
      fail($sformatf("link not back in service %0d clk_tl edges after the release (%0d words and %0d responses delivered)",
                     edges, in_delivered - words_before, out_delivered - responses_before));
    end
  endtask

  // SWEPT RESET
  // Traffic in both directions, then a response waits with tl_in_ready high
  // and the pin falls offset_ps after the edge E0 at which that was seen. The
  // host may offer a word and take the response at the next edge.
  task automatic swept_reset(input int offset_ps, input bit offer_word, input bit take_response);
    realtime edge_time;
    int      waited;
    string   name;

    name = $sformatf("offset %.3f ns, %s, response %s", offset_ps / 1000.0,
                     offer_word ? "word offered" : "no word", take_response ? "taken" : "held");

    // traffic
    in_rate   = 100;
    out_rate  = 100;
    pop_rate  = 100;
    push_rate = 60;
    repeat (6 + $urandom_range(8)) @(posedge clk_tl);

    // a response waits
    in_rate = offer_word ? 100 : 0;
    out_rate = 0;
    waited = 0;
    do begin
      @(posedge clk_tl);
      edge_time = $realtime;
      #0.001;
      waited++;
    end while (waited < 64 && !(waited >= 3 && tl_out_valid === 1'b1 && tl_in_ready === 1'b1
                                && (offer_word || tl_in_valid === 1'b0)));
    if (waited >= 64) begin
      reset_name = name;
      reset_offset_ps = offset_ps;
      fail("no response waiting with tl_in_ready high before the reset");
    end
    out_rate = take_response ? 100 : 0;

    // reset
    #(edge_time + offset_ps / 1000.0 - $realtime);
    drop_core_reset(name, offset_ps);
    #(reset_length);
    release_core_reset();

    in_rate  = 100;
    out_rate = 100;
    wait_service(64);
  endtask

  // RANDOM RESET
  // Random rates on both sides, the fall at a random even picosecond after a
  // clk_tl edge, and the release on an odd one.
  function automatic int pick_rate();
    case ($urandom_range(3))
      0:       return 5;
      1:       return 100;
      default: return 10 + $urandom_range(80);
    endcase
  endfunction

  task automatic random_reset(input int number);
    realtime edge_time;
    int      offset_ps;
    real     length;

    in_rate   = pick_rate();
    out_rate  = pick_rate();
    pop_rate  = pick_rate();
    push_rate = pick_rate();
    repeat ($urandom_range(40)) @(posedge clk_tl);

    @(posedge clk_tl);
    edge_time = $realtime;
    offset_ps = 2 * $urandom_range(1, 7999);
    length    = reset_length + 0.001 + ($urandom_range(2) == 0 ? 0.0 : 0.002 * $urandom_range(100000));
    #(edge_time + offset_ps / 1000.0 - $realtime);
    drop_core_reset($sformatf("random reset %0d at offset %.3f ns, %.3f ns long", number, offset_ps / 1000.0, length),
                    offset_ps);
    #(length);
    release_core_reset();

    if ($urandom_range(1)) begin
      in_rate  = pick_rate();
      out_rate = pick_rate();
    end
    wait_service(2000);
  endtask

  // MAIN SEQUENCE
  initial begin
    int    steps;
    int    offset_ps;
    string offsets;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tl_period=%f", tl_period));
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("sweep_first=%f", sweep_first));
    void'($value$plusargs("sweep_last=%f", sweep_last));
    void'($value$plusargs("sweep_step=%f", sweep_step));
    void'($value$plusargs("resets=%d", random_resets));
    void'($value$plusargs("shown_errors=%d", shown_errors));
    void'($value$plusargs("core_reset_edges=%d", core_reset_edges));
    void'($urandom(seed));
    tl_phase   = even_ps($urandom_range(1000) * tl_period / 1000.0);
    core_phase = even_ps($urandom_range(1000) * core_period / 1000.0) + 0.001;
    clocks_on  = 1'b1;
    steps      = $rtoi((sweep_last - sweep_first) / sweep_step + 0.5) + 1;
    $display("link reset bench: seed %0d, clk_tl %.4f ns, clk_core %.4f ns, offsets %.3f to %.3f ns in %0d steps, %0d random resets",
             seed, tl_period, core_period, sweep_first, sweep_last, steps, random_resets);

    // power-up reset with both pins
    #(reset_length + 100.001);
    checking  = 1'b1;
    in_rate   = 100;
    out_rate  = 100;
    push_rate = 50;
    rst_tl_n  = 1'b1;
    release_core_reset();
    wait_service(64);

    // swept offsets, each with every host choice at the first edge
    for (int step = 0; step < steps; step++) begin
      offset_ps = $rtoi((sweep_first + step * sweep_step) * 1000.0 + 0.5);
      offset_ps = offset_ps + (offset_ps % 2);
      for (int choice = 0; choice < 4; choice++) begin
        swept_reset(offset_ps, choice[0], choice[1]);
      end
    end

    // random resets in mid-traffic
    for (int i = 0; i < random_resets; i++) begin
      random_reset(i);
    end

    // drain
    reset_name      = "drain";
    reset_offset_ps = -1;
    in_rate   = 0;
    pop_rate  = 100;
    push_rate = 0;
    out_rate  = 100;
    repeat (40) @(posedge clk_tl);
    if (mandatory_count(in_optional) != 0) begin
      fail($sformatf("input: %0d words never delivered", mandatory_count(in_optional)));
    end
    if (mandatory_count(out_optional) != 0) begin
      fail($sformatf("response: %0d words never delivered", mandatory_count(out_optional)));
    end

    // summary
    $display("input: %0d sent, %0d received, %0d flushed", in_sent, in_received, in_lost);
    $display("response: %0d taken, %0d dropped when full, %0d pushed in reset, %0d received, %0d flushed",
             out_pushed, out_dropped_full, out_dropped_reset, out_received, out_lost);
    $display("first clk_tl edge after the fall: %0d words and %0d responses transferred",
             first_edge_words, first_edge_responses);
    foreach (ready_return[edge_count]) begin
      $display("tl_in_ready back just after clk_tl edge %0d after the release: %0d resets",
               edge_count, ready_return[edge_count]);
    end
    if (first_edge_words == 0 || first_edge_responses == 0) begin
      reset_offset_ps = -1;
      fail("no word or no response was transferred at a first clk_tl edge after the fall");
    end
    if (errors != 0) begin
      offsets = "";
      foreach (failed_order[i]) begin
        offsets = {offsets, $sformatf(" %.3f", failed_order[i] / 1000.0)};
      end
      $display("failing offsets after the clk_tl edge (ns), swept and then random:%s", offsets);
      $display("link reset bench FAILED: %0d errors in %0d of %0d core resets, at %0d offsets",
               errors, failed_resets, resets_done, failed_order.size());
      $fatal(1, "link reset bench FAILED");
    end
    $display("link reset bench PASSED: %0d core resets, %0d swept offsets and %0d random, 0 errors",
             resets_done, steps, random_resets);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "link reset bench timed out");
  end

endmodule
