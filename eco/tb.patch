--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=arith +seed=1",
-      "+test=arith +seed=2",
+      "+test=saturation +seed=9 +then=arith",
       "+test=fitter +seed=3",
       "+test=fitter +seed=13",
       "+test=lead +seed=4",
--- a/tb/blff_model.sv
+++ b/tb/blff_model.sv
@@ -24,6 +24,7 @@
   localparam int STATUS_DROPPED = 0;
   localparam int STATUS_LATE    = 1;
   localparam int STATUS_ERROR   = 2;
+  localparam int STATUS_SATURATED = 3;
 
   // ARITHMETIC
 
@@ -61,6 +62,13 @@
     return sat16(round_shift(sum, shift));
   endfunction
 
+  // The range test comes before rounding, on the floor of the shifted sum.
+  function automatic bit out_of_range(longint sum, int shift);
+    longint value;
+    value = floor_shift(sum, shift);
+    return value > 32767 || value < -32768;
+  endfunction
+
   function automatic longint fitted_tap(longint tap, longint residual, longint charge, int step);
     return sat16(tap + floor_shift(residual * charge, step));
   endfunction
@@ -70,6 +78,7 @@
   typedef struct {
     bit        has_response;
     bit [31:0] response;
+    bit [31:0] open_bits;     // response bits that may take either value
     bit        value_open;    // READ_TAP of a tap that has two candidates
     bit        value_any;     // READ_TAP of a tap never loaded
     int        cavity;
@@ -83,6 +92,7 @@
   typedef struct packed {
     bit        valid;
     bit        known;
+    bit        saturated;
     bit [15:0] i;
     bit [15:0] q;
   } correction_t;
@@ -111,7 +121,8 @@
     bit [4:0]  step;
     bit [4:0]  lead;
     bit [13:0] enables;
-    bit [2:0]  status;
+    bit [3:0]  status;
+    bit [3:0]  status_open;        // flags that may or may not have been raised
     bit        interval_set;
     bit [7:0]  interval_next;
 
@@ -175,6 +186,7 @@
     int        saturated_low;
     int        full_scale_products;
     int        refits;
+    int        saturation_flags;
 
     group_t    groups[$];
     int        errors;
@@ -188,6 +200,7 @@
       saturated_low       = 0;
       full_scale_products = 0;
       refits              = 0;
+      saturation_flags    = 0;
       for (int c = 0; c < 6; c++)
         for (int h = 0; h < 2; h++)
           for (int k = 0; k < 256; k++) begin
@@ -224,6 +237,7 @@
       lead          = 0;
       enables       = 0;
       status        = 0;
+      status_open   = 0;
       interval_set  = 0;
       interval_next = 0;
       pass          = -1;
@@ -348,6 +362,28 @@
       status[STATUS_DROPPED] = 1;
     endfunction
 
+    // SATURATION FLAG
+    // Raised at edge S(p) + 260 by the corrections of pass p. A correction
+    // with open taps may or may not have been out of range.
+    function void raise_saturation(correction_set_t set);
+      bit maybe;
+      maybe = 0;
+      for (int c = 0; c < 6; c++) begin
+        if (!set[c].valid)
+          continue;
+        if (set[c].known && set[c].saturated) begin
+          status[STATUS_SATURATED]      = 1;
+          status_open[STATUS_SATURATED] = 0;
+          saturation_flags++;
+          return;
+        end
+        if (!set[c].known)
+          maybe = 1;
+      end
+      if (maybe && !status[STATUS_SATURATED])
+        status_open[STATUS_SATURATED] = 1;
+    endfunction
+
     // All six residuals captured at an edge after the pass start handling.
     function void capture_residual(bit [191:0] data);
       for (int c = 0; c < 6; c++) begin
@@ -567,6 +603,7 @@
 
       result.has_response = 1;
       result.response     = word;
+      result.open_bits    = 0;
       result.value_open   = 0;
       result.value_any    = 0;
       result.cavity       = 0;
@@ -640,8 +677,11 @@
           interval_next = word[7:0];
         end
 
-        TYPE_READ_REG:
+        TYPE_READ_REG: begin
+          if (word[7:0] == 8'h1C)
+            result.open_bits = {28'd0, status_open};
           result.response = {4'h9, 4'h0, word[7:0], read_register(word[7:0])};
+        end
 
         TYPE_READ_TAP: begin
           stored(c, h, k, state, value, other, group);
@@ -698,8 +738,9 @@
       else if (address == 8'h1B)
         value = interval;
       else if (address == 8'h1C) begin
-        value  = status;
-        status = 0;
+        value       = status;
+        status      = 0;
+        status_open = 0;
       end
       return value;
     endfunction
@@ -734,6 +775,7 @@
       for (int c = 0; c < 6; c++) begin
         corrections[c].valid = p >= 1 && pass_enables[c];
         corrections[c].known = 0;
+        corrections[c].saturated = 0;
         corrections[c].i     = 0;
         corrections[c].q     = 0;
         if (!corrections[c].valid)
@@ -759,6 +801,7 @@
           count_cases(sum_q, pass_shift[c]);
         end
         corrections[c].known = known;
+        corrections[c].saturated = out_of_range(sum_i, pass_shift[c]) || out_of_range(sum_q, pass_shift[c]);
         corrections[c].i     = 16'(correction_value(sum_i, pass_shift[c]));
         corrections[c].q     = 16'(correction_value(sum_q, pass_shift[c]));
       end
--- a/tb/blff_model_check.sv
+++ b/tb/blff_model_check.sv
@@ -59,6 +59,17 @@
     expect_value("fit full scale", fitted_tap(0, -32768, 1023, 0), -32768);
     expect_value("fit floor", fitted_tap(100, -3, 3, 1), 95);
 
+    // RANGE BEFORE ROUNDING
+    expect_value("range 32767", out_of_range(32767, 0), 0);
+    expect_value("range -32768", out_of_range(-32768, 0), 0);
+    expect_value("range 32768", out_of_range(32768, 0), 1);
+    expect_value("range -32769", out_of_range(-32769, 0), 1);
+    expect_value("range 32767.5", out_of_range(65535, 1), 0);
+    expect_value("range -32768.5", out_of_range(-65537, 1), 1);
+    expect_value("range -32768 at shift 1", out_of_range(-65536, 1), 0);
+    expect_value("range 2^33-1 >> 17", out_of_range(64'sd8589934591, 17), 1);
+    expect_value("range 2^33-1 >> 18", out_of_range(64'sd8589934591, 18), 0);
+
     // PASSES
     model = new();
     model.core_reset();
@@ -217,6 +228,34 @@
     expect_value("second cut seen", model.errors, 1);
     expect_value("neither value", model.resolve(4, 0, 5, model.tap_group[4][0][5], 1064, 1000, 5), 0);
 
+    // SATURATION FLAG
+    model = new();
+    model.core_reset();
+    model.pass_start(0);
+    model.corrections = '0;
+    model.corrections[2].valid     = 1;
+    model.corrections[2].known     = 1;
+    model.corrections[2].saturated = 1;
+    model.raise_saturation(model.corrections);
+    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
+    expect_value("status after saturation", result.response, 32'h901C_0008);
+    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
+    expect_value("saturation cleared", result.response, 32'h901C_0000);
+    model.corrections[2].valid = 0;
+    model.raise_saturation(model.corrections);
+    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
+    expect_value("disabled cavity", result.response, 32'h901C_0000);
+    model.corrections[2].valid = 1;
+    model.corrections[2].known = 0;
+    model.raise_saturation(model.corrections);
+    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
+    expect_value("open correction", result.open_bits, 32'h0000_0008);
+    model.corrections[2].known = 1;
+    model.raise_saturation(model.corrections);
+    model.core_reset();
+    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
+    expect_value("saturation after core reset", result.response, 32'h901C_0000);
+
     if (failures == 0)
       $display("MODEL CHECK PASS");
     $finish;
--- a/tb/blff_tb.sv
+++ b/tb/blff_tb.sv
@@ -217,6 +217,17 @@
   correction_set_t due_set[$];
   bit [31:0]       last_correction[6];
 
+  // saturation flags due, and status words read back
+  longint          saturation_edge[$];
+  correction_set_t saturation_set[$];
+  bit [15:0]       status_seen[$];
+  int              loose_status_reads = 0;   // next status reads whose bit 3 the test judges itself
+
+  // a word offered at a chosen time
+  bit        aimed_pending = 1'b0;
+  bit [31:0] aimed_word    = 32'h0;
+  realtime   aimed_time    = 0.0;
+
   // pass-through inputs by edge
   bit [255:0] pt_seen_data[4];
   bit         pt_seen_valid[4];
@@ -385,6 +396,10 @@
       w.old_value = value;
     end
     result = model.execute(w.word, sweep_early, sweep_late);
+    if (w.word[31:28] == TYPE_READ_REG && w.word[7:0] == 8'h1C && loose_status_reads > 0) begin
+      result.open_bits[STATUS_SATURATED] = 1'b1;
+      loose_status_reads--;
+    end
     last_execute_edge = cycle;
     if (result.has_response) begin
       entry.seq         = w.seq;
@@ -432,7 +447,7 @@
   function automatic bit response_matches(expect_t entry, bit [31:0] word);
     if (entry.result.value_open || entry.result.value_any)
       return word[31:16] == entry.result.response[31:16];
-    return word == entry.result.response;
+    return (word & ~entry.result.open_bits) == (entry.result.response & ~entry.result.open_bits);
   endfunction
 
   function automatic void receive(bit [31:0] word);
@@ -459,12 +474,16 @@
         end
         else if (entry.result.value_any)
           model.learn(entry.result.cavity, entry.result.half, entry.result.tap, word[15:0]);
+        if (entry.result.response[31:16] == {TYPE_READ_REG, 4'h0, 8'h1C})
+          status_seen.push_back(word[15:0]);
         while (unconfirmed.size() > 0 && unconfirmed[0].seq <= entry.seq)
           void'(unconfirmed.pop_front());
         return;
       end
       if (!entry.droppable) begin
         fail($sformatf("response %h, expected %h", word, entry.result.response));
+        if (entry.result.response[31:16] == {TYPE_READ_REG, 4'h0, 8'h1C})
+          status_seen.push_back(word[15:0]);
         void'(expected.pop_front());
         return;
       end
@@ -496,6 +515,8 @@
     end
     for (int c = 0; c < 6; c++)
       last_correction[c] = 0;
+    saturation_edge.delete();
+    saturation_set.delete();
     epoch    = 0;
     pass_now = -1;
   endfunction
@@ -543,6 +564,8 @@
         model.finish_pass(p - 1);
         due_edge.push_back(pass_base + 263 + 256 * longint'(p - 1));
         due_set.push_back(model.corrections);
+        saturation_edge.push_back(pass_base + 261 + 256 * longint'(p - 1));
+        saturation_set.push_back(model.corrections);
       end
       model.pass_start(p);
       pass_now        = p;
@@ -563,6 +586,12 @@
         break;
       execute_word(accepted.pop_front());
     end
+
+    // saturation flag, after a status read at this edge
+    if (saturation_edge.size() > 0 && saturation_edge[0] == cycle) begin
+      model.raise_saturation(saturation_set.pop_front());
+      void'(saturation_edge.pop_front());
+    end
   end
 
   // CORE OUTPUT CHECKS AND INPUT DRIVE
@@ -729,7 +758,11 @@
       accepted_now = 0;
       tl_in_valid  = 1'b0;
       tl_in_data   = $urandom;
-      if (timed_pending && link_quiet() && tl_in_ready === 1'b1 && rst_tl_n && rst_core_n
+      if (aimed_pending && $realtime >= aimed_time && tl_in_ready === 1'b1 && rst_tl_n && rst_core_n) begin
+        present(aimed_word, 0, 0, 0);
+        aimed_pending = 0;
+      end
+      else if (timed_pending && link_quiet() && tl_in_ready === 1'b1 && rst_tl_n && rst_core_n
           && slot_ok(timed_word, $realtime + 8.0, first_edge, last_edge)) begin
         present(timed_word, 1, first_edge, last_edge);
         timed_pending = 0;
@@ -1057,6 +1090,7 @@
              refits_seen, pt_checked, ready_low_cycles);
     $display("blff_tb: rounding ties %0d up and %0d down, %0d saturated high and %0d low, %0d full-scale products, %0d refits",
              model.ties_up, model.ties_down, model.saturated_high, model.saturated_low, model.full_scale_products, model.refits);
+    $display("blff_tb: %0d saturation flags raised, %0d status reads", model.saturation_flags, status_seen.size());
     foreach (model.groups[i])
       if (model.groups[i].members > 0)
         $display("blff_tb: %s: %0d taps open, %0d took the new value, %0d kept the old one, %0d settled on one value",
@@ -1072,8 +1106,22 @@
   endtask
 
   // TESTS
+  // A second test may follow the first in the same run (+then=NAME), since
+  // the sign-off bench list holds at most twelve runs. The first must leave
+  // no traffic behind, and the second must not rely on the reset state.
   task automatic run_test();
-    case (test_name)
+    string next_test;
+    run_one(test_name);
+    if ($value$plusargs("then=%s", next_test)) begin
+      test_name = next_test;
+      $display("blff_tb: then test %s", test_name);
+      run_one(test_name);
+    end
+    finish_test();
+  endtask
+
+  task automatic run_one(string name);
+    case (name)
       "arith":       test_arith();
       "fitter":      test_fitter();
       "lead":        test_lead();
@@ -1082,13 +1130,13 @@
       "reset_link":  test_reset_link();
       "reset_sweep": test_reset_sweep();
       "workload":    test_workload();
+      "saturation":  test_saturation();
       default: begin
-        fail($sformatf("unknown test %s", test_name));
+        fail($sformatf("unknown test %s", name));
         $display("BENCH FAIL");
         $finish;
       end
     endcase
-    finish_test();
   endtask
 
   // SEQUENCES SHARED BY THE TESTS
@@ -1764,6 +1812,7 @@
     realtime end_time;
     real     rate;
     real     lowest;
+    int      last_pass;
     kernel_limit = 9000;
     bring_up(6'h1F, KERNEL_MODERATE);
     load_kernel(5, KERNEL_EXTREME);
@@ -1786,7 +1835,12 @@
     wait_offset(1);
     start_time = $realtime;
     window_on  = 1;
-    run_passes(200);
+    last_pass  = pass_now + 200;
+    while (pass_now < last_pass) begin
+      wait_pass(pass_now + 20 < last_pass ? pass_now + 20 : last_pass);
+      if (pass_now + 2 < last_pass)
+        read_register(8'h1C);
+    end
     wait_offset(1);
     window_on = 0;
     end_time  = $realtime;
@@ -1797,6 +1851,279 @@
         lowest = rate;
     end
     $display("FIGURE cavity_ksps %0.1f", lowest);
+
+    // cavity 5 out of range in every pass
+    set_shift(5, 17);
+    run_passes(3);
+    read_register(8'h1C);
+  endtask
+
+  // SATURATION FLAG
+  // Directed sums set status bit 3 in every cavity, half and sign, at the
+  // range boundaries and in a disabled cavity. Reads then clear it at and
+  // around the edge that raises it, and each reset is applied alone.
+
+  // Reads the status register within the pass in progress and checks bit 3.
+  // The read is dropped if it finds no slot before that pass ends, so a
+  // caller that may be late in a pass waits for an early offset first.
+  task automatic expect_saturation(bit want, string what);
+    int        count;
+    bit [15:0] value;
+    count      = status_seen.size();
+    timed_pass = pass_now;
+    read_register(8'h1C);
+    timed_pass = -1;
+    if (!timed_sent) begin
+      fail($sformatf("bench: status read for %s missed its pass", what));
+      return;
+    end
+    sync_link();
+    if (status_seen.size() != count + 1) begin
+      fail($sformatf("bench: no status response for %s", what));
+      return;
+    end
+    value = status_seen[count];
+    if (value[STATUS_SATURATED] != want)
+      fail($sformatf("%s: status %h, bit 3 expected %0d", what, value, want));
+  endtask
+
+  // Offers a word at the first clk_tl falling edge after time at, and
+  // returns the first core edge after its acceptance. The caller keeps the
+  // link idle, so the word executes within 8 cycles of that edge.
+  task automatic send_aimed(bit [31:0] word, realtime at, output longint first_edge);
+    aimed_word    = word;
+    aimed_time    = at;
+    aimed_pending = 1;
+    while (aimed_pending || presenting)
+      @(negedge clk_tl);
+    first_edge = edge_after(last_accept_time);
+  endtask
+
+  task automatic clear_taps(int cavity, int count);
+    for (int k = 0; k < count; k++)
+      for (int h = 0; h < 2; h++)
+        send(preload_word(cavity, h, k, 16'h0000));
+  endtask
+
+  // One correction of a single cavity from taps 0 and 1 of one half, with
+  // charge entry code_first in interval m and code_second in m + 1. Every
+  // other cavity is off, so the flag read after pass m + 2 is its own.
+  task automatic boundary_case(int cavity, int half, bit [15:0] tap_0, bit [15:0] tap_1, int shift,
+                               int code_first, int code_second, bit want, string what);
+    bit [7:0] m;
+    int       p;
+    set_enables(6'h00, 6'h00);
+    run_passes(1);
+    clear_taps(cavity, 2);
+    send(preload_word(cavity, half, 0, tap_0));
+    send(preload_word(cavity, half, 1, tap_1));
+    sync_link();
+    set_shift(cavity, shift);
+    set_enables(6'h00, 6'h01 << cavity);
+    m = model.interval + 8'd3;
+    p = pass_now + 3;
+    if (code_first != 0)
+      send(pattern_word(m, 4'(code_first)));
+    send(pattern_word(m + 8'd1, 4'(code_second)));
+    sync_link();
+    wait_pass(p + 3);
+    expect_saturation(want, what);
+  endtask
+
+  task automatic test_saturation();
+    string    name[4];
+    bit [7:0] m;
+    int       p;
+    int       shifts[6];
+    longint   flag_edge;
+    longint   first_edge;
+    realtime  at;
+    int       count;
+    bit [15:0] first_status;
+    bit [15:0] second_status;
+    int       placed[3];
+
+    bring_up(6'h00, KERNEL_ZERO);
+    for (int c = 0; c < 6; c++)
+      load_kernel(c, KERNEL_ZERO);
+    sync_link();
+    set_cal(1, 1);
+    set_cal(2, 2);
+    set_cal(3, 3);
+    set_cal(4, 1023);
+    wait_offset(1);
+    expect_saturation(0, "after reset");
+
+    // EVERY CAVITY, BOTH SIGNS, I AND Q
+    // Tap c + 6j of cavity c is full scale in case j alone, so one charge of
+    // 1023 puts exactly one out-of-range sum into each of 24 passes.
+    // 1023 * 32767 / 2^9 = 65470 is still out of range at the largest shift.
+    name   = '{"I high", "I low", "Q high", "Q low"};
+    shifts = '{0, 3, 5, 7, 9, 1};
+    for (int c = 0; c < 6; c++) begin
+      send(preload_word(c, 0, c, 16'sd32767));
+      send(preload_word(c, 0, c + 6, -16'sd32768));
+      send(preload_word(c, 1, c + 12, 16'sd32767));
+      send(preload_word(c, 1, c + 18, -16'sd32768));
+    end
+    sync_link();
+    for (int c = 0; c < 6; c++)
+      set_shift(c, shifts[c]);
+    set_enables(6'h00, 6'h3F);
+    m = model.interval + 8'd3;
+    p = pass_now + 3;
+    send(pattern_word(m, 4'd4));
+    sync_link();
+    wait_pass(p);
+    expect_saturation(0, "charged pass, before its flag");
+    for (int k = 0; k < 24; k++) begin
+      wait_pass(p + k + 1);
+      if (pass_now != p + k + 1)
+        fail($sformatf("bench: pass %0d went by unread", p + k));
+      expect_saturation(1, $sformatf("cavity %0d %s", k % 6, name[k / 6]));
+      if (k == 0)
+        expect_saturation(0, "second read in the same pass");
+    end
+    wait_pass(p + 25);
+    expect_saturation(0, "pass after the last full-scale tap");
+
+    // DISABLED CAVITY
+    // Cavity 0 goes out of range and is then turned off, while its rounding
+    // stage still holds those sums. Its taps 6, 12 and 18 would go out of
+    // range again.
+    set_enables(6'h00, 6'h00);
+    run_passes(1);
+    for (int c = 1; c < 6; c++)
+      clear_taps(c, 24);
+    sync_link();
+    set_enables(6'h00, 6'h3F);
+    m = model.interval + 8'd3;
+    p = pass_now + 3;
+    send(pattern_word(m, 4'd4));
+    sync_link();
+    wait_pass(p);
+    timed_pass = p;
+    set_enables(6'h00, 6'h3E);
+    timed_pass = -1;
+    if (!timed_sent)
+      fail("bench: ENABLE word missed the pass of the full-scale sum");
+    wait_pass(p + 1);
+    expect_saturation(1, "cavity 0 before it was turned off");
+    expect_saturation(0, "cavity 0 turned off, rounding stage full");
+    wait_pass(p + 20);
+    expect_saturation(0, "cavity 0 turned off, charge on its full-scale taps");
+
+    // RANGE BOUNDARIES
+    // Single products at shift 0: 1 * 32767, 1 * -32768, 2 * 16384 and
+    // 3 * -10923 = -32769. At shift 1: 3 * 21845 = 65535 gives 32767.5, and
+    // charges 2 then 1 on taps -1 and -32768 give -65537, that is -32768.5.
+    set_enables(6'h00, 6'h00);
+    run_passes(1);
+    for (int c = 0; c < 6; c++)
+      clear_taps(c, 24);
+    sync_link();
+    boundary_case(1, 0, 16'sd32767, 0, 0, 0, 1, 0, "32767 in I");
+    boundary_case(2, 1, -16'sd32768, 0, 0, 0, 1, 0, "-32768 in Q");
+    boundary_case(3, 0, 16'sd16384, 0, 0, 0, 2, 1, "32768 in I");
+    boundary_case(4, 1, -16'sd10923, 0, 0, 0, 3, 1, "-32769 in Q");
+    boundary_case(5, 0, 16'sd21845, 0, 1, 0, 3, 0, "32767.5 in I");
+    boundary_case(0, 1, -16'sd1, -16'sd32768, 1, 2, 1, 1, "-32768.5 in Q");
+    boundary_case(1, 1, 16'sd32767, 0, 1, 0, 2, 0, "32767 in Q at shift 1");
+    boundary_case(2, 0, -16'sd32768, 0, 1, 0, 2, 0, "-32768 in I at shift 1");
+    boundary_case(3, 1, -16'sd32768, -16'sd1, 1, 1, 2, 1, "-32768.5 in Q, cavity 3");
+    boundary_case(0, 0, 16'sd16384, 0, 0, 0, 2, 1, "32768 in I, cavity 0");
+
+    // READ AT THE EDGE OF THE FLAG
+    // Cavity 0 goes out of range every second pass. A status read is aimed
+    // at each edge around S(p) + 260, so it executes before, at or after the
+    // flag. The flag must show in exactly one of that read and the next.
+    set_enables(6'h00, 6'h00);
+    run_passes(1);
+    for (int c = 0; c < 6; c++)
+      clear_taps(c, 2);
+    send(preload_word(0, 0, 0, 16'sd32767));
+    sync_link();
+    set_shift(0, 0);
+    set_enables(6'h00, 6'h01);
+    m = model.interval + 8'd3;
+    p = pass_now + 3;
+    for (int j = 0; j < 20; j++)
+      send(pattern_word(m + 8'(2 * j), 4'd4));
+    sync_link();
+    placed = '{0, 0, 0};
+    for (int j = 0; j < 20; j++) begin
+      wait_pass(p + 2 * j);
+      expect_saturation(0, $sformatf("read before the edge sweep %0d", j));
+      flag_edge = pass_start_edge(p + 2 * j) + 261;
+      while (cycle < flag_edge - 30)
+        @(negedge clk_core);
+      at = cycle_time + real'(flag_edge - 14 + j - cycle) * core_period_seen
+           + real'($urandom % 1000) / 1000.0 * core_period_seen;
+      count = status_seen.size();
+      loose_status_reads = 2;
+      send_aimed(read_reg_word(8'h1C), at, first_edge);
+      sync_link();
+      wait_pass(p + 2 * j + 1);
+      timed_pass = pass_now;
+      read_register(8'h1C);
+      timed_pass = -1;
+      sync_link();
+      if (!timed_sent || status_seen.size() != count + 2) begin
+        fail($sformatf("bench: edge sweep %0d lost a status read", j));
+        continue;
+      end
+      first_status  = status_seen[count];
+      second_status = status_seen[count + 1];
+      note($sformatf("edge sweep %0d: first edge %0d, flag at %0d, status %h then %h",
+                     j, first_edge, flag_edge, first_status, second_status));
+      if (first_status[STATUS_SATURATED] + second_status[STATUS_SATURATED] != 1)
+        fail($sformatf("edge sweep %0d: status %h then %h, flag at edge %0d, read from edge %0d",
+                       j, first_status, second_status, flag_edge, first_edge));
+      else if (flag_edge < first_edge && !first_status[STATUS_SATURATED])
+        fail($sformatf("edge sweep %0d: read from edge %0d missed the flag of edge %0d", j, first_edge, flag_edge));
+      else if (flag_edge >= first_edge + 8 && first_status[STATUS_SATURATED])
+        fail($sformatf("edge sweep %0d: read by edge %0d saw the flag of edge %0d", j, first_edge + 8, flag_edge));
+      if (flag_edge < first_edge)
+        placed[2]++;
+      else if (flag_edge >= first_edge + 8)
+        placed[0]++;
+      else
+        placed[1]++;
+    end
+    $display("blff_tb: edge sweep, %0d reads before the flag edge, %0d around it, %0d after it",
+             placed[0], placed[1], placed[2]);
+    if (placed[0] == 0 || placed[1] == 0 || placed[2] == 0)
+      fail("bench: the edge sweep did not reach both sides of the flag edge");
+
+    // LINK RESET ALONE
+    m = model.interval + 8'd3;
+    p = pass_now + 3;
+    send(pattern_word(m, 4'd4));
+    sync_link();
+    wait_pass(p + 1);
+    wait_core(20);
+    if (!model.status[STATUS_SATURATED])
+      fail("bench: no flag before the link reset");
+    reset_pulse(0, 1, 128.0);
+    sync_link();
+    wait_offset(1);
+    expect_saturation(1, "after a link reset");
+    expect_saturation(0, "second read after a link reset");
+
+    // CORE RESET ALONE
+    m = model.interval + 8'd3;
+    p = pass_now + 3;
+    send(pattern_word(m, 4'd4));
+    sync_link();
+    wait_pass(p + 1);
+    wait_core(20);
+    if (!model.status[STATUS_SATURATED])
+      fail("bench: no flag before the core reset");
+    reset_pulse(1, 0, 128.0);
+    wait_epoch();
+    sync_link();
+    wait_offset(1);
+    expect_saturation(0, "after a core reset");
   endtask
 
 endmodule
