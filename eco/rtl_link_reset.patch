diff -ru a/rtl/blff_link_in.sv b/rtl/blff_link_in.sv
--- a/rtl/blff_link_in.sv
+++ b/rtl/blff_link_in.sv
@@ -24,11 +24,15 @@
   // RESETS
   assign link_rst_n = rst_tl_n & rst_core_n;
 
+  // Either reset reaches the link side at a clk_tl edge, since the link
+  // side's outputs may change only just after one. The link reset also
+  // clears it at once.
   blff_reset_sync u_tl_reset_sync (
-    .clk         (clk_tl),
-    .async_rst_n (link_rst_n),
-    .test_mode   (test_mode),
-    .sync_rst_n  (tl_rst_n)
+    .clk           (clk_tl),
+    .async_rst_n   (rst_tl_n),
+    .sampled_rst_n (link_rst_n),
+    .test_mode     (test_mode),
+    .sync_rst_n    (tl_rst_n)
   );
 
   blff_core_reset_sync u_core_reset_sync (
diff -ru a/rtl/blff_link_out.sv b/rtl/blff_link_out.sv
--- a/rtl/blff_link_out.sv
+++ b/rtl/blff_link_out.sv
@@ -27,11 +27,15 @@
   // RESETS
   assign link_rst_n = rst_tl_n & rst_core_n;
 
+  // Either reset reaches the link side at a clk_tl edge, since the link
+  // side's outputs may change only just after one. The link reset also
+  // clears it at once.
   blff_reset_sync u_tl_reset_sync (
-    .clk         (clk_tl),
-    .async_rst_n (link_rst_n),
-    .test_mode   (test_mode),
-    .sync_rst_n  (tl_rst_n)
+    .clk           (clk_tl),
+    .async_rst_n   (rst_tl_n),
+    .sampled_rst_n (link_rst_n),
+    .test_mode     (test_mode),
+    .sync_rst_n    (tl_rst_n)
   );
 
   blff_core_reset_sync u_core_reset_sync (
diff -ru a/rtl/blff_reset_sync.sv b/rtl/blff_reset_sync.sv
--- a/rtl/blff_reset_sync.sv
+++ b/rtl/blff_reset_sync.sv
@@ -1,24 +1,28 @@
-// Reset synchronizer: asserted asynchronously, released after two edges.
+// Link-side reset synchronizer: the link reset acts at once, the core reset at a clock edge.
 module blff_reset_sync (
   input  logic clk,
-  input  logic async_rst_n,
-  input  logic test_mode,   // scan takes the reset straight from its pin
+  input  logic async_rst_n,     // asserted at once
+  input  logic sampled_rst_n,   // asserted at the first edge that samples it low
+  input  logic test_mode,       // scan takes the resets straight from their pins
   output logic sync_rst_n
 );
 
   logic stage1;
   logic stage2;
 
+  // The sampled reset reaches stage2 without passing stage1, so that the
+  // outputs fall just after the first edge that sees it and never between
+  // edges. It is released, like the other, after two edges.
   always_ff @(posedge clk or negedge async_rst_n) begin
     if (!async_rst_n) begin
       stage1 <= 1'b0;
       stage2 <= 1'b0;
     end else begin
-      stage1 <= 1'b1;
-      stage2 <= stage1;
+      stage1 <= sampled_rst_n;
+      stage2 <= stage1 & sampled_rst_n;
     end
   end
 
-  assign sync_rst_n = test_mode ? async_rst_n : stage2;
+  assign sync_rst_n = test_mode ? async_rst_n & sampled_rst_n : stage2;
 
 endmodule
