diff -ru a/rtl/blff.sv b/rtl/blff.sv
--- a/rtl/blff.sv
+++ b/rtl/blff.sv
@@ -48,8 +48,8 @@
   );
 
   // SCAN
-  // The chains are stitched after placement, so scan_in and scan_en have no
-  // load here.
+  // The chains are stitched after placement, so scan_in has no load here;
+  // scan_en opens the clock gates and holds the memory enables low.
   assign scan_out = '0;
 
   // TIMING LINK
@@ -66,6 +66,7 @@
     .rst_tl_n    (rst_tl_n),
     .rst_core_n  (rst_core_n),
     .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .tl_in_data  (tl_in_data),
     .tl_in_valid (tl_in_valid),
     .tl_in_ready (tl_in_ready),
@@ -80,6 +81,7 @@
     .rst_tl_n      (rst_tl_n),
     .rst_core_n    (rst_core_n),
     .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .response_data (response_data),
     .response_push (response_push),
     .response_full (response_full),
@@ -131,7 +133,7 @@
   blff_control u_control (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
-    .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .word_data         (word_data),
     .word_valid        (word_valid),
     .word_pop          (word_pop),
@@ -175,7 +177,7 @@
   blff_sequencer u_sequencer (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
-    .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .interval_write    (interval_write),
     .interval_value    (interval_value),
     .lead_write        (lead_write),
@@ -205,7 +207,7 @@
   blff_lookahead u_lookahead (
     .clk           (clk_core),
     .rst_n         (core_rst_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .start_strobe  (start_strobe),
     .running       (running),
     .first_pass    (first_pass),
@@ -221,7 +223,7 @@
   blff_history u_history (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
-    .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .cycle             (cycle),
     .start_strobe      (start_strobe),
     .first_pass        (first_pass),
@@ -251,7 +253,7 @@
     ) u_lane (
       .clk               (clk_core),
       .rst_n             (core_rst_n),
-      .test_mode         (test_mode),
+      .scan_en           (scan_en),
       .start_strobe      (start_strobe),
       .product_strobe    (product_strobe),
       .correction_enable (correction_enable[lane]),
@@ -281,7 +283,7 @@
   blff_fitter u_fitter (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
-    .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .cycle             (cycle),
     .start_strobe      (start_strobe),
     .select_strobe     (select_strobe),
@@ -308,7 +310,7 @@
   blff_east_io u_east_io (
     .clk           (clk_core),
     .rst_n         (core_rst_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .res_in_data   (res_in_data),
     .res_in_valid  (res_in_valid),
     .start_strobe  (start_strobe),
diff -ru a/rtl/blff_async_fifo.sv b/rtl/blff_async_fifo.sv
--- a/rtl/blff_async_fifo.sv
+++ b/rtl/blff_async_fifo.sv
@@ -3,7 +3,7 @@
   parameter bit WRITE_HOLD = 1'b0,  // write side waits for the read side's reset
   parameter bit READ_HOLD  = 1'b0   // read side waits for the write side's reset
 ) (
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        write_clk,
   input  logic        write_rst_n,
@@ -151,7 +151,7 @@
     blff_clock_gate u_clock_gate (
       .clk       (write_clk),
       .enable    (write_accept & (write_address == 3'(i))),
-      .test_mode (test_mode),
+      .test_enable (scan_en),
       .gated_clk (word_clk)
     );
 
diff -ru a/rtl/blff_clock_gate.sv b/rtl/blff_clock_gate.sv
--- a/rtl/blff_clock_gate.sv
+++ b/rtl/blff_clock_gate.sv
@@ -2,14 +2,14 @@
 module blff_clock_gate (
   input  logic clk,
   input  logic enable,
-  input  logic test_mode,   // opens the gate for scan
+  input  logic test_enable, // opens the gate while the chains shift (scan_en)
   output logic gated_clk
 );
 
   sg13g2_slgcp_1 u_cell (
     .CLK  (clk),
     .GATE (enable),
-    .SCE  (test_mode),
+    .SCE  (test_enable),
     .GCLK (gated_clk)
   );
 
diff -ru a/rtl/blff_control.sv b/rtl/blff_control.sv
--- a/rtl/blff_control.sv
+++ b/rtl/blff_control.sv
@@ -2,7 +2,7 @@
 module blff_control (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
 
   // INPUT WORDS
   input  logic [31:0]      word_data,
@@ -80,7 +80,7 @@
   blff_clock_gate u_command_gate (
     .clk       (clk),
     .enable    (word_pop),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (command_clk)
   );
 
@@ -189,7 +189,7 @@
   blff_clock_gate u_request_gate (
     .clk       (clk),
     .enable    (command_loaded),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (request_clk)
   );
 
@@ -229,7 +229,7 @@
     blff_clock_gate u_gate (
       .clk       (clk),
       .enable    (command_valid && is_calibration && (command[19:16] == 4'(entry))),
-      .test_mode (test_mode),
+      .test_enable (scan_en),
       .gated_clk (entry_clk)
     );
 
@@ -252,7 +252,7 @@
     blff_clock_gate u_gate (
       .clk       (clk),
       .enable    (command_valid && is_shift && (command_cavity == 3'(cavity))),
-      .test_mode (test_mode),
+      .test_enable (scan_en),
       .gated_clk (shift_clk)
     );
 
@@ -275,21 +275,21 @@
   blff_clock_gate u_step_gate (
     .clk       (clk),
     .enable    (command_valid && is_step),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (step_clk)
   );
 
   blff_clock_gate u_lead_gate (
     .clk       (clk),
     .enable    (lead_write),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (lead_clk)
   );
 
   blff_clock_gate u_enable_gate (
     .clk       (clk),
     .enable    (command_valid && is_enable),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (enable_clk)
   );
 
@@ -325,7 +325,7 @@
   blff_clock_gate u_charge_gate (
     .clk       (clk),
     .enable    (product_strobe),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (charge_clk)
   );
 
@@ -409,7 +409,7 @@
   blff_clock_gate u_response_gate (
     .clk       (clk),
     .enable    (command_done),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (response_clk)
   );
 
diff -ru a/rtl/blff_east_io.sv b/rtl/blff_east_io.sv
--- a/rtl/blff_east_io.sv
+++ b/rtl/blff_east_io.sv
@@ -2,7 +2,7 @@
 module blff_east_io (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
 
   // RESIDUALS
   input  logic [191:0]     res_in_data,
@@ -26,7 +26,7 @@
   blff_clock_gate u_residual_gate (
     .clk       (clk),
     .enable    (res_in_valid),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (residual_clk)
   );
 
@@ -61,7 +61,7 @@
   blff_clock_gate u_fit_gate (
     .clk       (clk),
     .enable    (start_strobe),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (fit_clk)
   );
 
@@ -108,14 +108,14 @@
     blff_clock_gate u_transport_gate (
       .clk       (clk),
       .enable    (result_valid[cavity]),
-      .test_mode (test_mode),
+      .test_enable (scan_en),
       .gated_clk (transport_clk)
     );
 
     blff_clock_gate u_output_gate (
       .clk       (clk),
       .enable    (transport_valid[cavity]),
-      .test_mode (test_mode),
+      .test_enable (scan_en),
       .gated_clk (output_clk)
     );
 
diff -ru a/rtl/blff_fitter.sv b/rtl/blff_fitter.sv
--- a/rtl/blff_fitter.sv
+++ b/rtl/blff_fitter.sv
@@ -2,7 +2,7 @@
 module blff_fitter (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
 
   // PASS TIMING
   input  logic [7:0]       cycle,
@@ -159,7 +159,7 @@
   blff_clock_gate u_residual_gate (
     .clk       (clk),
     .enable    (product_strobe),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (residual_clk)
   );
 
diff -ru a/rtl/blff_history.sv b/rtl/blff_history.sv
--- a/rtl/blff_history.sv
+++ b/rtl/blff_history.sv
@@ -2,7 +2,7 @@
 module blff_history (
   input  logic       clk,
   input  logic       rst_n,
-  input  logic       test_mode,
+  input  logic       scan_en,
 
   // SEQUENCER
   input  logic [7:0] cycle,
@@ -63,7 +63,7 @@
   blff_clock_gate u_delayed_gate (
     .clk       (clk),
     .enable    (cycle == capture_cycle),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (delayed_clk)
   );
 
@@ -96,7 +96,7 @@
   blff_clock_gate u_write_gate (
     .clk       (clk),
     .enable    (first_pass || (cycle == 8'd0)),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (write_clk)
   );
 
@@ -122,6 +122,7 @@
   logic [11:0] unused_read_bits;
 
   blff_sram_tp u_ram (
+    .scan_en           (scan_en),
     .clk               (clk),
     .read_enable       (read_enable),
     .read_address      (read_address),
diff -ru a/rtl/blff_lane.sv b/rtl/blff_lane.sv
--- a/rtl/blff_lane.sv
+++ b/rtl/blff_lane.sv
@@ -4,7 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   // PASS TIMING AND SETTINGS
   input  logic        start_strobe,
@@ -163,7 +163,7 @@
   blff_clock_gate u_request_gate (
     .clk       (clk),
     .enable    (command_here || fit_here),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (request_clk)
   );
 
@@ -194,6 +194,7 @@
   logic [31:0] port_b_read_data;
 
   blff_sram_tp u_kernel (
+    .scan_en           (scan_en),
     .clk               (clk),
     .read_enable       (read_enable),
     .read_address      (read_address),
@@ -217,42 +218,42 @@
   blff_clock_gate u_operand_gate (
     .clk       (clk),
     .enable    (operand_enable),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (operand_clk)
   );
 
   blff_clock_gate u_product_gate (
     .clk       (clk),
     .enable    (product_enable),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (product_clk)
   );
 
   blff_clock_gate u_accumulate_gate (
     .clk       (clk),
     .enable    (accumulate_enable),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (accumulate_clk)
   );
 
   blff_clock_gate u_round_gate (
     .clk       (clk),
     .enable    (round_enable),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (round_clk)
   );
 
   blff_clock_gate u_saturate_gate (
     .clk       (clk),
     .enable    (saturate_enable),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (saturate_clk)
   );
 
   blff_clock_gate u_readback_gate (
     .clk       (clk),
     .enable    (readback_load),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (readback_clk)
   );
 
diff -ru a/rtl/blff_link_in.sv b/rtl/blff_link_in.sv
--- a/rtl/blff_link_in.sv
+++ b/rtl/blff_link_in.sv
@@ -5,6 +5,7 @@
   input  logic        rst_tl_n,
   input  logic        rst_core_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic [31:0] tl_in_data,
   input  logic        tl_in_valid,
@@ -41,7 +42,7 @@
   blff_async_fifo #(
     .READ_HOLD (1'b1)
   ) u_fifo (
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .write_clk   (clk_tl),
     .write_rst_n (tl_rst_n),
     .write_push  (tl_in_valid),
diff -ru a/rtl/blff_link_out.sv b/rtl/blff_link_out.sv
--- a/rtl/blff_link_out.sv
+++ b/rtl/blff_link_out.sv
@@ -5,6 +5,7 @@
   input  logic        rst_tl_n,
   input  logic        rst_core_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic [31:0] response_data,
   input  logic        response_push,
@@ -45,7 +46,7 @@
   blff_async_fifo #(
     .WRITE_HOLD (1'b1)
   ) u_fifo (
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .write_clk   (clk_core),
     .write_rst_n (core_rst_n),
     .write_push  (response_push),
@@ -66,7 +67,7 @@
   blff_clock_gate u_output_clock_gate (
     .clk       (clk_tl),
     .enable    (output_load),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (output_clk)
   );
 
diff -ru a/rtl/blff_lookahead.sv b/rtl/blff_lookahead.sv
--- a/rtl/blff_lookahead.sv
+++ b/rtl/blff_lookahead.sv
@@ -2,7 +2,7 @@
 module blff_lookahead (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   // SEQUENCER
   input  logic        start_strobe,
@@ -79,6 +79,7 @@
   logic [26:0] unused_read_bits;
 
   blff_sram_sp u_ram (
+    .scan_en    (scan_en),
     .clk        (clk),
     .enable     (enable),
     .write      (write),
@@ -95,7 +96,7 @@
   blff_clock_gate u_read_gate (
     .clk       (clk),
     .enable    (read_done),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (read_clk)
   );
 
diff -ru a/rtl/blff_sequencer.sv b/rtl/blff_sequencer.sv
--- a/rtl/blff_sequencer.sv
+++ b/rtl/blff_sequencer.sv
@@ -2,7 +2,7 @@
 module blff_sequencer (
   input  logic       clk,
   input  logic       rst_n,
-  input  logic       test_mode,
+  input  logic       scan_en,
 
   // WORDS THAT ACT AT A PASS START
   input  logic       interval_write,
@@ -61,7 +61,7 @@
   blff_clock_gate u_interval_gate (
     .clk       (clk),
     .enable    (interval_write),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (interval_clk)
   );
 
@@ -107,7 +107,7 @@
   blff_clock_gate u_pass_gate (
     .clk       (clk),
     .enable    (start_strobe),
-    .test_mode (test_mode),
+    .test_enable (scan_en),
     .gated_clk (pass_clk)
   );
 
diff -ru a/rtl/blff_sram_sp.sv b/rtl/blff_sram_sp.sv
--- a/rtl/blff_sram_sp.sv
+++ b/rtl/blff_sram_sp.sv
@@ -1,6 +1,7 @@
 // Single-port 256x32 SRAM behind a common wrapper.
 module blff_sram_sp (
   input  logic        clk,
+  input  logic        scan_en,          // low memory enable while the chains shift
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -11,7 +12,7 @@
   // A_DLY is tied high as the macro's datasheet asks, BIST is off
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (enable),
+    .A_MEN       (enable & ~scan_en),
     .A_WEN       (write),
     .A_REN       (~write),
     .A_ADDR      (address),
diff -ru a/rtl/blff_sram_tp.sv b/rtl/blff_sram_tp.sv
--- a/rtl/blff_sram_tp.sv
+++ b/rtl/blff_sram_tp.sv
@@ -1,6 +1,7 @@
 // Two-port 256x32 SRAM behind a common wrapper.
 module blff_sram_tp (
   input  logic        clk,
+  input  logic        scan_en,          // low memory enables while the chains shift
   input  logic        read_enable,      // port A, read only
   input  logic [7:0]  read_address,
   output logic [31:0] read_data,
@@ -15,7 +16,7 @@
   // A_DLY and B_DLY are tied high as the macro's datasheet asks, BIST is off
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (read_enable),
+    .A_MEN       (read_enable & ~scan_en),
     .A_WEN       (1'b0),
     .A_REN       (read_enable),
     .A_ADDR      (read_address),
@@ -32,7 +33,7 @@
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (clk),
-    .B_MEN       (port_b_enable),
+    .B_MEN       (port_b_enable & ~scan_en),
     .B_WEN       (port_b_write),
     .B_REN       (~port_b_write),
     .B_ADDR      (port_b_address),
