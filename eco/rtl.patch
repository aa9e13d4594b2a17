--- a/rtl/blff.sv
+++ b/rtl/blff.sv
@@ -126,6 +126,7 @@
   logic             fit_busy_valid;
   logic [2:0]       fit_busy_cavity;
   logic [5:0][31:0] readback;
+  logic [5:0]       lane_saturated;
 
   blff_control u_control (
     .clk               (clk_core),
@@ -163,7 +164,8 @@
     .kernel_value      (kernel_value),
     .fit_busy_valid    (fit_busy_valid),
     .fit_busy_cavity   (fit_busy_cavity),
-    .readback          (readback)
+    .readback          (readback),
+    .lane_saturated    (lane_saturated)
   );
 
   // SEQUENCER
@@ -269,7 +271,8 @@
       .operand_tap_q     (operand_tap_q[lane]),
       .readback          (readback[lane]),
       .result_valid      (result_valid[lane]),
-      .result            (result[lane])
+      .result            (result[lane]),
+      .saturated         (lane_saturated[lane])
     );
   end
 
--- a/rtl/blff_control.sv
+++ b/rtl/blff_control.sv
@@ -47,7 +47,8 @@
   output logic [15:0]      kernel_value,
   input  logic             fit_busy_valid,
   input  logic [2:0]       fit_busy_cavity,
-  input  logic [5:0][31:0] readback
+  input  logic [5:0][31:0] readback,
+  input  logic [5:0]       lane_saturated
 );
 
   // COMMAND REGISTER
@@ -292,18 +293,18 @@
 
   // STATUS
   // A flag raised at the edge where a READ_REG clears the status stays set.
-  logic [2:0] status;
+  logic [3:0] status;
   logic       status_read;
-  logic [2:0] status_set;
+  logic [3:0] status_set;
 
   assign status_read = command_valid && is_read_register && (command[7:0] == 8'h1C);
-  assign status_set  = {command_valid && is_error, pattern_go && pattern_late, response_push && response_full};
+  assign status_set  = {|lane_saturated, command_valid && is_error, pattern_go && pattern_late, response_push && response_full};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status <= '0;
     end else begin
-      status <= (status & {3{!status_read}}) | status_set;
+      status <= (status & {4{!status_read}}) | status_set;
     end
   end
 
@@ -326,7 +327,7 @@
         8'h19:   register_value = {11'd0, lead};
         8'h1A:   register_value = {2'd0, fit_enable, 2'd0, correction_enable};
         8'h1B:   register_value = {8'd0, interval};
-        8'h1C:   register_value = {13'd0, status};
+        8'h1C:   register_value = {12'd0, status};
         default: register_value = '0;
       endcase
     end
--- a/rtl/blff_lane.sv
+++ b/rtl/blff_lane.sv
@@ -31,7 +31,8 @@
   output logic [15:0] operand_tap_q,
   output logic [31:0] readback,
   output logic        result_valid,
-  output logic [31:0] result
+  output logic [31:0] result,
+  output logic        saturated            // range flag of a correction in its saturation stage
 );
 
   // ROUNDING AND SATURATION
@@ -327,6 +328,11 @@
 
   assign result = {saturated_i, saturated_q};
 
+  // SATURATION FLAG
+  // The rounding stage holds its last sums while the correction is off, so
+  // only the saturation stage's enable lets its range flags through.
+  assign saturated = saturate_enable && (rounded_i[18] || rounded_i[17] || rounded_q[18] || rounded_q[17]);
+
   // READBACK
   always_ff @(posedge readback_clk or negedge rst_n) begin
     if (!rst_n) begin
