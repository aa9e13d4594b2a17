# Usage: tclsh tests/faults/lef_moved_pin.tcl SOURCE_LEF DESTINATION_LEF
# Moves the shape of cor_out_data[3] one Metal3 track (0.42 um) up the east
# edge, which the LEF check must report.
lassign $argv source destination
set pin {cor_out_data[3]}
set step 0.42

set file [open $source]
set lines [split [read $file] \n]
close $file

set inside 0
set moved 0
set output {}
foreach line $lines {
  if {[string trim $line] eq "PIN $pin"} {
    set inside 1
  } elseif {[string trim $line] eq "END $pin"} {
    set inside 0
  } elseif {$inside && !$moved && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%s %.3f %s %.3f%s" $head $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}] $tail]
    set moved 1
  }
  lappend output $line
}
if {!$moved} {
  puts "no shape of $pin in $source"
  exit 1
}

set file [open $destination w]
puts -nonewline $file [join $output \n]
close $file
puts "fault: moved $pin by $step um in y"
