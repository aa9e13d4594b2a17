# TIMING SUMMARY
# Setup and hold at each corner, the cell area, and the worst paths of the
# stage named by ::report_stage, for the run notes.
set report [open $::env(REPORTS_DIR)/$::report_stage.timing.rpt w]
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%s: setup wns %.3f ns, tns %.2f ns; hold wns %.3f ns, tns %.2f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
set cells 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
lappend lines [format "standard cells: %d, %.0f um2" $cells $area]
foreach line $lines {
  puts "$::report_stage: $line"
  puts $report $line
}

# WORST PATHS
# Slack, logic depth, start and end: setup at the slow corner, hold at the
# fast one.
foreach {corner delay count} {slow max 30 fast min 15} {
  puts $report "\n$corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
  foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count $count -sort_by_slack] {
    set depth 0
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    puts $report [format "%8.3f %3d %s -> %s" [get_property $path_end slack] $depth \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
close $report
