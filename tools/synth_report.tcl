# tclsh tools/synth_report.tcl BUILD_DIR
lassign $argv build

proc sections {path} {
  set file [open $path]
  set found {}
  set name ""
  foreach line [split [read $file] \n] {
    if {[regexp {^=== (.*) ===$} $line -> name]} {
      dict set found $name {}
    } elseif {$name ne "" && [regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell]} {
      dict set found $name $cell [list $count $area]
    }
  }
  close $file
  return $found
}

set flat [dict get [sections $build/cell_usage.txt] blff]
set totals {cells 0 area 0.0 buffers 0 buffer_area 0.0 flops 0 gates 0 macros 0 macro_area 0.0}
dict for {cell figures} $flat {
  lassign $figures count area
  if {$cell eq "cells"} continue
  if {[string match RM_IHPSG13_* $cell]} {
    dict incr totals macros $count
    dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
    continue
  }
  dict incr totals cells $count
  dict set totals area [expr {[dict get $totals area] + $area}]
  if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
    dict incr totals buffers $count
    dict set totals buffer_area [expr {[dict get $totals buffer_area] + $area}]
  }
  if {[string match sg13g2_*df* $cell]} {
    dict incr totals flops $count
  }
  if {[string match sg13g2_*lgcp* $cell]} {
    dict incr totals gates $count
  }
}

# sg13g2_dfrbpq_1 is 48.9888 um2 and its scan twin sg13g2_sdfrbpq_1 63.504 um2.
set scan_area [expr {[dict get $totals area] + [dict get $totals flops] * (63.504 - 48.9888)}]
set file [open $build/synth.log]
set log [read $file]
close $file
regexp -line {FLOW-040\] (.*)$} $log -> estimate

puts "Synthesis of blff at slow_1p08V_125C, clk_core 7.2727 ns"
puts ""
puts [format "%-38s %10d" "standard cells" [dict get $totals cells]]
puts [format "%-38s %10d" "standard cells without buffers" [expr {[dict get $totals cells] - [dict get $totals buffers]}]]
puts [format "%-38s %10d" "flip-flops" [dict get $totals flops]]
puts [format "%-38s %10d" "clock gates" [dict get $totals gates]]
puts [format "%-38s %10d" "macros" [dict get $totals macros]]
puts [format "%-38s %10.0f um2" "standard-cell area" [dict get $totals area]]
puts [format "%-38s %10.0f um2" "standard-cell area without buffers" [expr {[dict get $totals area] - [dict get $totals buffer_area]}]]
puts [format "%-38s %10.0f um2" "standard-cell area with scan flip-flops" $scan_area]
puts [format "%-38s %10.0f um2" "macro area" [dict get $totals macro_area]]
puts [format "%-38s %10.0f um2" "total area with scan flip-flops" [expr {$scan_area + [dict get $totals macro_area]}]]
puts ""
puts "Estimate: $estimate"

if {[file exists $build/hierarchy/cell_usage.txt]} {
  puts ""
  puts "By module, from a second run that keeps the modules of the top"
  puts "(cells and area of one instance, macros included, submodules not):"
  dict for {module cells} [sections $build/hierarchy/cell_usage.txt] {
    if {$module eq "design hierarchy" || ![dict exists $cells cells]} continue
    lassign [dict get $cells cells] count area
    puts [format "  %-36s %8d %12.0f um2" $module $count $area]
  }
}
