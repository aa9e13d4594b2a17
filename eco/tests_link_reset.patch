--- a/tests/fifo/blff_async_fifo_tb.sv
+++ b/tests/fifo/blff_async_fifo_tb.sv
@@ -12,6 +12,7 @@
   int          sweep_steps      = 96;
   real         reset_length     = 128.0;   // minimum reset length of the interface
   int          stale_core_edges = 2;       // clk_core edges at which a flushed word may still be popped
+  int          core_reset_edges = 3;       // the same after a core reset alone, which closes the core side at edge F + 2
 
   // CLOCKS AND RESETS
   logic clk_tl     = 1'b0;
@@ -19,6 +20,7 @@
   logic rst_tl_n   = 1'b0;
   logic rst_core_n = 1'b0;
   logic test_mode  = 1'b0;
+  logic scan_en    = 1'b0;
 
   // INPUT STREAM
   logic [31:0] tl_in_data  = '0;
@@ -45,6 +47,7 @@
     .rst_tl_n    (rst_tl_n),
     .rst_core_n  (rst_core_n),
     .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .tl_in_data  (tl_in_data),
     .tl_in_valid (tl_in_valid),
     .tl_in_ready (tl_in_ready),
@@ -59,6 +62,7 @@
     .rst_tl_n      (rst_tl_n),
     .rst_core_n    (rst_core_n),
     .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .response_data (response_data),
     .response_push (response_push),
     .response_full (response_full),
@@ -112,6 +116,12 @@
   bit      checking;
   bit      traffic_on;
   bit      rates_fixed;
+  bit      core_hold;             // rst_core_n fell with rst_tl_n high and no clk_tl edge since
+  int      flush_edges;           // clk_core edges at which the last reset's flushed words may be popped
+  longint  core_fall_deadline;    // deadline of a word taken at the first clk_tl edge after it
+  realtime tl_rise_time = -1.0;
+  int      first_edge_words;
+  int      first_edge_responses;
 
   function automatic int mandatory_count(input bit optional[$]);
     int count = 0;
@@ -161,7 +171,11 @@
   initial begin
     #(even_ps($urandom_range(1000) * tl_period / 1000.0));
     forever begin
-      #(even_ps(tl_period / 2.0)) clk_tl = ~clk_tl;
+      #(even_ps(tl_period / 2.0));
+      if (!clk_tl) begin
+        tl_rise_time = $realtime;
+      end
+      clk_tl = ~clk_tl;
     end
   end
 
@@ -190,20 +204,27 @@
 
   // LINK SIDE
   // A word once offered stays offered until it is taken, through resets too.
+  // At the first clk_tl edge after rst_core_n falls with rst_tl_n high, a
+  // word or a response may still transfer, and the flush may lose the word.
   int in_number;
 
   always @(posedge clk_tl) begin
+    bit first_edge;
+
     tl_edges++;
+    first_edge = core_hold && rst_tl_n === 1'b1;
+    core_hold  = 1'b0;
 
     // input words taken
     if (tl_in_valid && tl_in_ready) begin
-      if (in_reset) begin
+      if (in_reset && !first_edge) begin
         fail("input word accepted while a reset pin is low");
       end
       in_queue.push_back(tl_in_data);
