# UNCONSTRAINED ENDPOINTS
# The flow stops on any endpoint that no constraint reaches. Detailed
# placement sources the platform's setRC.tcl by name, so the fitted wire
# values are read again before the estimate.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_constraints.rpt
check_setup -verbose > $report
set file [open $report]
set text [read $file]
close $file
puts $text
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
  error "Timing: $count unconstrained endpoints, listed in $report"
}

# WORST PATHS
# Start, end, slack and logic depth (cells between the two registers or
# ports) of the worst setup paths, for the run record.
set file [open $::env(REPORTS_DIR)/3_worst_paths.rpt w]
puts $file [format "wns %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
  set pins [[$path_end path] pins]
  set depth 0
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts $file [format "%8.3f %3d %s -> %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $file
