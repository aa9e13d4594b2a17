--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -250,10 +250,104 @@
   }
 }
 
+# REVISION 1.1 CONNECTIONS
+# Status bit 3 is built from spare cells. Each row of eco_connections.tsv
+# gives a pin and its connection: a net, the net of another pin
+# (INSTANCE/PIN), tie, or for the flag flop its chain and the register
+# before it. Registers are named without the suffix that synthesis adds.
+set registers {}
+foreach inst [$block getInsts] {
+  if {[regexp {^(.+)\$_[A-Z0-9_]+$} [$inst getName] -> base]} {
+    dict set registers [string map [list "\\\[" "\[" "\\\]" "\]"] $base] $inst
+  }
+}
+
+proc table_instance {name} {
+  set inst [$::block findInst $name]
+  if {$inst eq "NULL" && [dict exists $::registers $name]} {
+    set inst [dict get $::registers $name]
+  }
+  return $inst
+}
+
+proc tied {iterm} {
+  set net [$iterm getNet]
+  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
+    return 0
+  }
+  return [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]
+}
+
+set used {}
+set places {}
+set held 0
+set file [open [file join [file dirname [info script]] eco_connections.tsv]]
+set rows [split [read $file] \n]
+close $file
+foreach line $rows {
+  if {[string trim $line] eq "" || [string match #* $line]} continue
+  set fields [split $line \t]
+  if {[llength $fields] != 3} {
+    fault "connection table: unparsed line '$line'"
+    continue
+  }
+  lassign $fields name pin connection
+  if {$fields eq {instance pin connection}} continue
+  set inst [table_instance $name]
+  if {$inst eq "NULL"} {
+    fault "connection table: no instance $name"
+    continue
+  }
+  if {[spare_cell $inst]} {
+    dict set used $inst $pin 1
+  }
+  if {$pin eq "chain"} {
+    dict set places $inst $connection
+    continue
+  }
+  set iterm [$inst findITerm $pin]
+  if {$iterm eq "NULL"} {
+    fault "connection table: $name has no pin $pin"
+    continue
+  }
+  set net [$iterm getNet]
+  set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
+  if {$connection eq "tie"} {
+    if {[tied $iterm]} {
+      incr held
+    } else {
+      fault "$name pin $pin is on $net_name, not tied"
+    }
+    continue
+  }
+  if {[regexp {^(.+)/(\w+)$} $connection -> other other_pin]} {
+    set source [table_instance $other]
+    set source_iterm [expr {$source eq "NULL" ? "NULL" : [$source findITerm $other_pin]}]
+    if {$source_iterm eq "NULL"} {
+      fault "connection table: no pin $connection"
+      continue
+    }
+    set wanted [$source_iterm getNet]
+  } else {
+    set wanted [$block findNet $connection]
+  }
+  if {$net eq "NULL" || $net ne $wanted} {
+    fault "$name pin $pin is on $net_name, not on $connection"
+  } elseif {[tied $iterm]} {
+    fault "$name pin $pin and $connection share a tie net"
+  } else {
+    incr held
+  }
+}
+if {![dict size $used] || ![dict size $places]} {
+  fault "connection table: [dict size $used] used spare cells, [dict size $places] scan places"
+}
+puts "Floorplan: [dict size $used] spare cells in use, $held connections held"
+
 # SCAN CHAINS
 # Eight chains from scan_in to scan_out through the SCD pins, with buffers and
 # inverters allowed between stages: chain 0 on clk_tl, the others on clk_core, every
-# scan flip-flop but the spares on one of them, none ending on a synchronizer's
+# scan flip-flop but the unused spares on one of them, none ending on a synchronizer's
 # first stage, and each scan_out gated by test_mode.
 proc next_stages {net} {
   set found {}
@@ -353,6 +447,7 @@
     lappend flops $flop
     set net [[$flop findITerm Q] getNet]
   }
+  dict set orders $chain $flops
   # The chain's last flop can also feed functional AND gates, so the gate is
   # the one whose output reaches the chain's scan_out.
   set gate ""
@@ -384,7 +479,7 @@
 foreach inst [$block getInsts] {
   set master [[$inst getMaster] getName]
   if {![string match sg13g2_*df* $master]} continue
-  if {[spare_cell $inst]} {
+  if {[spare_cell $inst] && ![dict exists $used $inst]} {
     if {[dict exists $chained $inst]} {
       fault "spare [$inst getName] is on scan chain [dict get $chained $inst]"
     }
@@ -400,9 +495,20 @@
 if {$flops != [dict size $chained]} {
   fault "[dict size $chained] of $flops flip-flops are on the chains"
 }
+dict for {flop place} $places {
+  lassign $place chain before
+  set order [expr {[dict exists $orders $chain] ? [dict get $orders $chain] : {}}]
+  set index [lsearch -exact $order $flop]
+  if {$index < 1 || [lindex $order [expr {$index - 1}]] ne [table_instance $before]} {
+    fault "[$flop getName] is not on chain $chain right after $before"
+  } else {
+    puts "Floorplan: [$flop getName] is flop [expr {$index + 1}] of chain $chain, after $before"
+  }
+}
 
 # SPARE CELLS
-# Every spare cell is fixed, and each of its inputs is driven by a tie cell.
+# Every spare cell is fixed, and each input of an unused one is driven by a
+# tie cell. Every input of a used one must have a row in the table.
 set spares 0
 set tied 0
 foreach inst [$block getInsts] {
@@ -413,6 +519,12 @@
   }
   foreach iterm [$inst getITerms] {
     if {![$iterm isInputSignal]} continue
+    if {[dict exists $used $inst]} {
+      if {![dict exists $used $inst [[$iterm getMTerm] getName]]} {
+        fault "spare [$inst getName] pin [[$iterm getMTerm] getName] has no row in the connection table"
+      }
+      continue
+    }
     set net [$iterm getNet]
     set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
     if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
--- a/scripts/eco_connections.tsv
+++ b/scripts/eco_connections.tsv
@@ -0,0 +1,94 @@
+instance	pin	connection
+# lane 0
+spare_lane_0_1_36_nor2	A	g_lane[0].u_lane.rounded_i[18]/Q
+spare_lane_0_1_36_nor2	B	g_lane[0].u_lane.rounded_i[17]/Q
+spare_west_column_34_nor2	A	g_lane[0].u_lane.rounded_q[18]/Q
+spare_west_column_34_nor2	B	g_lane[0].u_lane.rounded_q[17]/Q
+spare_lane_0_1_36_nand2	A	spare_lane_0_1_36_nor2/Y
+spare_lane_0_1_36_nand2	B	spare_west_column_34_nor2/Y
+spare_lane_0_1_36_mux2	A0	tie
+spare_lane_0_1_36_mux2	A1	spare_lane_0_1_36_nand2/Y
+spare_lane_0_1_36_mux2	S	g_lane[0].u_lane.saturate_enable/Q
+# lane 1
+spare_lane_0_1_26_nor2	A	g_lane[1].u_lane.rounded_i[18]/Q
+spare_lane_0_1_26_nor2	B	g_lane[1].u_lane.rounded_i[17]/Q
+spare_west_column_24_nor2	A	g_lane[1].u_lane.rounded_q[18]/Q
+spare_west_column_24_nor2	B	g_lane[1].u_lane.rounded_q[17]/Q
+spare_lane_0_1_26_nand2	A	spare_lane_0_1_26_nor2/Y
+spare_lane_0_1_26_nand2	B	spare_west_column_24_nor2/Y
+spare_lane_0_1_26_mux2	A0	tie
+spare_lane_0_1_26_mux2	A1	spare_lane_0_1_26_nand2/Y
+spare_lane_0_1_26_mux2	S	g_lane[1].u_lane.saturate_enable/Q
+# lane 2
+spare_lane_2_02_nor2	A	g_lane[2].u_lane.rounded_i[18]/Q
+spare_lane_2_02_nor2	B	g_lane[2].u_lane.rounded_i[17]/Q
+spare_west_column_00_nor2	A	g_lane[2].u_lane.rounded_q[18]/Q
+spare_west_column_00_nor2	B	g_lane[2].u_lane.rounded_q[17]/Q
+spare_lane_2_02_nand2	A	spare_lane_2_02_nor2/Y
+spare_lane_2_02_nand2	B	spare_west_column_00_nor2/Y
+spare_lane_2_02_mux2	A0	tie
+spare_lane_2_02_mux2	A1	spare_lane_2_02_nand2/Y
+spare_lane_2_02_mux2	S	g_lane[2].u_lane.saturate_enable/Q
+# lane 3
+spare_lane_3_4_43_nor2	A	g_lane[3].u_lane.rounded_i[18]/Q
+spare_lane_3_4_43_nor2	B	g_lane[3].u_lane.rounded_i[17]/Q
+spare_spine_41_nor2	A	g_lane[3].u_lane.rounded_q[18]/Q
+spare_spine_41_nor2	B	g_lane[3].u_lane.rounded_q[17]/Q
+spare_spine_41_nand2	A	spare_lane_3_4_43_nor2/Y
+spare_spine_41_nand2	B	spare_spine_41_nor2/Y
+spare_spine_41_mux2	A0	tie
+spare_spine_41_mux2	A1	spare_spine_41_nand2/Y
+spare_spine_41_mux2	S	g_lane[3].u_lane.saturate_enable/Q
+# lane 4
+spare_lane_3_4_31_nor2	A	g_lane[4].u_lane.rounded_i[18]/Q
+spare_lane_3_4_31_nor2	B	g_lane[4].u_lane.rounded_i[17]/Q
+spare_lane_3_4_30_nor2	A	g_lane[4].u_lane.rounded_q[18]/Q
+spare_lane_3_4_30_nor2	B	g_lane[4].u_lane.rounded_q[17]/Q
+spare_lane_3_4_31_nand2	A	spare_lane_3_4_31_nor2/Y
+spare_lane_3_4_31_nand2	B	spare_lane_3_4_30_nor2/Y
+spare_lane_3_4_31_mux2	A0	tie
+spare_lane_3_4_31_mux2	A1	spare_lane_3_4_31_nand2/Y
+spare_lane_3_4_31_mux2	S	g_lane[4].u_lane.saturate_enable/Q
+# lane 5
+spare_lane_5_09_nor2	A	g_lane[5].u_lane.rounded_i[18]/Q
+spare_lane_5_09_nor2	B	g_lane[5].u_lane.rounded_i[17]/Q
+spare_spine_07_nor2	A	g_lane[5].u_lane.rounded_q[18]/Q
+spare_spine_07_nor2	B	g_lane[5].u_lane.rounded_q[17]/Q
+spare_lane_5_09_nand2	A	spare_lane_5_09_nor2/Y
+spare_lane_5_09_nand2	B	spare_spine_07_nor2/Y
+spare_lane_5_09_mux2	A0	tie
+spare_lane_5_09_mux2	A1	spare_lane_5_09_nand2/Y
+spare_lane_5_09_mux2	S	g_lane[5].u_lane.saturate_enable/Q
+# west side
+spare_spine_19_nor2	A	spare_lane_0_1_36_mux2/X
+spare_spine_19_nor2	B	spare_lane_0_1_26_mux2/X
+spare_spine_19_mux2	A0	spare_spine_19_nor2/Y
+spare_spine_19_mux2	A1	tie
+spare_spine_19_mux2	S	spare_lane_2_02_mux2/X
+# east side
+spare_spine_22_nor2	A	spare_spine_41_mux2/X
+spare_spine_22_nor2	B	spare_lane_3_4_31_mux2/X
+spare_spine_22_mux2	A0	spare_spine_22_nor2/Y
+spare_spine_22_mux2	A1	tie
+spare_spine_22_mux2	S	spare_lane_5_09_mux2/X
+# status flag
+spare_spine_28_nand2	A	spare_spine_19_mux2/X
+spare_spine_28_nand2	B	spare_spine_22_mux2/X
+spare_spine_28_a21oi	A1	spare_spine_28_flop/Q
+spare_spine_28_a21oi	A2	_02982_
+spare_spine_28_a21oi	B1	spare_spine_28_nand2/Y
+spare_spine_28_inv	A	spare_spine_28_a21oi/Y
+spare_spine_28_flop	D	spare_spine_28_inv/Y
+spare_spine_28_flop	CLK	u_control.status[0]/CLK
+spare_spine_28_flop	RESET_B	u_control.status[0]/RESET_B
+spare_spine_28_flop	SCE	u_control.status[0]/SCE
+spare_spine_28_flop	SCD	u_control.status[0]/Q
+spare_spine_28_flop	chain	3 u_control.status[0]
+u_control.fit_enable[1]	SCD	spare_spine_28_flop/Q
+# read-back
+spare_spine_28_mux2	A0	spare_spine_28_flop/Q
+spare_spine_28_mux2	A1	_01902_
+spare_spine_28_mux2	S	_02982_
+u_control.response_data[3]	D	spare_spine_28_mux2/X
+# clock leaf
+u_control.response_data[2]	CLK	clknet_leaf_101_clk_core
--- a/tests/faults/clock_spare.tcl
+++ b/tests/faults/clock_spare.tcl
@@ -1,16 +1,33 @@
 read_db $::env(BLFF_DB)
 set block [ord::get_db_block]
 
-# FIRST SPARE FLOP
+# FIRST UNUSED SPARE FLOP
+# Revision 1.1 uses one spare flop, so the flop to clock is the first one
+# whose every input is still driven by a tie cell.
+proc tied {iterm} {
+  set net [$iterm getNet]
+  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
+    return 0
+  }
+  return [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]
+}
+
 set clocked ""
 foreach inst [$block getInsts] {
-  if {[string match spare_*_flop [$inst getName]]} {
+  if {![string match spare_*_flop [$inst getName]]} continue
+  set unused 1
+  foreach iterm [$inst getITerms] {
+    if {[$iterm isInputSignal] && ![tied $iterm]} {
+      set unused 0
+    }
+  }
+  if {$unused} {
     set clocked $inst
     break
   }
 }
 if {$clocked eq ""} {
-  puts "fault: no spare flop to clock"
+  puts "fault: no unused spare flop to clock"
   exit 1
 }
 
--- a/tests/faults/status_flag_reset.sh
+++ b/tests/faults/status_flag_reset.sh
@@ -0,0 +1,29 @@
+#!/usr/bin/env bash
+# Usage: tests/faults/status_flag_reset.sh NETLIST OUTPUT
+# OUTPUT may be NETLIST itself.
+set -eu
+netlist=$1
+output=$2
+if [ ! -s "$netlist" ]; then
+  echo "fault: no netlist at $netlist"
+  exit 1
+fi
+unreset=$(mktemp "$output.XXXXXX")
+trap 'rm -f "$unreset"' EXIT
+
+# The flop that drives status bit 3 takes a constant high on its reset pin.
+awk '/^ *sg13g2_sdf[a-z0-9_]+ / { cell = 1; text = "" }
+     cell { text = text $0 "\n"; if ($0 !~ /\);$/) next
+            if (text ~ /\.Q\(\\u_control\.status\[3\] \)/ && !done) {
+              sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)", text)
+              done = 1
+            }
+            printf "%s", text; cell = 0; next }
+     { print }
+     END { if (!done) exit 1 }' "$netlist" > "$unreset" || {
+  echo "fault: no flop drives status bit 3 in $netlist"
+  exit 1
+}
+
+mv "$unreset" "$output"
+echo "fault: the flop of status bit 3 in $netlist is never reset"
--- a/tests/reset_x/blff_reset_x_tb.sv
+++ b/tests/reset_x/blff_reset_x_tb.sv
@@ -1,4 +1,4 @@
-// Looks for unknown control outputs after both resets leave an unknown start.
+// Looks for unknown control outputs and status flags after both resets leave an unknown start.
 `timescale 1ns/1ps
 
 module blff_reset_x_tb;
@@ -154,20 +154,34 @@
   end
 
   // LINK TRAFFIC
+  // The idle passes before the traffic carry only status reads, whose flags
+  // must be known. Later reads can return flags raised by unknown SRAM data.
+  localparam logic [31:0] STATUS_READ = {4'h9, 20'd0, 8'h1C};
+
   int words_sent = 0;
   int words_received = 0;
+  bit first_idle = 1'b1;
+  int status_requests = 0;
+  int status_reads = 0;
 
   always @(posedge clk_tl) begin
     bit taken;
     taken = tl_in_valid === 1'b1 && tl_in_ready === 1'b1;
     if (taken) words_sent++;
-    if (tl_out_valid === 1'b1 && tl_out_ready) words_received++;
+    if (taken && first_idle) status_requests--;
+    if (tl_out_valid === 1'b1 && tl_out_ready) begin
+      words_received++;
+      if (first_idle && tl_out_data[31:16] === {4'h9, 4'h0, STATUS_READ[7:0]}) begin
+        status_reads++;
+        if ($isunknown(tl_out_data[15:0])) report_unknown("status", tl_out_data[7:0]);
+      end
+    end
     #(LINK_PERIOD / 4);
     if (taken || !tl_in_valid) begin
-      tl_in_valid = busy && ($urandom % 4 == 0);
-      tl_in_data = random_word();
+      tl_in_valid = first_idle ? status_requests > 0 : busy && ($urandom % 4 == 0);
+      tl_in_data = first_idle ? STATUS_READ : random_word();
     end
-    tl_out_ready = busy && ($urandom % 3 != 0);
+    tl_out_ready = first_idle || (busy && ($urandom % 3 != 0));
   end
 
   // RUN
@@ -206,16 +220,19 @@
     rst_tl_n = 1'b1;
     release_time = $realtime;
 
-    repeat (idle_passes * PASS_CYCLES) @(posedge clk_core);
+    repeat (PASS_CYCLES) @(posedge clk_core);
+    status_requests = 2;
+    repeat ((idle_passes - 1) * PASS_CYCLES) @(posedge clk_core);
+    first_idle = 1'b0;
     busy = 1'b1;
     repeat (busy_passes * PASS_CYCLES) @(posedge clk_core);
     busy = 1'b0;
     repeat (PASS_CYCLES) @(posedge clk_core);
     checking = 1'b0;
 
-    $display("asserted at %0.3f ns, released at %0.3f ns, %0d core and %0d link samples, %0d words in, %0d out, %0d corrections, %0d probe words, %0d unknown",
-             assert_time, release_time, core_samples, link_samples, words_sent, words_received, corrections, probe_words, unknowns);
-    if (unknowns > 0 || core_samples == 0 || link_samples == 0) begin
+    $display("asserted at %0.3f ns, released at %0.3f ns, %0d core and %0d link samples, %0d words in, %0d out, %0d status reads, %0d corrections, %0d probe words, %0d unknown",
+             assert_time, release_time, core_samples, link_samples, words_sent, words_received, status_reads, corrections, probe_words, unknowns);
+    if (unknowns > 0 || core_samples == 0 || link_samples == 0 || status_reads == 0) begin
       $display("reset_x: 0 passed, 1 failed");
       $error("unknown control outputs after reset");
     end else begin
--- a/tests/reset_x/run.sh
+++ b/tests/reset_x/run.sh
@@ -4,6 +4,8 @@
 set -u
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
+# A copy of the tests in the build takes tools/ from BLFF_TOOLS.
+tools=${BLFF_TOOLS:-$root/tools}
 build=$1
 shift
 netlist=
@@ -51,7 +53,7 @@
 for seed in "${seeds[@]}"; do
   log=$build/seed$seed.log
   start=$SECONDS
-  "$root/tools/simulate.sh" blff_reset_x_tb "$seed" "${mode[@]}" --threads 2 "${files[@]}" +seed="$seed" > "$log" 2>&1
+  "$tools/simulate.sh" blff_reset_x_tb "$seed" "${mode[@]}" --threads 2 "${files[@]}" +seed="$seed" > "$log" 2>&1
   status=$?
   if [ $status -eq 0 ] && grep -q "^reset_x: 1 passed, 0 failed" "$log"; then
     passed=$((passed + 1))
--- a/tests/scan/run.sh
+++ b/tests/scan/run.sh
@@ -5,6 +5,8 @@
 set -u
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
+# A copy of the tests in the build takes tools/ from BLFF_TOOLS.
+tools=${BLFF_TOOLS:-$root/tools}
 netlist=$1
 chain_list=$2
 build=$3
@@ -31,8 +33,36 @@
 fi
 
 # A chain list from another run of the stitch would not cover every flop.
-# The spare flops, whose pins are tied, are on no chain.
-flops=$(grep -E '^ *sg13g2_sdf[a-z0-9_]+ ' "$netlist" | grep -cv ' spare_')
+# The unused spare flops, whose inputs are all tied, are on no chain. A spare
+# flop that a metal-only change has connected is on one.
+flops=$(awk '
+  FNR == NR {
+    if (match($0, /\.L_(LO|HI)\([^)]+\)/)) {
+      tie = substr($0, RSTART + 6, RLENGTH - 7)
+      gsub(/ /, "", tie)
+      tied[tie] = 1
+    }
+    next
+  }
+  /^ *sg13g2_sdf[a-z0-9_]+ / { cell = $2; text = "" }
+  cell != "" {
+    text = text $0
+    if ($0 !~ /\);$/) next
+    unused = cell ~ /^spare_/
+    rest = text
+    while (match(rest, /\.[A-Z0-9_]+\([^)]*\)/)) {
+      pin = substr(rest, RSTART + 1, RLENGTH - 2)
+      rest = substr(rest, RSTART + RLENGTH)
+      split(pin, part, "(")
+      net = part[2]
+      gsub(/ /, "", net)
+      if (part[1] != "Q" && !(net in tied)) unused = 0
+    }
+    if (!unused) count++
+    cell = ""
+  }
+  END { print count + 0 }
+' "$netlist" "$netlist")
 if [ "$flops" -ne "$total" ]; then
   echo "scan: the chains hold $total flip-flops, the netlist $flops"
   exit 1
@@ -41,7 +71,7 @@
 # SHIFT
 log=$build/shift.log
 start=$SECONDS
-"$root/tools/simulate.sh" blff_scan_tb 1 --netlist --threads 2 \
+"$tools/simulate.sh" blff_scan_tb 1 --netlist --threads 2 \
   "$root/tests/scan/blff_scan_tb.sv" "$netlist" \
   +define+FUNCTIONAL \
   "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
