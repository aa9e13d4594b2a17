# SUPPLY CURRENT
# Usage: tclsh scripts/supply_current.tcl POWER_RUN SUPPLY_PINS TABLE
# Current of each supply net on the workload run, from a sign-off run of the
# power and ir checks, and its share over the TopMetal1 pin stripes. The
# current of a stripe is the sum over the vias from Metal5 into it, taken
# from the drop analysis.
package require json

lassign $argv run pins_table table

# POWER AND CORNER
set file [open $run/report.json]
set report [json::json2dict [read $file]]
close $file
set figures [dict get $report figures]
foreach key {power_mw macro_power_mw} {
  if {![dict exists $figures $key]} {
    error "$run/report.json has no figure $key"
  }
}
set power [dict get $figures power_mw]
set macro_power [dict get $figures macro_power_mw]

set corner ""
foreach item [dict get $report checks power items] {
  if {[dict get $item name] eq "total"} {
    regexp {corner (\S+)} [dict get $item text] -> corner
  }
}
if {![regexp {_(\d+)p(\d+)V_} $corner -> whole fraction]} {
  error "no corner with its supply in the power check of $run/report.json"
}
set volts [expr {double("$whole.$fraction")}]

set drops {}
foreach item [dict get $report checks ir items] {
  if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} continue
  if {![regexp {^([0-9.]+) % .*?([0-9.]+) mV} [dict get $item text] -> percent millivolts]} {
    error "unread drop of $net: [dict get $item text]"
  }
  dict set drops $net [list $percent $millivolts]
}
if {![dict size $drops]} {
  error "no drop in the ir check of $run/report.json"
}

# PIN STRIPES
# The centers of every stripe, rebuilt from the runs of the pin table.
set file [open $pins_table]
gets $file header
set stripes {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] net layer direction count pieces width pitch first last
  if {$layer ne "TopMetal1"} continue
  if {$direction ne "vertical"} {
    error "$net stripes on $layer are $direction; only vertical stripes are read"
  }
  for {set i 0} {$i < $count} {incr i} {
    set center [expr {$first + $i * ($pitch eq "" ? 0 : $pitch)}]
    dict lappend stripes $net [list $center [expr {$width / 2.0}]]
  }
}
close $file

# CURRENT PER STRIPE
set out [open $table w]
puts $out "net,volts,current_ma,cells_ma,srams_ma,stripes,stripe_min_ma,stripe_mean_ma,stripe_max_ma,drop_mv,drop_pct"
dict for {net centers} $stripes {
  if {![dict exists $drops $net]} {
    error "no drop figure for $net"
  }
  set name $run/ir/$net.current.csv
  set file [open $name]
  gets $file header
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    error "unknown columns in $name: $header"
  }
  set currents [lrepeat [llength $centers] 0.0]
  set vias 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {[lsort [list $layer0 $layer1]] ne {Metal5 TopMetal1}} continue
    set index -1
    for {set i 0} {$i < [llength $centers]} {incr i} {
      lassign [lindex $centers $i] center half
      if {abs($x0 - $center) <= $half} {
        set index $i
        break
      }
    }
    if {$index < 0} {
      error "via at $x0, $y0 of $net lies under no pin stripe"
    }
    lset currents $index [expr {[lindex $currents $index] + abs($current)}]
    incr vias
  }
  close $file
  if {!$vias} {
    error "$name holds no via into TopMetal1"
  }

  # The stripes must carry the whole current that the power check found.
  set total [expr {1000.0 * [tcl::mathop::+ {*}$currents]}]
  set expected [expr {$power / $volts}]
  if {abs($total - $expected) > 0.01 * $expected} {
    error [format "%s stripes carry %.2f mA, the power check gives %.2f mA" $net $total $expected]
  }

  set milliamps [lmap current $currents {expr {1000.0 * $current}}]
  lassign [dict get $drops $net] percent millivolts
  set row [list $net [format %.2f $volts] [format %.2f $expected] \
    [format %.2f [expr {($power - $macro_power) / $volts}]] [format %.2f [expr {$macro_power / $volts}]] \
    [llength $centers] [format %.3f [tcl::mathfunc::min {*}$milliamps]] \
    [format %.3f [expr {$total / [llength $centers]}]] [format %.3f [tcl::mathfunc::max {*}$milliamps]] \
    [format %.2f $millivolts] [format %.3f $percent]]
  puts $out [join $row ,]
  puts "Supply current [join $row {, }]"
}
close $out