-      in_optional.push_back(1'b0);
-      in_deadline.push_back(NO_DEADLINE);
+      in_optional.push_back(first_edge);
+      in_deadline.push_back(first_edge ? core_fall_deadline : NO_DEADLINE);
       in_sent++;
+      first_edge_words += first_edge;
       if (mandatory_count(in_optional) > 8) begin
         fail("input stream holds more than eight words");
       end
@@ -211,15 +232,16 @@
 
     // responses delivered
     if (tl_out_valid && tl_out_ready) begin
-      if (in_reset) begin
+      if (in_reset && !first_edge) begin
         fail("response delivered while a reset pin is low");
       end
       out_received++;
+      first_edge_responses += first_edge;
       take_word("response", tl_out_data, tl_edges, out_queue, out_optional, out_deadline, out_lost);
     end
 
     // flags
-    if (checking && in_reset && (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0)) begin
+    if (checking && in_reset && !first_edge && (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0)) begin
       fail("tl_in_ready or tl_out_valid high while a reset pin is low");
     end
     if (checking && $isunknown({tl_in_ready, tl_out_valid})) begin
@@ -229,8 +251,13 @@
       ready_stalls++;
     end
 
+    #0.001;
+    if (checking && first_edge && rst_core_n === 1'b0 && (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0)) begin
+      fail("tl_in_ready or tl_out_valid still high just after the first clk_tl edge after rst_core_n fell");
+    end
+
     // next cycle
-    #(0.2 * tl_period);
+    #(0.2 * tl_period - 0.001);
     if (!rates_fixed && $urandom_range(199) == 0) begin
       tl_in_rate  = pick_rate();
       tl_out_rate = pick_rate();
@@ -286,7 +313,7 @@
     end
 
     // flags
-    if (checking && in_reset && core_edges - reset_core_edge > longint'(stale_core_edges)) begin
+    if (checking && in_reset && core_edges - reset_core_edge > longint'(flush_edges)) begin
       if (word_valid !== 1'b0) begin
         fail("word_valid high while the input FIFO is flushed");
       end
@@ -317,30 +344,51 @@
 
   // RESET CHECKS
   // Words in either FIFO when a pin falls are flushed. The core side may
-  // still pop for stale_core_edges edges, the link side not at all.
+  // still pop for stale_core_edges edges after a link reset. A core reset
+  // alone reaches the link side, and through it the core side's hold, only
+  // at the next clk_tl edge, so the core side closes with its own reset at
+  // edge F + 2. The link side stops at once on a link reset, and on a core
+  // reset with rst_tl_n high at the next clk_tl edge, until which its
+  // outputs hold.
   always @(negedge rst_tl_n or negedge rst_core_n) begin
+    bit     link_reset;
+    longint link_deadline;
+
+    link_reset    = rst_tl_n !== 1'b1;
+    link_deadline = link_reset ? tl_edges : tl_edges + 1;
+    core_hold     = !link_reset;
     if (!in_reset) begin
       in_reset        = 1'b1;
       reset_core_edge = core_edges;
+      flush_edges     = link_reset ? stale_core_edges : core_reset_edges;
+    end
+    if (!link_reset) begin
+      core_fall_deadline = core_edges + longint'(flush_edges);
     end
     foreach (in_queue[i]) begin
       if (!in_optional[i]) begin
         in_optional[i] = 1'b1;
-        in_deadline[i] = core_edges + longint'(stale_core_edges);
+        in_deadline[i] = core_edges + longint'(flush_edges);
       end
     end
     foreach (out_queue[i]) begin
-      if (!out_optional[i] || out_deadline[i] == NO_DEADLINE) begin
+      if (!out_optional[i] || out_deadline[i] > link_deadline) begin
         out_optional[i] = 1'b1;
-        out_deadline[i] = tl_edges;
+        out_deadline[i] = link_deadline;
       end
     end
     #0.001;
-    if (checking && (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0)) begin
+    if (checking && link_reset && (tl_in_ready !== 1'b0 || tl_out_valid !== 1'b0)) begin
       fail("tl_in_ready or tl_out_valid still high after a reset pin fell");
     end
   end
 
+  always @(tl_in_ready, tl_out_valid, tl_out_data) begin
+    if (checking && core_hold && rst_tl_n === 1'b1 && $realtime != tl_rise_time) begin
+      fail("tl_in_ready, tl_out_valid or tl_out_data changed between the fall of rst_core_n and the next clk_tl edge");
+    end
+  end
+
   always @(posedge rst_tl_n or posedge rst_core_n) begin
     if (rst_tl_n && rst_core_n) begin
       in_reset     = 1'b0;
@@ -502,10 +550,14 @@
              in_sent, in_received, in_lost, ready_stalls);
     $display("response: %0d taken, %0d dropped when full, %0d received, %0d flushed",
              out_pushed, out_dropped_full, out_received, out_lost);
-    $display("resets: %0d", resets_done);
+    $display("resets: %0d, with %0d words and %0d responses taken at the first clk_tl edge after a core reset",
+             resets_done, first_edge_words, first_edge_responses);
     if (ready_stalls == 0 || out_dropped_full == 0 || in_lost == 0 || out_lost == 0) begin
       fail("traffic never filled a FIFO or no reset flushed a word");
     end
+    if (first_edge_words == 0 || first_edge_responses == 0) begin
+      fail("no transfer at the first clk_tl edge after a core reset");
+    end
     if (errors != 0) begin
       $fatal(1, "fifo bench FAILED with %0d errors", errors);
     end
