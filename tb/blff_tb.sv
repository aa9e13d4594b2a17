`timescale 1ns/1ps

module blff_tb;

  import blff_model_pkg::*;

  // RUN SETTINGS
  string   test_name      = "arith";
  int      seed           = 1;
  real     core_period_ns = 7.2727;
  realtime core_half      = 3.63635;
  realtime core_phase     = 1.0;
  realtime link_phase     = 3.0;
  realtime watchdog_ns    = 3.0e6;

  // PORTS
  logic         clk_core     = 1'b0;
  logic         clk_tl       = 1'b0;
  logic         rst_core_n   = 1'b0;
  logic         rst_tl_n     = 1'b0;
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
  logic [31:0]  tl_in_data   = 32'h0;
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

  // ERRORS
  int     errors  = 0;
  bit     verbose = 1'b0;
  longint cycle   = 0;

  function automatic void note(string text);
    if (verbose)
      $display("%0.3f ns, edge %0d, pass %0d: %s", $realtime, cycle, pass_now, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns, core edge %0d: %s", $realtime, cycle, text);
    if (errors >= 5) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic bit [15:0] random_signed(int limit);
    return 16'(random_range(-limit, limit));
  endfunction

  function automatic bit [255:0] random_wide();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // WORDS
  function automatic bit [31:0] pattern_word(bit [7:0] interval, bit [3:0] code);
    return {TYPE_PATTERN, interval, 16'($urandom), code};
  endfunction

  function automatic bit [31:0] preload_word(int cavity, int half, int tap, bit [15:0] value);
    return {TYPE_PRELOAD, 3'(cavity), 1'(half), 8'(tap), value};
  endfunction

  function automatic bit [31:0] cal_word(int entry, bit [9:0] charge);
    return {TYPE_CAL, 8'($urandom), 4'(entry), 6'($urandom), charge};
  endfunction

  function automatic bit [31:0] shift_word(int cavity, bit [4:0] shift);
    return {TYPE_SHIFT, 3'(cavity), 20'($urandom), shift};
  endfunction

  function automatic bit [31:0] step_word(bit [4:0] step);
    return {TYPE_STEP, 23'($urandom), step};
  endfunction

  function automatic bit [31:0] lead_word(bit [4:0] lead);
    return {TYPE_LEAD, 23'($urandom), lead};
  endfunction

  function automatic bit [31:0] enable_word(bit [5:0] fit, bit [5:0] correction);
    return {TYPE_ENABLE, 14'($urandom), fit, 2'($urandom), correction};
  endfunction

  function automatic bit [31:0] interval_word(bit [7:0] interval);
    return {TYPE_INTERVAL, 20'($urandom), interval};
  endfunction

  function automatic bit [31:0] read_reg_word(bit [7:0] address);
    return {TYPE_READ_REG, 20'($urandom), address};
  endfunction

  function automatic bit [31:0] read_tap_word(int cavity, int half, int tap);
    return {TYPE_READ_TAP, 3'(cavity), 1'(half), 8'(tap), 16'($urandom)};
  endfunction

  // BENCH STATE
  blff_model model;

  typedef struct {
    longint    seq;
    bit [31:0] word;
    realtime   accepted_at;
    bit        timed;
    longint    first_edge;       // execution window of a timed word
    longint    last_edge;
    bit        uncertain;        // a reset may have lost it
    bit        droppable;        // its response may be dropped
    int        old_state;        // tap before a PRELOAD
    shortint   old_value;
  } word_t;

  typedef struct {
    longint    seq;
    realtime   accepted_at;
    result_t   result;
    bit        droppable;
  } expect_t;

  // core side
  realtime cycle_time        = 0.0;
  realtime core_period_seen  = 7.2727;
  bit      rst_core_seen     = 1'b1;
  longint  edge_f            = -1000;
  longint  edge_r            = -1000;
  longint  first_f           = -1;
  bit      entering_reset    = 1'b0;
  bit      epoch             = 1'b0;
  longint  pass_base         = 0;
  int      pass_now          = -1;
  longint  last_execute_edge = -1000;
  bit      checks_core       = 1'b0;

  // link side
  longint  link_cycle        = 0;
  realtime last_link_edge    = 0.0;
  realtime last_accept_time  = -1.0e6;
  realtime stall_end         = 0.0;     // words queued behind a stalled decoder run until about then
  realtime core_fall_time    = 0.0;
  realtime release_time      = 0.0;
  bit      ready_check_armed = 1'b0;
  bit      link_reset_event  = 1'b0;

  // words
  longint    next_seq        = 1;
  bit [31:0] send_queue[$];
  word_t     accepted[$];
  word_t     unconfirmed[$];
  expect_t   expected[$];
  bit [31:0] resend_queue[$];
  bit        presenting      = 1'b0;
  bit        accepted_now    = 1'b0;
  word_t     presented;
  bit        timed_pending   = 1'b0;
  bit [31:0] timed_word      = 32'h0;
  int        timed_first     = 0;     // offsets that the timed window must lie within
  int        timed_last      = 255;
  int        cut_cavity      = -1;    // cavity whose refit a timed PRELOAD may cut
  int        timed_pass      = -1;    // pass that a timed word must land in
  bit        timed_sent      = 1'b0;
  int        gap_percent     = 10;
  int        out_ready_percent = 90;
  int        response_cap    = 6;
  bit        droppable_mode  = 1'b0;
  int        keep_count      = 0;     // responses that must survive in droppable mode

  // corrections due
  longint          due_edge[$];
  correction_set_t due_set[$];
  bit [31:0]       last_correction[6];

  // saturation flags due, and status words read back
  longint          saturation_edge[$];
  correction_set_t saturation_set[$];
  bit [15:0]       status_seen[$];
  int              loose_status_reads = 0;   // next status reads whose bit 3 the test judges itself

  // a word offered at a chosen time
  bit        aimed_pending = 1'b0;
  bit [31:0] aimed_word    = 32'h0;
  realtime   aimed_time    = 0.0;

  // pass-through inputs by edge
  bit [255:0] pt_seen_data[4];
  bit         pt_seen_valid[4];

  // stimulus controls
  int      residual_mode    = 0;     // 0 none, 1 once a pass, 2 random cycles
  int      residual_offset  = 100;
  int      residual_limit   = 32767;
  int      residual_percent = 3;
  longint  residual_edge    = -1;
  bit      residual_fixed   = 1'b0;     // the capture at residual_edge takes fixed_residual
  bit [191:0] fixed_residual = '0;
  bit [5:0] residual_zero   = 6'h00;    // cavities whose residual is held at zero
  bit      feeder_on        = 1'b0;
  int      feeder_ahead     = 4;
  int      feeder_offset    = 40;
  int      feeder_hole      = 0;
  int      feeder_extra     = 0;
  bit [5:0] fit_enables     = 6'h00;
  bit [5:0] cor_enables     = 6'h00;

  // counters
  longint corrections_checked  = 0;
  longint corrections_open     = 0;
  longint corrections_cut      = 0;
  longint responses_checked    = 0;
  longint responses_lost       = 0;
  longint words_accepted       = 0;
  longint ready_low_cycles     = 0;
  longint refits_seen          = 0;
  longint pt_checked           = 0;
  longint window_count[6];
  bit     window_on            = 1'b0;

  // PASS ARITHMETIC
  function automatic int pass_of(longint edge_number);
    if (!epoch || edge_number < pass_base)
      return -1;
    return int'((edge_number - pass_base) / 256);
  endfunction

  function automatic int offset_of(longint edge_number);
    return int'((edge_number - pass_base) % 256);
  endfunction

  function automatic longint pass_start_edge(int p);
    return pass_base + 256 * longint'(p);
  endfunction

  // Number of the first core edge after time t.
  function automatic longint edge_after(realtime t);
    real ahead;
    ahead = (t - cycle_time) / core_period_seen;
    return cycle + longint'($floor(ahead)) + 1;
  endfunction

  function automatic int clamp_sweep(longint value);
    if (value < 0)
      return 0;
    if (value > 256)
      return 256;
    return int'(value);
  endfunction

  // RESPONSE BOOKKEEPING
  function automatic int pending_responses();
    int count = 0;
    foreach (expected[i])
      if (!expected[i].droppable)
        count++;
    return count;
  endfunction

  function automatic int responses_owed();
    int count = pending_responses();
    foreach (accepted[i])
      if (accepted[i].word[31:28] != TYPE_PATTERN)
        count++;
    if (presenting && presented.word[31:28] != TYPE_PATTERN)
      count++;
    return count;
  endfunction

  function automatic bit link_quiet();
    if (send_queue.size() != 0 || presenting || accepted.size() != 0)
      return 0;
    if (pending_responses() != 0)
      return 0;
    if ($realtime - last_accept_time < 20.0 * core_period_seen)
      return 0;
    if (cycle - last_execute_edge < 32)
      return 0;
    if ($realtime < stall_end)
      return 0;
    return 1;
  endfunction

  // TIMED WORDS
  // A timed word is offered only where its execution window, 8 cycles after
  // acceptance plus any SRAM wait, lies clear of every pass start by more
  // than the 8 cycles in which a setting may take effect either way.
  function automatic bit slot_ok(bit [31:0] word, realtime accept_time, output longint first_edge, output longint last_edge);
    bit [3:0] kind;
    int       extra;
    int       cavity;
    int       position;
    int       sweep_early;
    int       sweep_late;
    kind   = word[31:28];
    cavity = word[27:25];
    extra  = kind == TYPE_PRELOAD || kind == TYPE_READ_TAP ? 1 : kind == TYPE_PATTERN ? 2 : 0;
    first_edge = edge_after(accept_time);
    last_edge  = first_edge + 8 + extra;
    if (!epoch || entering_reset || pass_now < 0)
      return 0;
    if (pass_of(first_edge - 10) != pass_now || pass_of(last_edge + 10) != pass_now)
      return 0;
    if (offset_of(first_edge) < timed_first || offset_of(last_edge) > timed_last)
      return 0;
    if (kind == TYPE_PATTERN && pass_now < 1)
      return 0;
    if (cut_cavity >= 0 && !(model.refit && model.refit_cavity == cut_cavity))
      return 0;
    if (timed_pass >= 0 && pass_now != timed_pass)
      return 0;
    if (kind == TYPE_PRELOAD && cavity < 6) begin
      if (model.last_refit && model.last_refit_cavity == cavity)
        return 0;
      if (model.refit && model.refit_cavity == cavity && cavity != cut_cavity)
        return 0;
      position    = 255 - word[23:16];
      sweep_early = clamp_sweep(first_edge - pass_start_edge(pass_now));
      sweep_late  = clamp_sweep(last_edge + 1 - pass_start_edge(pass_now));
      if (position >= sweep_early && position < sweep_late && model.pass_enables[cavity])
        return 0;
    end
    return 1;
  endfunction

  // MODEL EXECUTION
  function automatic void settle_preload(word_t w, int group);
    int cavity = w.word[27:25];
    if (w.word[31:28] != TYPE_PRELOAD || cavity >= 6)
      return;
    model.reopen_preload(cavity, w.word[24], w.word[23:16], w.old_state, w.old_value, group, int'(w.seq));
  endfunction

  function automatic void execute_word(word_t w);
    result_t result;
    expect_t entry;
    int      sweep_early = 0;
    int      sweep_late  = 256;
    int      cavity;
    int      state;
    shortint value;
    shortint other;
    int      group;
    cavity = w.word[27:25];
    if (w.timed) begin
      sweep_early = clamp_sweep(w.first_edge - pass_start_edge(pass_now));
      sweep_late  = clamp_sweep(w.last_edge + 1 - pass_start_edge(pass_now));
    end
    if (w.word[31:28] == TYPE_PRELOAD && cavity < 6) begin
      model.stored(cavity, w.word[24], w.word[23:16], state, value, other, group);
      w.old_state = state;
      w.old_value = value;
    end
    result = model.execute(w.word, sweep_early, sweep_late);
    if (w.word[31:28] == TYPE_READ_REG && w.word[7:0] == 8'h1C && loose_status_reads > 0) begin
      result.open_bits[STATUS_SATURATED] = 1'b1;
      loose_status_reads--;
    end
    last_execute_edge = cycle;
    if (result.has_response) begin
      entry.seq         = w.seq;
      entry.accepted_at = w.accepted_at;
      entry.result      = result;
      entry.droppable = w.uncertain || w.droppable;
      expected.push_back(entry);
    end
    if (w.uncertain)
      settle_preload(w, model.new_group($sformatf("word %0d accepted in a reset", w.seq)));
    else
      unconfirmed.push_back(w);
  endfunction

  // Words that a reset may have lost. PRELOAD words become two-way taps,
  // PATTERN words are sent again, and no response is owed any more.
  function automatic void reset_losses(bit link_only);
    int group;
    while (accepted.size() > 0) begin
      word_t w = accepted.pop_front();
      w.uncertain = 1;
      if (pass_now < 0)
        continue;
      if (w.word[31:28] == TYPE_PATTERN && link_only)
        resend_queue.push_back(w.word);
      else if (w.word[31:28] != TYPE_PATTERN)
        execute_word(w);
    end
    group = model.new_group(link_only ? "words in flight at a link reset" : "words in flight at a core reset");
    foreach (unconfirmed[i]) begin
      bit [3:0] kind = unconfirmed[i].word[31:28];
      if (kind == TYPE_PRELOAD)
        settle_preload(unconfirmed[i], group);
      else if (kind == TYPE_PATTERN && link_only)
        resend_queue.push_back(unconfirmed[i].word);
      else if (link_only && kind != TYPE_READ_TAP && !(kind == TYPE_READ_REG && unconfirmed[i].word[7:0] != 8'h1C))
        fail($sformatf("bench: word %h in flight at a link reset", unconfirmed[i].word));
    end
    unconfirmed.delete();
    foreach (expected[i])
      expected[i].droppable = 1;
  endfunction

  // RESPONSES
  function automatic bit response_matches(expect_t entry, bit [31:0] word);
    if (entry.result.value_open || entry.result.value_any)
      return word[31:16] == entry.result.response[31:16];
    return (word & ~entry.result.open_bits) == (entry.result.response & ~entry.result.open_bits);
  endfunction

  function automatic void receive(bit [31:0] word);
    expect_t entry;
    responses_checked++;
    note($sformatf("response %h", word));
    while (expected.size() > 0) begin
      entry = expected[0];
      if (response_matches(entry, word)) begin
        if (entry.droppable)
          for (int i = 1; i < expected.size(); i++)
            if (!expected[i].droppable && response_matches(expected[i], word)) begin
              fail($sformatf("bench: response %h could answer a lost word or a later one", word));
              break;
            end
        void'(expected.pop_front());
        if ($realtime - entry.accepted_at > 60.0 * core_period_seen)
          stall_end = $realtime + 40.0 * core_period_seen;
        if (entry.result.value_open) begin
          if (!model.resolve(entry.result.cavity, entry.result.half, entry.result.tap, entry.result.group,
                             entry.result.first, entry.result.second, word[15:0]))
            fail($sformatf("READ_TAP %h returned %h, expected %h or %h", entry.result.response[31:16],
                           word[15:0], entry.result.first, entry.result.second));
        end
        else if (entry.result.value_any)
          model.learn(entry.result.cavity, entry.result.half, entry.result.tap, word[15:0]);
        if (entry.result.response[31:16] == {TYPE_READ_REG, 4'h0, 8'h1C})
          status_seen.push_back(word[15:0]);
        while (unconfirmed.size() > 0 && unconfirmed[0].seq <= entry.seq)
          void'(unconfirmed.pop_front());
        return;
      end
      if (!entry.droppable) begin
        fail($sformatf("response %h, expected %h", word, entry.result.response));
        if (entry.result.response[31:16] == {TYPE_READ_REG, 4'h0, 8'h1C})
          status_seen.push_back(word[15:0]);
        void'(expected.pop_front());
        return;
      end
      void'(expected.pop_front());
      responses_lost++;
    end
    fail($sformatf("unexpected response %h", word));
  endfunction

  // CORE RESET ENTRY
  // The core is in reset from edge F + 2: the pass in progress is cut, its
  // correction and those after it are not sent, and registers reset.
  function automatic void enter_core_reset();
    int              sweep = 0;
    correction_set_t cut;
    if (epoch && pass_now >= 0)
      sweep = clamp_sweep(cycle - pass_start_edge(pass_now));
    reset_losses(0);
    if (epoch && pass_now >= 0)
      model.core_reset_cut(sweep);
    else
      model.core_reset();
    while (due_edge.size() > 0 && due_edge[$] >= cycle) begin
      void'(due_edge.pop_back());
      cut = due_set.pop_back();
      for (int c = 0; c < 6; c++)
        if (cut[c].valid)
          corrections_cut++;
    end
    for (int c = 0; c < 6; c++)
      last_correction[c] = 0;
    saturation_edge.delete();
    saturation_set.delete();
    epoch    = 0;
    pass_now = -1;
  endfunction

  // CORE EDGE
  always @(posedge clk_core) begin
    int p;
    cycle = cycle + 1;
    if (cycle > 2)
      core_period_seen = $realtime - cycle_time;
    cycle_time = $realtime;

    // reset edges F and R
    if (!rst_core_n && rst_core_seen) begin
      edge_f         = cycle;
      entering_reset = 1;
      if (first_f < 0)
        first_f = cycle;
    end
    if (rst_core_n && !rst_core_seen)
      edge_r = cycle;
    rst_core_seen = rst_core_n;

    if (entering_reset && cycle == edge_f + 2) begin
      enter_core_reset();
      checks_core    = 1;
      entering_reset = 0;
    end

    if (link_reset_event) begin
      reset_losses(1);
      link_reset_event = 0;
    end

    // pass starts
    if (!epoch && !entering_reset && edge_r > edge_f && cycle == edge_r + 3) begin
      epoch     = 1;
      pass_base = cycle;
    end
    if (epoch && cycle >= pass_base && (cycle - pass_base) % 256 == 0) begin
      p = int'((cycle - pass_base) / 256);
      if (p >= 1) begin
        if (model.refit)
          refits_seen++;
        model.finish_pass(p - 1);
        due_edge.push_back(pass_base + 263 + 256 * longint'(p - 1));
        due_set.push_back(model.corrections);
        saturation_edge.push_back(pass_base + 261 + 256 * longint'(p - 1));
        saturation_set.push_back(model.corrections);
      end
      model.pass_start(p);
      pass_now        = p;
      residual_offset = random_range(0, 255);
    end

    // residual capture, after the pass start has read its cavity's register
    if (epoch && res_in_valid === 1'b1)
      model.capture_residual(res_in_data);

    // pass-through input at this edge
    pt_seen_valid[cycle % 4] = pt_in_valid;
    pt_seen_data[cycle % 4]  = pt_in_data;

    // words executed by the decoder
    while (epoch && accepted.size() > 0 && accepted[0].accepted_at < $realtime) begin
      if (accepted[0].word[31:28] == TYPE_PATTERN && pass_now < 1)
        break;
      execute_word(accepted.pop_front());
    end

    // saturation flag, after a status read at this edge
    if (saturation_edge.size() > 0 && saturation_edge[0] == cycle) begin
      model.raise_saturation(saturation_set.pop_front());
      void'(saturation_edge.pop_front());
    end
  end

  // CORE OUTPUT CHECKS AND INPUT DRIVE
  function automatic int pass_through_zone(longint e);
    if (first_f < 0 || e < first_f + 2)
      return 0;
    if (edge_f > edge_r) begin
      if (e >= edge_f + 2)
        return 2;
      return edge_r >= 0 && e >= edge_r + 4 ? 1 : 0;
    end
    return e <= edge_r + 3 ? 2 : 1;
  endfunction

  always @(negedge clk_core) begin
    bit [5:0]        want_valid;
    correction_set_t want;
    int              zone;
    bit [31:0]       seen;

    // scan chains stay quiet outside test mode
    if (scan_out !== 8'h00)
      fail($sformatf("scan_out %h outside test mode", scan_out));

    // corrections of the cycle that began at this edge
    if (checks_core) begin
      want_valid = 0;
      want       = '0;
      while (due_edge.size() > 0 && due_edge[0] < cycle) begin
        fail($sformatf("bench: correction due at edge %0d never checked", due_edge[0]));
        void'(due_edge.pop_front());
        void'(due_set.pop_front());
      end
      if (due_edge.size() > 0 && due_edge[0] == cycle) begin
        want = due_set.pop_front();
        void'(due_edge.pop_front());
        for (int c = 0; c < 6; c++)
          want_valid[c] = want[c].valid;
      end
      if (cor_out_valid !== want_valid)
        fail($sformatf("cor_out_valid %b, expected %b (pass %0d)", cor_out_valid, want_valid, pass_now));
      for (int c = 0; c < 6; c++) begin
        seen = cor_out_data[32 * c +: 32];
        if (window_on && cor_out_valid[c] === 1'b1)
          window_count[c]++;
        if (want_valid[c]) begin
          if (want[c].known) begin
            corrections_checked++;
            if (seen !== {want[c].i, want[c].q})
              fail($sformatf("cavity %0d correction %h, expected %h", c, seen, {want[c].i, want[c].q}));
          end
          else
            corrections_open++;
          last_correction[c] = seen;
        end
        else if (seen !== last_correction[c])
          fail($sformatf("cavity %0d correction data changed to %h without valid", c, seen));
      end
    end

    // pass-through: the input of edge e - 1 is out in the cycle after edge e
    zone = pass_through_zone(cycle);
    if (zone == 2 && pt_out_valid !== 1'b0)
      fail("pt_out_valid high in core reset");
    if (zone == 1) begin
      pt_checked++;
      if (pt_out_valid !== pt_seen_valid[(cycle - 1) % 4] || pt_out_data !== pt_seen_data[(cycle - 1) % 4])
        fail("pass-through output differs from the input two cycles earlier");
    end

    // inputs for the next edge
    pt_in_data  = random_wide();
    pt_in_valid = chance(50);
    scan_in     = 8'($urandom);
    res_in_data = 192'(random_wide());
    for (int c = 0; c < 6; c++)
      res_in_data[32 * c +: 32] = residual_zero[c] ? 32'h0 : {random_signed(residual_limit), random_signed(residual_limit)};
    case (residual_mode)
      1:       res_in_valid = epoch ? offset_of(cycle + 1) == residual_offset : chance(10);
      2:       res_in_valid = chance(residual_percent);
      default: res_in_valid = 1'b0;
    endcase
    if (residual_edge == cycle + 1) begin
      res_in_valid = 1'b1;
      if (residual_fixed)
        res_in_data = fixed_residual;
    end

    // patterns for every interval
    if (feeder_on && epoch && pass_now >= 1 && offset_of(cycle) == feeder_offset) begin
      if (!chance(feeder_hole))
        send_queue.push_back(pattern_word(model.interval + 8'(feeder_ahead), 4'($urandom)));
      if (chance(feeder_extra))
        send_queue.push_back(pattern_word(model.interval + 8'(random_range(feeder_ahead + 1, 200)), 4'($urandom)));
    end
  end

  // LINK EDGE
  always @(posedge clk_tl) begin
    link_cycle     = link_cycle + 1;
    last_link_edge = $realtime;

    if (link_cycle > 3) begin
      if (!rst_tl_n || (!rst_core_n && $realtime - core_fall_time >= 16.0)) begin
        if (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0)
          fail($sformatf("tl_in_ready %b tl_out_valid %b while a reset is asserted", tl_in_ready, tl_out_valid));
      end
      else if (ready_check_armed && $realtime >= release_time + 48.0) begin
        ready_check_armed = 0;
        if (tl_in_ready !== 1'b1)
          fail("tl_in_ready low three clk_tl cycles after the reset release");
      end
      if (rst_tl_n && rst_core_n && (tl_in_ready === 1'bx || tl_out_valid === 1'bx))
        fail("link handshake unknown out of reset");
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %h outside test mode", scan_out));
    end

    if (tl_in_valid && tl_in_ready === 1'b1) begin
      presented.accepted_at = $realtime;
      if (!rst_core_n || !rst_tl_n)
        presented.uncertain = 1;
      accepted.push_back(presented);
      note($sformatf("accepted %h%s", presented.word, presented.uncertain ? " in a reset" : ""));
      last_accept_time = $realtime;
      accepted_now     = 1;
      words_accepted++;
    end
    else if (tl_in_valid)
      ready_low_cycles++;

    if (tl_out_ready && tl_out_valid === 1'b1)
      receive(tl_out_data);
  end

  // LINK DRIVE
  function automatic void present(bit [31:0] word, bit timed, longint first_edge, longint last_edge);
    presented.seq         = next_seq;
    presented.word        = word;
    presented.accepted_at = 0.0;
    presented.timed       = timed;
    presented.first_edge  = first_edge;
    presented.last_edge   = last_edge;
    presented.uncertain   = 0;
    presented.droppable   = droppable_mode && word[31:28] != TYPE_PATTERN;
    presented.old_state   = TAP_UNLOADED;
    presented.old_value   = 0;
    if (presented.droppable && keep_count > 0) begin
      presented.droppable = 0;
      keep_count--;
    end
    next_seq++;
    presenting  = 1;
    tl_in_valid = 1'b1;
    tl_in_data  = word;
  endfunction

  always @(negedge clk_tl) begin
    longint first_edge;
    longint last_edge;
    tl_out_ready = chance(out_ready_percent);
    if (!presenting || accepted_now) begin
      presenting   = 0;
      accepted_now = 0;
      tl_in_valid  = 1'b0;
      tl_in_data   = $urandom;
      if (aimed_pending && $realtime >= aimed_time && tl_in_ready === 1'b1 && rst_tl_n && rst_core_n) begin
        present(aimed_word, 0, 0, 0);
        aimed_pending = 0;
      end
      else if (timed_pending && link_quiet() && tl_in_ready === 1'b1 && rst_tl_n && rst_core_n
          && slot_ok(timed_word, $realtime + 8.0, first_edge, last_edge)) begin
        present(timed_word, 1, first_edge, last_edge);
        timed_pending = 0;
        timed_sent    = 1;
      end
      else if (resend_queue.size() > 0)
        present(resend_queue.pop_front(), 0, 0, 0);
      else if (send_queue.size() > 0 && !chance(gap_percent)
               && (send_queue[0][31:28] == TYPE_PATTERN || responses_owed() < response_cap))
        present(send_queue.pop_front(), 0, 0, 0);
    end
  end

  // CLOCKS
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "arith";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.2727;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    core_half  = core_period_ns / 2.0;
    core_phase = 0.5 + real'($urandom % 7000) / 1000.0;
    link_phase = 0.5 + real'($urandom % 15000) / 1000.0;
    model      = new();
    for (int c = 0; c < 6; c++) begin
      last_correction[c] = 0;
      window_count[c]    = 0;
    end
    for (int i = 0; i < 4; i++) begin
      pt_seen_data[i]  = '0;
      pt_seen_valid[i] = 1'b0;
    end
    presented.seq = 0;
    $display("blff_tb: test %s, seed %0d, clk_core %0.4f ns, phases %0.3f and %0.3f ns",
             test_name, seed, core_period_ns, core_phase, link_phase);
    fork
      begin
        #(core_phase);
        forever #(core_half) clk_core = ~clk_core;
      end
      begin
        #(link_phase);
        forever #(8.0) clk_tl = ~clk_tl;
      end
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
      run_test();
    join_none
  end

  // RESETS
  // Reset edges are moved off every clock edge, so that the edge that
  // samples them is known.
  function automatic realtime off_edge(realtime t);
    real from_core;
    real from_link;
    for (int tries = 0; tries < 20; tries++) begin
      from_core = (t - cycle_time) - core_period_seen * $floor((t - cycle_time) / core_period_seen);
      from_link = (t - last_link_edge) - 16.0 * $floor((t - last_link_edge) / 16.0);
      if (from_core > 0.05 && core_period_seen - from_core > 0.05 && from_link > 0.05 && 16.0 - from_link > 0.05
          && (from_link - 8.0 > 0.05 || 8.0 - from_link > 0.05))
        return t;
      t = t + 0.11;
    end
    return t;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic assert_resets(bit core, bit link);
    wait_until(off_edge($realtime));
    if (core) begin
      rst_core_n     = 1'b0;
      core_fall_time = $realtime;
    end
    if (link) begin
      rst_tl_n         = 1'b0;
      link_reset_event = 1;
    end
    ready_check_armed = 0;
  endtask

  task automatic release_resets(bit core, bit link);
    wait_until(off_edge($realtime));
    if (core)
      rst_core_n = 1'b1;
    if (link)
      rst_tl_n = 1'b1;
    if (rst_core_n && rst_tl_n) begin
      release_time      = $realtime;
      ready_check_armed = 1;
    end
  endtask

  // Both resets, or one, for the given length from now.
  task automatic reset_pulse(bit core, bit link, realtime length);
    assert_resets(core, link);
    #(length);
    release_resets(core, link);
  endtask

  // WAITING
  task automatic wait_core(int edges);
    repeat (edges) @(negedge clk_core);
  endtask

  task automatic wait_epoch();
    while (!epoch || pass_now < 0)
      @(negedge clk_core);
  endtask

  task automatic wait_pass(int p);
    while (!(epoch && pass_now >= p))
      @(negedge clk_core);
  endtask

  task automatic wait_offset(int offset);
    @(negedge clk_core);
    while (!(epoch && offset_of(cycle) == offset))
      @(negedge clk_core);
  endtask

  task automatic run_passes(int count);
    int target;
    wait_epoch();
    target = pass_now + count;
    wait_pass(target);
  endtask

  // Every word executed and every response back.
  task automatic sync_link();
    int waited = 0;
    @(negedge clk_tl);
    while (send_queue.size() != 0 || resend_queue.size() != 0 || presenting || accepted.size() != 0
           || pending_responses() != 0 || timed_pending) begin
      @(negedge clk_tl);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("link stuck: %0d to send, %0d accepted, %0d responses owed, presenting %b, ready %b",
                       send_queue.size(), accepted.size(), pending_responses(), presenting, tl_in_ready));
        if (expected.size() > 0)
          $display("  next response expected: %h", expected[0].result.response);
      end
    end
  endtask

  // SENDING
  task automatic send(bit [31:0] word);
    while (send_queue.size() >= 4)
      @(negedge clk_tl);
    send_queue.push_back(word);
  endtask

  // A word whose execution time matters, offered once the link is quiet
  // and the window is clear of pass starts.
  // A word bound to a pass is dropped when that pass has gone by.
  task automatic send_timed(bit [31:0] word, int first_offset = 12, int last_offset = 243);
    timed_first   = first_offset;
    timed_last    = last_offset;
    timed_word    = word;
    timed_pending = 1;
    timed_sent    = 0;
    while (timed_pending) begin
      @(negedge clk_tl);
      if (timed_pending && timed_pass >= 0 && pass_now > timed_pass)
        timed_pending = 0;
    end
    @(negedge clk_tl);
  endtask

  task automatic set_enables(bit [5:0] fit, bit [5:0] correction);
    send_timed(enable_word(fit, correction));
    if (timed_sent) begin
      fit_enables = fit;
      cor_enables = correction;
    end
  endtask

  task automatic set_shift(int cavity, int shift);
    send_timed(shift_word(cavity, 5'(shift)));
  endtask

  task automatic set_cal(int entry, int charge);
    send_timed(cal_word(entry, 10'(charge)));
  endtask

  task automatic set_step(int step);
    send_timed(step_word(5'(step)));
  endtask

  task automatic set_lead(int lead);
    send_timed(lead_word(5'(lead)));
  endtask

  task automatic read_register(bit [7:0] address);
    send_timed(read_reg_word(address));
  endtask

  // KERNELS
  localparam int KERNEL_RANDOM   = 0;
  localparam int KERNEL_MODERATE = 1;
  localparam int KERNEL_ROUNDING = 2;
  localparam int KERNEL_EXTREME  = 3;
  localparam int KERNEL_ZERO     = 4;

  int kernel_limit = 12000;
  int shift_low    = 8;       // ranges for settings changed on every pass
  int shift_high   = 14;
  int step_low     = 12;
  int step_high    = 15;

  // Taps 0 to 31 meet one charge at a time in the rounding test: full
  // scale, ties that go down and up, and values just off a tie.
  function automatic bit [15:0] rounding_tap(int shift, int tap);
    int half;
    int top;
    int j;
    if (tap >= 32)
      return 0;
    case (tap % 8)
      0: return 16'sd32767;
      1: return -16'sd32768;
      6: return random_signed(32767);
      default: ;
    endcase
    if (shift == 0)
      return random_signed(32767);
    half = 1 << (shift - 1);
    top  = (32767 / half - 1) / 2;
    j    = random_range(0, top);
    if (j % 2 != tap % 2)
      j = j > 0 ? j - 1 : j;
    case (tap % 8)
      2, 3:    return 16'((2 * j + 1) * half);
      4, 5:    return 16'(-(2 * j + 1) * half);
      default: return 16'((2 * j + 1) * half + (chance(50) ? 1 : -1));
    endcase
  endfunction

  function automatic bit [15:0] kernel_value(int style, int cavity, int half, int tap, int shift);
    case (style)
      KERNEL_RANDOM:   return 16'($urandom);
      KERNEL_MODERATE: return random_signed(kernel_limit);
      KERNEL_ROUNDING: return rounding_tap(shift, tap);
      KERNEL_EXTREME:  return half == 0 ? 16'sd32767 : -16'sd32768;
      default:         return 0;
    endcase
  endfunction

  task automatic load_kernel(int cavity, int style, int shift = 0);
    for (int k = 0; k < 256; k++)
      for (int h = 0; h < 2; h++)
        send(preload_word(cavity, h, k, kernel_value(style, cavity, h, k, shift)));
  endtask

  task automatic read_back(int cavity, int count = 256);
    for (int k = 0; k < count; k++)
      for (int h = 0; h < 2; h++)
        send(read_tap_word(cavity, h, 255 - k));
    sync_link();
  endtask

  // Stop refits of a cavity so that untimed reads of it see a still kernel.
  task automatic stop_fit(int cavity);
    fit_enables[cavity] = 0;
    set_enables(fit_enables, cor_enables);
    run_passes(2);
  endtask

  task automatic check_open_taps(int cavity);
    if (model.open_taps(cavity) != 0)
      fail($sformatf("%0d taps of cavity %0d still unknown after read-back", model.open_taps(cavity), cavity));
  endtask

  // BRING-UP
  task automatic bring_up(bit [5:0] cavities, int style);
    realtime hold_link;
    realtime hold_core;
    out_ready_percent = random_range(60, 100);
    gap_percent       = random_range(0, 20);
    hold_link = 130.0 + real'(random_range(0, 80));
    hold_core = 130.0 + real'(random_range(0, 80));
    fork
      begin
        #(hold_link);
        release_resets(0, 1);
      end
      begin
        #(hold_core);
        release_resets(1, 0);
      end
    join
    wait_epoch();
    for (int c = 0; c < 6; c++)
      if (cavities[c])
        load_kernel(c, style);
    sync_link();
  endtask

  task automatic configure_random(int shift_low, int shift_high, int cal_low, int cal_high);
    for (int e = 0; e < 16; e++)
      set_cal(e, random_range(cal_low, cal_high));
    for (int c = 0; c < 6; c++)
      set_shift(c, random_range(shift_low, shift_high));
  endtask

  // CHECKS AT THE END
  task automatic finish_test();
    sync_link();
    run_passes(2);
    if (model.errors != 0)
      fail($sformatf("model: %s", model.last_error));
    $display("blff_tb: %0d corrections checked, %0d with open taps, %0d responses, %0d lost, %0d words, %0d refits, %0d pass-through cycles, %0d cycles of tl_in_ready low",
             corrections_checked, corrections_open, responses_checked, responses_lost, words_accepted,
             refits_seen, pt_checked, ready_low_cycles);
    $display("blff_tb: rounding ties %0d up and %0d down, %0d saturated high and %0d low, %0d full-scale products, %0d refits",
             model.ties_up, model.ties_down, model.saturated_high, model.saturated_low, model.full_scale_products, model.refits);
    $display("blff_tb: %0d saturation flags raised, %0d status reads", model.saturation_flags, status_seen.size());
    foreach (model.groups[i])
      if (model.groups[i].members > 0)
        $display("blff_tb: %s: %0d taps open, %0d took the new value, %0d kept the old one, %0d settled on one value",
                 model.groups[i].name, model.groups[i].members, model.groups[i].took_first, model.groups[i].kept_second,
                 model.groups[i].settled);
    if (corrections_checked == 0 && test_name != "reset_sweep")
      fail("no correction was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // TESTS
  // A second test may follow the first in the same run (+then=NAME), since
  // the sign-off bench list holds at most twelve runs. The first must leave
  // no traffic behind, and the second must not rely on the reset state.
  task automatic run_test();
    string next_test;
    run_one(test_name);
    if ($value$plusargs("then=%s", next_test)) begin
      test_name = next_test;
      $display("blff_tb: then test %s", test_name);
      run_one(test_name);
    end
    finish_test();
  endtask

  task automatic run_one(string name);
    case (name)
      "arith":       test_arith();
      "fitter":      test_fitter();
      "lead":        test_lead();
      "link":        test_link();
      "reset_core":  test_reset_core();
      "reset_link":  test_reset_link();
      "reset_sweep": test_reset_sweep();
      "workload":    test_workload();
      "saturation":  test_saturation();
      default: begin
        fail($sformatf("unknown test %s", name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // SEQUENCES SHARED BY THE TESTS
  bit burst_busy = 1'b0;

  // Distinct taps in order, so that each word of a burst that a reset may
  // have lost has a single old value.
  task automatic burst_preload(int cavity, int first, int count);
    burst_busy = 1;
    for (int i = first; i < first + count; i++)
      send(preload_word(cavity, i % 2, (i / 2) % 256, 16'($urandom)));
    burst_busy = 0;
  endtask

  task automatic burst_patterns(int count);
    burst_busy = 1;
    for (int i = 0; i < count; i++)
      send(pattern_word(model.interval + 8'(random_range(10, 200)), 4'($urandom)));
    burst_busy = 0;
  endtask

  task automatic wait_burst();
    while (burst_busy)
      @(negedge clk_tl);
  endtask

  task automatic read_open(int cavity);
    for (int k = 255; k >= 0; k--)
      for (int h = 0; h < 2; h++)
        if (model.tap_state[cavity][h][k] != TAP_KNOWN)
          send(read_tap_word(cavity, h, k));
    sync_link();
  endtask

  task automatic read_sample(int cavity, int count);
    for (int i = 0; i < count; i++)
      send(read_tap_word(cavity, random_range(0, 1), random_range(0, 255)));
  endtask

  // Reads back every tap that a reset or a cut refit left open, and a
  // sample of the rest, while no refit runs.
  task automatic check_kernels(int sample);
    for (int c = 0; c < 6; c++) begin
      read_open(c);
      read_sample(c, sample);
    end
    sync_link();
    for (int c = 0; c < 6; c++)
      check_open_taps(c);
  endtask

  task automatic reconfigure(bit [5:0] fit, bit [5:0] correction);
    configure_random(9, 13, 100, 1023);
    set_step(random_range(9, 13));
    set_enables(fit, correction);
  endtask

  // A PRELOAD word for the cavity that the pass refits, within the given
  // offsets; a second one follows where the pass has room. Refits of the
  // cavity then stop until every tap is read back.
  task automatic preload_into_refit(int first_offset, int last_offset);
    int cavity;
    int p;
    do
      wait_offset(4);
    while (!model.refit || model.open_taps(model.refit_cavity) != 0);
    cavity     = model.refit_cavity;
    p          = pass_now;
    cut_cavity = cavity;
    timed_pass = p;
    send_timed(preload_word(cavity, random_range(0, 1), random_range(0, 255), random_signed(32767)),
               first_offset, last_offset);
    if (last_offset < 200)
      send_timed(preload_word(cavity, random_range(0, 1), random_range(0, 255), random_signed(32767)),
                 last_offset + 20, 243);
    cut_cavity = -1;
    timed_pass = -1;
    fit_enables[cavity] = 0;
    set_enables(fit_enables, cor_enables);
    run_passes(2);
    read_back(cavity);
    check_open_taps(cavity);
    fit_enables[cavity] = 1;
    set_enables(fit_enables, cor_enables);
    run_passes(2);
  endtask

  // Shift, step, enables, calibration and maybe the lead, all in one pass.
  task automatic settings_pass(bit with_lead);
    int p;
    bit [5:0] fit;
    bit [5:0] correction;
    wait_offset(1);
    p          = pass_now;
    timed_pass = p;
    set_shift(random_range(0, 5), random_range(shift_low, shift_high));
    set_step(random_range(step_low, step_high));
    fit        = 6'h3F & ~(6'h01 << random_range(0, 7));
    correction = 6'h3F & ~(6'h01 << random_range(0, 7));
    set_enables(fit, correction);
    set_cal(random_range(0, 15), random_range(0, 1023));
    if (with_lead)
      set_lead(random_range(1, 31));
    set_shift(random_range(0, 5), random_range(shift_low, shift_high));
    timed_pass = -1;
    wait_pass(p + 1);
  endtask

  // ARITHMETIC
  // One charge of 1 and one of 1023, 32 intervals apart, sweep taps 0 to 31
  // of every kernel one pass at a time, each cavity with its own shift.
  task automatic test_arith();
    int       shifts[6];
    bit [7:0] first;
    if (seed % 2 == 1)
      shifts = '{0, 1, 2, 5, 10, 15};
    else
      shifts = '{3, 4, 6, 9, 13, 1};
    bring_up(6'h00, KERNEL_ZERO);
    for (int c = 0; c < 6; c++)
      load_kernel(c, KERNEL_ROUNDING, shifts[c]);
    sync_link();
    for (int c = 0; c < 6; c++)
      set_shift(c, shifts[c]);
    set_cal(1, 1);
    set_cal(2, 1023);
    set_enables(6'h00, 6'h3F);
    wait_pass(1);
    first = model.interval + 8'd6;
    send(pattern_word(first, 1));
    send(pattern_word(first + 8'd32, 2));
    sync_link();
    while (model.interval != first + 8'd66)
      @(negedge clk_core);

    // random kernels, calibration, shifts and patterns
    set_enables(6'h00, 6'h00);
    run_passes(1);
    for (int c = 0; c < 6; c++)
      load_kernel(c, KERNEL_RANDOM);
    sync_link();
    configure_random(10, 22, 0, 1023);
    set_enables(6'h00, 6'h3F);
    feeder_on    = 1;
    feeder_hole  = 10;
    feeder_extra = 20;
    for (int i = 0; i < 6; i++) begin
      run_passes(5);
      set_shift(random_range(0, 5), random_range(0, 31));
      set_cal(random_range(0, 15), random_range(0, 1023));
    end
  endtask

  // FITTER
  task automatic test_fitter();
    kernel_limit   = 8000;
    residual_limit = 12000;
    bring_up(6'h3F, KERNEL_MODERATE);
    configure_random(11, 14, 100, 1023);
    set_step(12);
    set_enables(6'h3F, 6'h3F);
    residual_mode = 1;
    feeder_on     = 1;
    feeder_hole   = 10;
    feeder_extra  = 10;
    run_passes(24);

    // large steps saturate the taps of cavities 0 and 1, which are then
    // loaded again
    residual_zero  = 6'h3C;
    residual_limit = 32767;
    set_step(0);
    run_passes(7);
    set_step(3);
    run_passes(7);
    residual_zero  = 6'h00;
    residual_limit = 12000;
    set_step(12);
    run_passes(1);
    set_enables(6'h3C, 6'h3C);
    run_passes(2);
    load_kernel(0, KERNEL_MODERATE);
    load_kernel(1, KERNEL_MODERATE);
    sync_link();
    set_enables(6'h3F, 6'h3F);
    run_passes(6);

    // no new residual: refits are skipped and the kernels stay
    residual_mode = 0;
    run_passes(10);
    for (int c = 0; c < 6; c++)
      for (int i = 0; i < 8; i++)
        send(read_tap_word(c, random_range(0, 1), random_range(0, 63)));
    sync_link();
    residual_mode = 1;
    run_passes(4);

    // a cavity refitted while its correction is disabled
    cor_enables[2] = 0;
    set_enables(fit_enables, cor_enables);
    run_passes(14);
    stop_fit(2);
    read_back(2);
    cor_enables[2] = 1;
    fit_enables[2] = 1;
    set_enables(fit_enables, cor_enables);
    run_passes(8);

    // PRELOAD into the cavity being refitted
    preload_into_refit(12, 40);
    preload_into_refit(110, 150);
    preload_into_refit(200, 243);
    run_passes(6);
  endtask

  // LEAD AND SETTINGS ON EVERY PASS
  task automatic test_lead();
    longint refits_before;
    kernel_limit   = 6000;
    residual_limit = 4000;
    shift_low      = 13;
    shift_high     = 16;
    bring_up(6'h3F, KERNEL_MODERATE);
    configure_random(13, 16, 100, 1023);
    set_step(13);
    set_enables(6'h3F, 6'h3F);
    residual_mode = 1;
    feeder_on     = 1;
    feeder_hole   = 5;
    run_passes(6);

    for (int i = 0; i < 16; i++)
      settings_pass(i >= 12);
    set_enables(6'h3F, 6'h3F);

    // no refit for 256 passes after the last LEAD word, then refits again
    refits_before = refits_seen;
    while (pass_now < model.lead_pass + 250) begin
      run_passes(20);
      settings_pass(0);
      set_enables(6'h3F, 6'h3F);
    end
    if (refits_seen != refits_before)
      fail("bench: the model refitted during the lead hold");
    wait_pass(model.lead_pass + 262);
    if (refits_seen == refits_before)
      fail("bench: no refit after the lead hold");

    preload_into_refit(12, 40);
    preload_into_refit(110, 150);
    preload_into_refit(200, 243);

    // a second lead, with the step changing as the hold ends
    set_lead(model.lead == 31 ? 17 : 31);
    run_passes(1);
    refits_before = refits_seen;
    wait_pass(model.lead_pass + 250);
    if (refits_seen != refits_before)
      fail("bench: the model refitted during the second lead hold");
    for (int i = 0; i < 12; i++) begin
      wait_offset(1);
      timed_pass = pass_now;
      set_step(random_range(step_low, step_high));
      timed_pass = -1;
    end
    if (refits_seen == refits_before)
      fail("bench: no refit after the second lead hold");
  endtask

  // LINK
  task automatic test_link();
    bit [7:0] next;
    kernel_limit = 10000;
    bring_up(6'h07, KERNEL_MODERATE);
    configure_random(9, 13, 50, 1023);
    set_step(12);
    set_enables(6'h07, 6'h07);
    residual_mode = 2;
    feeder_on     = 1;
    feeder_hole   = 15;
    feeder_extra  = 25;
    run_passes(4);

    // every register address
    for (int a = 0; a < 256; a++)
      if (a == 8'h1B || a == 8'h1C)
        read_register(8'(a));
      else
        send(read_reg_word(8'(a)));
    sync_link();

    // words that are not executed
    send({4'h0, 28'($urandom)});
    for (int t = 11; t <= 15; t++)
      send({4'(t), 28'($urandom)});
    send(preload_word(6, 0, random_range(0, 255), 16'($urandom)));
    send(preload_word(7, 1, random_range(0, 255), 16'($urandom)));
    send(shift_word(6, 5'($urandom)));
    send(shift_word(7, 5'($urandom)));
    send(read_tap_word(6, 0, random_range(0, 255)));
    send(read_tap_word(7, 1, random_range(0, 255)));
    sync_link();
    read_register(8'h1C);
    read_register(8'h1C);

    // late PATTERN words: their intervals get no charge
    for (int i = 0; i < 4; i++) begin
      wait_offset(2);
      timed_pass = pass_now;
      send_timed(pattern_word(model.interval + 8'd1, 4'($urandom)), 60, 230);
      timed_pass = -1;
    end
    read_register(8'h1C);
    read_register(8'h1C);

    // a register reads as written before the setting takes effect
    for (int c = 0; c < 6; c++) begin
      wait_offset(2);
      timed_pass = pass_now;
      set_shift(c, random_range(9, 13));
      read_register(8'h10 + 8'(c));
      timed_pass = -1;
    end

    // INTERVAL words, forward and back; the interval register changes at
    // the next pass start
    for (int i = 0; i < 3; i++) begin
      wait_offset(2);
      do
        next = 8'($urandom);
      while (8'(next - model.interval) <= 8'd6);
      timed_pass = pass_now;
      send_timed(interval_word(next));
      read_register(8'h1B);
      timed_pass = -1;
      run_passes(2);
      read_register(8'h1B);
      run_passes(3);
    end

    // the decoder waits for a READ_TAP of the kernel being refitted, and
    // PATTERN words behind it fill the input FIFO
    do
      wait_offset(4);
    while (!model.refit);
    timed_pass = pass_now;
    send_timed(read_tap_word(model.refit_cavity, random_range(0, 1), random_range(0, 255)), 12, 40);
    timed_pass = -1;
    for (int i = 0; i < 16; i++)
      send(pattern_word(model.interval + 8'(random_range(10, 200)), 4'($urandom)));
    sync_link();
    read_register(8'h1C);

    // the lead register
    set_lead(random_range(1, 31));
    read_register(8'h19);
    read_register(8'h1A);

    // a long PRELOAD burst while the host takes no response: eight
    // responses fill the FIFO, the rest are dropped, patterns go on
    sync_link();
    out_ready_percent = 0;
    response_cap      = 1 << 30;
    droppable_mode    = 1;
    keep_count        = 8;
    wait_core(40);
    burst_preload(5, 0, 640);
    while (send_queue.size() != 0 || presenting || accepted.size() != 0)
      @(negedge clk_tl);
    wait_core(40);
    droppable_mode = 0;
    model.response_dropped();
    out_ready_percent = 100;
    response_cap      = 6;
    sync_link();
    read_register(8'h1C);
    read_back(5);
    check_open_taps(5);
  endtask

  // CORE RESET
  task automatic core_reset_then_check(bit in_pass_zero);
    realtime length;
    length = chance(50) ? 128.0 : 128.0 + real'(random_range(0, 60));
    reset_pulse(1, 0, length);
    wait_epoch();
    wait_burst();
    sync_link();
    check_kernels(12);
  endtask

  task automatic test_reset_core();
    longint ready_low_before;
    longint fall_edge;
    longint cut_before;
    kernel_limit = 10000;
    bring_up(6'h3F, KERNEL_MODERATE);
    reconfigure(6'h1F, 6'h1F);
    residual_mode = 1;
    feeder_on     = 1;
    feeder_extra  = 20;
    run_passes(8);

    // in mid-traffic, with a refit running and a PRELOAD burst to cavity 5
    for (int i = 0; i < 2; i++) begin
      fork
        burst_preload(5, 200 * i, 160);
      join_none
      wait_core(random_range(60, 400));
      core_reset_then_check(0);
      reconfigure(6'h1F, 6'h1F);
      run_passes(6);
    end

    // again in pass 0 of the last reset
    reset_pulse(1, 0, 128.0);
    wait_epoch();
    wait_core(random_range(20, 200));
    reset_pulse(1, 0, 128.0);
    wait_epoch();
    sync_link();
    check_kernels(8);

    // a residual at edge R + 3 is captured: every cavity refits from it in
    // passes 1 to 6, visibly from pass 3 on
    residual_mode = 0;
    feeder_on     = 0;
    reset_pulse(1, 0, 128.0);
    while (edge_r < edge_f)
      @(negedge clk_core);
    residual_edge = edge_r + 3;
    wait_epoch();
    set_enables(6'h3F, 6'h3F);
    set_step(4);
    for (int e = 1; e <= 3; e++)
      set_cal(e, random_range(300, 1023));
    wait_pass(1);
    timed_pass = 1;
    send_timed(pattern_word(8'd3, 4'd1), 12, 200);
    timed_pass = -1;
    for (int m = 4; m <= 8; m++)
      send(pattern_word(8'(m), 4'(random_range(1, 3))));
    for (int c = 0; c < 6; c++)
      set_shift(c, 9);
    feeder_on = 1;
    run_passes(8);
    residual_mode = 1;
    run_passes(4);

    // PATTERN words in pass 0 stall the input until pass 1
    reset_pulse(1, 0, 128.0);
    wait_epoch();
    ready_low_before = ready_low_cycles;
    send(read_reg_word(8'h1A));
    for (int i = 0; i < 4; i++)
      send(pattern_word(8'(random_range(5, 200)), 4'($urandom)));
    send(read_reg_word(8'h1B));
    for (int i = 0; i < 10; i++)
      send(pattern_word(8'(random_range(5, 200)), 4'($urandom)));
    while (pass_now < 1)
      @(negedge clk_core);
    if (ready_low_cycles == ready_low_before)
      fail("tl_in_ready never went low behind PATTERN words in pass 0");
    sync_link();
    reconfigure(6'h3F, 6'h3F);
    run_passes(4);

    // a residual at edge R + 2 is not captured
    residual_mode = 0;
    reset_pulse(1, 0, 128.0);
    while (edge_r < edge_f)
      @(negedge clk_core);
    residual_edge = edge_r + 2;
    wait_epoch();
    check_kernels(4);
    reconfigure(6'h3F, 6'h3F);
    run_passes(8);
    residual_mode = 1;
    run_passes(4);

    // the core enters reset (edge F + 2) at each edge from S(p) + 255 to
    // S(p) + 265, around the last kernel read and the cor_out_valid of pass p
    residual_mode = 0;
    for (int j = 0; j < 11; j++) begin
      reconfigure(6'h00, 6'h3F);
      run_passes(1);
      fall_edge = pass_start_edge(pass_now + 1) + 1 + 253 + j;
      while (cycle < fall_edge - 1)
        @(negedge clk_core);
      cut_before = corrections_cut;
      reset_pulse(1, j % 3 == 2, 128.0);
      if (edge_f != fall_edge)
        fail($sformatf("bench: rst_core_n sampled low at edge %0d, meant for %0d", edge_f, fall_edge));
      if ((corrections_cut == cut_before + 6) != (j >= 1 && j <= 7))
        fail($sformatf("bench: the reset at edge %0d cut %0d corrections", fall_edge, corrections_cut - cut_before));
      wait_epoch();
      sync_link();
    end

    saturated_candidates();
  endtask

  // SATURATED CANDIDATES
  // Only pass 3 has a charge (1023), so the refit of cavity 3 in pass 3
  // moves tap 0 alone. The first refit takes both halves from 476 and -29744
  // to -32768. The core enters reset at S(3) + 257, before the fitter writes
  // tap 0 at S(3) + 262, so each half keeps its old value and the model holds
  // both two-way. The refit after the reset adds -24 * 1023 to every
  // candidate, which brings Q to -32768 on both sides and leaves I apart.

  // From a core reset that has just been released, a refit of cavity 3 in
  // pass 3 with the residual in fixed_residual.
  task automatic refit_tap_zero(bit preload);
    while (edge_r < edge_f)
      @(negedge clk_core);
    residual_edge = edge_r + 3;
    wait_epoch();
    if (preload) begin
      send(preload_word(3, 0, 0, 16'sd476));
      send(preload_word(3, 1, 0, -16'sd29744));
    end
    set_cal(1, 1023);
    set_enables(6'h08, 6'h00);
    send(pattern_word(8'd3, 4'd1));
    sync_link();
    wait_pass(3);
    if (pass_now != 3 || !model.refit || model.refit_cavity != 3 || model.charge(3) != 1023)
      fail("bench: no refit of cavity 3 with charge 1023 in pass 3");
  endtask

  task automatic saturated_candidates();
    longint fall_edge;
    int     first_group;
    int     group;

    residual_mode  = 0;
    feeder_on      = 0;
    residual_fixed = 1;
    fixed_residual = '0;
    fixed_residual[32 * 3 +: 32] = {-16'sd32768, -16'sd32768};
    reset_pulse(1, 0, 128.0);
    refit_tap_zero(1);

    // rst_core_n sampled low at the edge that reads tap 0
    fall_edge = pass_start_edge(4);
    while (cycle < fall_edge - 1)
      @(negedge clk_core);
    fixed_residual[32 * 3 +: 32] = {-16'sd24, -16'sd24};
    first_group = model.groups.size();
    reset_pulse(1, 0, 128.0);
    if (edge_f != fall_edge)
      fail($sformatf("bench: rst_core_n sampled low at edge %0d, meant for %0d", edge_f, fall_edge));
    refit_tap_zero(0);
    residual_fixed = 0;

    // read back once the last writes of that refit have landed
    wait_pass(5);
    send(read_tap_word(3, 0, 0));
    send(read_tap_word(3, 1, 0));
    sync_link();
    read_open(3);
    check_open_taps(3);
    group = -1;
    for (int i = first_group; i < model.groups.size(); i++)
      if (model.groups[i].name == "last writes of cavity 3 cut by core reset")
        group = i;
    if (group < 0) begin
      fail("bench: the reset cut no last writes of cavity 3");
      return;
    end
    $display("blff_tb: saturated candidates, %s: %0d taps open, %0d took the new value, %0d kept the old one, %0d settled on one value",
             model.groups[group].name, model.groups[group].members, model.groups[group].took_first,
             model.groups[group].kept_second, model.groups[group].settled);
    if (model.errors == 0 && model.groups[group].settled == 0)
      fail("bench: no two-way tap of cavity 3 settled on one value after the cut");
  endtask

  // LINK RESET
  task automatic test_reset_link();
    kernel_limit = 10000;
    bring_up(6'h3F, KERNEL_MODERATE);
    reconfigure(6'h1F, 6'h1F);
    residual_mode = 1;
    feeder_on     = 1;
    feeder_extra  = 40;
    run_passes(6);
    for (int i = 0; i < 3; i++) begin
      // in a PRELOAD burst
      fork
        burst_preload(5, 160 * i, 160);
      join_none
      wait_core(random_range(30, 300));
      reset_pulse(0, 1, i == 0 ? 128.0 : 128.0 + real'(random_range(0, 50)));
      wait_burst();
      sync_link();
      read_open(5);
      check_open_taps(5);
      for (int a = 0; a < 8'h1B; a++)
        send(read_reg_word(8'(a)));
      sync_link();

      // in pattern traffic
      fork
        burst_patterns(40);
      join_none
      wait_core(random_range(5, 80));
      reset_pulse(0, 1, 128.0);
      wait_burst();
      sync_link();
      run_passes(4);
    end

    // both resets together
    fork
      burst_preload(5, 100, 100);
    join_none
    wait_core(random_range(30, 200));
    reset_pulse(1, 1, 128.0);
    wait_epoch();
    wait_burst();
    sync_link();
    check_kernels(8);
    reconfigure(6'h1F, 6'h1F);
    run_passes(6);
  endtask

  // RESETS ACROSS A CROSSING
  // A PRELOAD word and a READ_TAP behind it, then a reset asserted in each
  // core cycle after the PRELOAD word was accepted, alone or together.
  task automatic test_reset_sweep();
    int      tap;
    int      half;
    int      index;
    realtime accepted_at;
    bring_up(6'h3F, KERNEL_MODERATE);
    gap_percent       = 0;
    out_ready_percent = 100;
    index = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int j = 0; j < 14; j++) begin
        half = index % 2;
        tap  = (index / 2) % 256;
        index++;
        note($sformatf("sweep %0d cycle %0d", kind, j));
        wait_epoch();
        sync_link();
        send_timed(preload_word(5, half, tap, 16'($urandom)), 12, 200);
        accepted_at = last_accept_time;
        send(read_tap_word(5, half, tap));
        wait_until(accepted_at + real'(j) * core_period_seen + real'($urandom % 1000) / 1000.0 * core_period_seen);
        reset_pulse(kind != 0, kind != 1, chance(70) ? 128.0 : 128.0 + real'(random_range(1, 40)));
        note("reset done");
        wait_epoch();
        send(read_reg_word(8'h1D));
        sync_link();
        send(read_tap_word(5, half, tap));
        sync_link();
      end

    // no garbled word wrote a kernel
    for (int c = 0; c < 6; c++)
      read_back(c);
    for (int c = 0; c < 6; c++)
      check_open_taps(c);
  endtask

  // SUSTAINED WORKLOAD
  // Every cavity corrects and refits, every interval has a pattern, a
  // residual arrives every pass and the probe bus toggles. Cavity 5 runs
  // full-scale taps against high charges, so its sums reach 33 bits.
  task automatic test_workload();
    realtime start_time;
    realtime end_time;
    real     rate;
    real     lowest;
    int      last_pass;
    kernel_limit = 9000;
    bring_up(6'h1F, KERNEL_MODERATE);
    load_kernel(5, KERNEL_EXTREME);
    sync_link();
    for (int e = 0; e < 16; e++)
      set_cal(e, random_range(700, 1023));
    for (int c = 0; c < 5; c++)
      set_shift(c, 14);
    set_shift(5, 18);
    set_step(15);
    set_enables(6'h3F, 6'h3F);
    residual_mode     = 1;
    residual_limit    = 8000;
    residual_zero     = 6'h20;
    feeder_on         = 1;
    gap_percent       = 0;
    out_ready_percent = 100;
    run_passes(4);

    wait_offset(1);
    start_time = $realtime;
    window_on  = 1;
    last_pass  = pass_now + 200;
    while (pass_now < last_pass) begin
      wait_pass(pass_now + 20 < last_pass ? pass_now + 20 : last_pass);
      if (pass_now + 2 < last_pass)
        read_register(8'h1C);
    end
    wait_offset(1);
    window_on = 0;
    end_time  = $realtime;
    lowest    = 1.0e9;
    for (int c = 0; c < 6; c++) begin
      rate = real'(window_count[c]) / ((end_time - start_time) * 1.0e-6);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE cavity_ksps %0.1f", lowest);

    // cavity 5 out of range in every pass
    set_shift(5, 17);
    run_passes(3);
    read_register(8'h1C);
  endtask

  // SATURATION FLAG
  // Directed sums set status bit 3 in every cavity, half and sign, at the
  // range boundaries and in a disabled cavity. Reads then clear it at and
  // around the edge that raises it, and each reset is applied alone.

  // Reads the status register within the pass in progress and checks bit 3.
  // The read is dropped if it finds no slot before that pass ends, so a
  // caller that may be late in a pass waits for an early offset first.
  task automatic expect_saturation(bit want, string what);
    int        count;
    bit [15:0] value;
    count      = status_seen.size();
    timed_pass = pass_now;
    read_register(8'h1C);
    timed_pass = -1;
    if (!timed_sent) begin
      fail($sformatf("bench: status read for %s missed its pass", what));
      return;
    end
    sync_link();
    if (status_seen.size() != count + 1) begin
      fail($sformatf("bench: no status response for %s", what));
      return;
    end
    value = status_seen[count];
    if (value[STATUS_SATURATED] != want)
      fail($sformatf("%s: status %h, bit 3 expected %0d", what, value, want));
  endtask

  // Offers a word at the first clk_tl falling edge after time at, and
  // returns the first core edge after its acceptance. The caller keeps the
  // link idle, so the word executes within 8 cycles of that edge.
  task automatic send_aimed(bit [31:0] word, realtime at, output longint first_edge);
    aimed_word    = word;
    aimed_time    = at;
    aimed_pending = 1;
    while (aimed_pending || presenting)
      @(negedge clk_tl);
    first_edge = edge_after(last_accept_time);
  endtask

  task automatic clear_taps(int cavity, int count);
    for (int k = 0; k < count; k++)
      for (int h = 0; h < 2; h++)
        send(preload_word(cavity, h, k, 16'h0000));
  endtask

  // One correction of a single cavity from taps 0 and 1 of one half, with
  // charge entry code_first in interval m and code_second in m + 1. Every
  // other cavity is off, so the flag read after pass m + 2 is its own.
  task automatic boundary_case(int cavity, int half, bit [15:0] tap_0, bit [15:0] tap_1, int shift,
                               int code_first, int code_second, bit want, string what);
    bit [7:0] m;
    int       p;
    set_enables(6'h00, 6'h00);
    run_passes(1);
    clear_taps(cavity, 2);
    send(preload_word(cavity, half, 0, tap_0));
    send(preload_word(cavity, half, 1, tap_1));
    sync_link();
    set_shift(cavity, shift);
    set_enables(6'h00, 6'h01 << cavity);
    m = model.interval + 8'd3;
    p = pass_now + 3;
    if (code_first != 0)
      send(pattern_word(m, 4'(code_first)));
    send(pattern_word(m + 8'd1, 4'(code_second)));
    sync_link();
    wait_pass(p + 3);
    expect_saturation(want, what);
  endtask

  task automatic test_saturation();
    string    name[4];
    bit [7:0] m;
    int       p;
    int       shifts[6];
    longint   flag_edge;
    longint   first_edge;
    realtime  at;
    int       count;
    bit [15:0] first_status;
    bit [15:0] second_status;
    int       placed[3];

    bring_up(6'h00, KERNEL_ZERO);
    for (int c = 0; c < 6; c++)
      load_kernel(c, KERNEL_ZERO);
    sync_link();
    set_cal(1, 1);
    set_cal(2, 2);
    set_cal(3, 3);
    set_cal(4, 1023);
    wait_offset(1);
    expect_saturation(0, "after reset");

    // EVERY CAVITY, BOTH SIGNS, I AND Q
    // Tap c + 6j of cavity c is full scale in case j alone, so one charge of
    // 1023 puts exactly one out-of-range sum into each of 24 passes.
    // 1023 * 32767 / 2^9 = 65470 is still out of range at the largest shift.
    name   = '{"I high", "I low", "Q high", "Q low"};
    shifts = '{0, 3, 5, 7, 9, 1};
    for (int c = 0; c < 6; c++) begin
      send(preload_word(c, 0, c, 16'sd32767));
      send(preload_word(c, 0, c + 6, -16'sd32768));
      send(preload_word(c, 1, c + 12, 16'sd32767));
      send(preload_word(c, 1, c + 18, -16'sd32768));
    end
    sync_link();
    for (int c = 0; c < 6; c++)
      set_shift(c, shifts[c]);
    set_enables(6'h00, 6'h3F);
    m = model.interval + 8'd3;
    p = pass_now + 3;
    send(pattern_word(m, 4'd4));
    sync_link();
    wait_pass(p);
    expect_saturation(0, "charged pass, before its flag");
    for (int k = 0; k < 24; k++) begin
      wait_pass(p + k + 1);
      if (pass_now != p + k + 1)
        fail($sformatf("bench: pass %0d went by unread", p + k));
      expect_saturation(1, $sformatf("cavity %0d %s", k % 6, name[k / 6]));
      if (k == 0)
        expect_saturation(0, "second read in the same pass");
    end
    wait_pass(p + 25);
    expect_saturation(0, "pass after the last full-scale tap");

    // DISABLED CAVITY
    // Cavity 0 goes out of range and is then turned off, while its rounding
    // stage still holds those sums. Its taps 6, 12 and 18 would go out of
    // range again.
    set_enables(6'h00, 6'h00);
    run_passes(1);
    for (int c = 1; c < 6; c++)
      clear_taps(c, 24);
    sync_link();
    set_enables(6'h00, 6'h3F);
    m = model.interval + 8'd3;
    p = pass_now + 3;
    send(pattern_word(m, 4'd4));
    sync_link();
    wait_pass(p);
    timed_pass = p;
    set_enables(6'h00, 6'h3E);
    timed_pass = -1;
    if (!timed_sent)
      fail("bench: ENABLE word missed the pass of the full-scale sum");
    wait_pass(p + 1);
    expect_saturation(1, "cavity 0 before it was turned off");
    expect_saturation(0, "cavity 0 turned off, rounding stage full");
    wait_pass(p + 20);
    expect_saturation(0, "cavity 0 turned off, charge on its full-scale taps");

    // RANGE BOUNDARIES
    // Single products at shift 0: 1 * 32767, 1 * -32768, 2 * 16384 and
    // 3 * -10923 = -32769. At shift 1: 3 * 21845 = 65535 gives 32767.5, and
    // charges 2 then 1 on taps -1 and -32768 give -65537, that is -32768.5.
    set_enables(6'h00, 6'h00);
    run_passes(1);
    for (int c = 0; c < 6; c++)
      clear_taps(c, 24);
    sync_link();
    boundary_case(1, 0, 16'sd32767, 0, 0, 0, 1, 0, "32767 in I");
    boundary_case(2, 1, -16'sd32768, 0, 0, 0, 1, 0, "-32768 in Q");
    boundary_case(3, 0, 16'sd16384, 0, 0, 0, 2, 1, "32768 in I");
    boundary_case(4, 1, -16'sd10923, 0, 0, 0, 3, 1, "-32769 in Q");
    boundary_case(5, 0, 16'sd21845, 0, 1, 0, 3, 0, "32767.5 in I");
    boundary_case(0, 1, -16'sd1, -16'sd32768, 1, 2, 1, 1, "-32768.5 in Q");
    boundary_case(1, 1, 16'sd32767, 0, 1, 0, 2, 0, "32767 in Q at shift 1");
    boundary_case(2, 0, -16'sd32768, 0, 1, 0, 2, 0, "-32768 in I at shift 1");
    boundary_case(3, 1, -16'sd32768, -16'sd1, 1, 1, 2, 1, "-32768.5 in Q, cavity 3");
    boundary_case(0, 0, 16'sd16384, 0, 0, 0, 2, 1, "32768 in I, cavity 0");

    // READ AT THE EDGE OF THE FLAG
    // Cavity 0 goes out of range every second pass. A status read is aimed
    // at each edge around S(p) + 260, so it executes before, at or after the
    // flag. The flag must show in exactly one of that read and the next.
    set_enables(6'h00, 6'h00);
    run_passes(1);
    for (int c = 0; c < 6; c++)
      clear_taps(c, 2);
    send(preload_word(0, 0, 0, 16'sd32767));
    sync_link();
    set_shift(0, 0);
    set_enables(6'h00, 6'h01);
    m = model.interval + 8'd3;
    p = pass_now + 3;
    for (int j = 0; j < 20; j++)
      send(pattern_word(m + 8'(2 * j), 4'd4));
    sync_link();
    placed = '{0, 0, 0};
    for (int j = 0; j < 20; j++) begin
      wait_pass(p + 2 * j);
      expect_saturation(0, $sformatf("read before the edge sweep %0d", j));
      flag_edge = pass_start_edge(p + 2 * j) + 261;
      while (cycle < flag_edge - 30)
        @(negedge clk_core);
      at = cycle_time + real'(flag_edge - 14 + j - cycle) * core_period_seen
           + real'($urandom % 1000) / 1000.0 * core_period_seen;
      count = status_seen.size();
      loose_status_reads = 2;
      send_aimed(read_reg_word(8'h1C), at, first_edge);
      sync_link();
      wait_pass(p + 2 * j + 1);
      timed_pass = pass_now;
      read_register(8'h1C);
      timed_pass = -1;
      sync_link();
      if (!timed_sent || status_seen.size() != count + 2) begin
        fail($sformatf("bench: edge sweep %0d lost a status read", j));
        continue;
      end
      first_status  = status_seen[count];
      second_status = status_seen[count + 1];
      note($sformatf("edge sweep %0d: first edge %0d, flag at %0d, status %h then %h",
                     j, first_edge, flag_edge, first_status, second_status));
      if (first_status[STATUS_SATURATED] + second_status[STATUS_SATURATED] != 1)
        fail($sformatf("edge sweep %0d: status %h then %h, flag at edge %0d, read from edge %0d",
                       j, first_status, second_status, flag_edge, first_edge));
      else if (flag_edge < first_edge && !first_status[STATUS_SATURATED])
        fail($sformatf("edge sweep %0d: read from edge %0d missed the flag of edge %0d", j, first_edge, flag_edge));
      else if (flag_edge >= first_edge + 8 && first_status[STATUS_SATURATED])
        fail($sformatf("edge sweep %0d: read by edge %0d saw the flag of edge %0d", j, first_edge + 8, flag_edge));
      if (flag_edge < first_edge)
        placed[2]++;
      else if (flag_edge >= first_edge + 8)
        placed[0]++;
      else
        placed[1]++;
    end
    $display("blff_tb: edge sweep, %0d reads before the flag edge, %0d around it, %0d after it",
             placed[0], placed[1], placed[2]);
    if (placed[0] == 0 || placed[1] == 0 || placed[2] == 0)
      fail("bench: the edge sweep did not reach both sides of the flag edge");

    // LINK RESET ALONE
    m = model.interval + 8'd3;
    p = pass_now + 3;
    send(pattern_word(m, 4'd4));
    sync_link();
    wait_pass(p + 1);
    wait_core(20);
    if (!model.status[STATUS_SATURATED])
      fail("bench: no flag before the link reset");
    reset_pulse(0, 1, 128.0);
    sync_link();
    wait_offset(1);
    expect_saturation(1, "after a link reset");
    expect_saturation(0, "second read after a link reset");

    // CORE RESET ALONE
    m = model.interval + 8'd3;
    p = pass_now + 3;
    send(pattern_word(m, 4'd4));
    sync_link();
    wait_pass(p + 1);
    wait_core(20);
    if (!model.status[STATUS_SATURATED])
      fail("bench: no flag before the core reset");
    reset_pulse(1, 0, 128.0);
    wait_epoch();
    sync_link();
    wait_offset(1);
    expect_saturation(0, "after a core reset");
  endtask

endmodule
