diff -ru a/scripts/check_floorplan.tcl b/scripts/check_floorplan.tcl
--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -401,8 +401,50 @@
   fault "[dict size $chained] of $flops flip-flops are on the chains"
 }
 
+# ECO CONNECTIONS
+# Revision 3.1 connects spare cells. Its connection table gives each spare
+# pin that the ECO connected with its net, and the check holds the database
+# to it.
+set connected {}
+if {[info exists ::env(BLFF_ECO_CONNECTIONS)]} {
+  if {[catch {open $::env(BLFF_ECO_CONNECTIONS)} table]} {
+    fault "connection table: $table"
+  } else {
+    set lines [split [read $table] \n]
+    close $table
+    if {[lindex $lines 0] ne "instance\tmaster\tpin\tnet"} {
+      fault "connection table: no header"
+    }
+    foreach line [lrange $lines 1 end] {
+      if {$line eq ""} continue
+      set fields [split $line \t]
+      if {[llength $fields] != 4} {
+        fault "connection table: unparsed line '$line'"
+        continue
+      }
+      lassign $fields name master pin net_name
+      set inst [$block findInst $name]
+      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
+      if {$iterm eq "NULL"} {
+        fault "connection table: no pin $pin on $name"
+        continue
+      }
+      set net [$iterm getNet]
+      if {$net eq "NULL" || [$net getName] ne $net_name} {
+        fault "$name pin $pin is not on $net_name"
+        continue
+      }
+      dict set connected $name $pin 1
+    }
+    if {![dict size $connected]} {
+      fault "connection table: no connection"
+    }
+  }
+}
+
 # SPARE CELLS
-# Every spare cell is fixed, and each of its inputs is driven by a tie cell.
+# Every spare cell is fixed, and each of its inputs is driven by a tie cell
+# unless the ECO connected it.
 set spares 0
 set tied 0
 foreach inst [$block getInsts] {
@@ -413,10 +455,12 @@
   }
   foreach iterm [$inst getITerms] {
     if {![$iterm isInputSignal]} continue
+    set pin [[$iterm getMTerm] getName]
+    if {[dict exists $connected [$inst getName] $pin]} continue
     set net [$iterm getNet]
     set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
     if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
-      fault "spare [$inst getName] pin [[$iterm getMTerm] getName] is not tied"
+      fault "spare [$inst getName] pin $pin is not tied"
     } else {
       incr tied
     }
@@ -425,7 +469,7 @@
 if {!$spares} {
   fault "no spare cells"
 }
-puts "Floorplan: $spares spare and tie cells, $tied inputs tied"
+puts "Floorplan: $spares spare and tie cells, $tied inputs tied, [dict size $connected] cells connected by the ECO"
 
 foreach text $faults {
   puts "Floorplan: $text"
