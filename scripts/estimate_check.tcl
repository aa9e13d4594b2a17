# WIRE ESTIMATE AGAINST EXTRACTION
# One layout at the slow corner with one source of wire parasitics:
#   BLFF_PARASITICS=global_routing or placement, with BLFF_RC naming the RC file
#   BLFF_PARASITICS=spef, with BLFF_SPEF naming an extraction of the same layout
# BLFF_GRADE picks the clk_core period (137.5 or 150), BLFF_MODE the
# constraints (flow, the layout's own, or func, as sign-off times them).
# Run from the repository root.
foreach name {BLFF_DB BLFF_PARASITICS BLFF_GRADE BLFF_MODE BLFF_REPORT} {
  if {![info exists ::env($name)]} {
    error "Estimate: $name is not set"
  }
}
set parasitics $::env(BLFF_PARASITICS)
set grade $::env(BLFF_GRADE)
set mode $::env(BLFF_MODE)

# LIBERTY AND LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(BLFF_DB)

# CONSTRAINTS
# The layout's constraints read the 137.5 MHz period file themselves. For the
# 150 MHz grade a copy that reads the grade's period file is timed instead.
set period_file [dict get {137.5 constraints/blff_period.sdc 150 constraints/blff_150_period.sdc} $grade]
set ::clock_tree_built 1
if {$mode eq "flow"} {
  set file [open constraints/blff_flow.sdc]
  set text [read $file]
  close $file
  if {[regsub -line {^source constraints/blff_period\.sdc$} $text "source $period_file" text] != 1} {
    error "Estimate: constraints/blff_flow.sdc does not read constraints/blff_period.sdc"
  }
  set sdc_copy [file rootname $::env(BLFF_REPORT)].sdc
  set file [open $sdc_copy w]
  puts -nonewline $file $text
  close $file
  read_sdc $sdc_copy
} elseif {$mode eq "func"} {
  read_sdc $period_file
  read_sdc constraints/blff_func.sdc
} else {
  error "Estimate: BLFF_MODE is flow or func, not $mode"
}
set_propagated_clock [all_clocks]

# WIRES
if {$parasitics eq "spef"} {
  read_spef $::env(BLFF_SPEF)
  set source [file tail $::env(BLFF_SPEF)]
} elseif {$parasitics in {global_routing placement}} {
  source $::env(BLFF_RC)
  if {[info exists ::env(BLFF_ESTIMATE_SPEF)]} {
    estimate_parasitics -$parasitics -spef_file $::env(BLFF_ESTIMATE_SPEF)
  } else {
    estimate_parasitics -$parasitics
  }
  set source "$parasitics estimate, [file tail $::env(BLFF_RC)]"
} else {
  error "Estimate: BLFF_PARASITICS is global_routing, placement or spef, not $parasitics"
}

# WORST SETUP
set report [open $::env(BLFF_REPORT) w]
set summary [format "%s %s MHz %s: setup %+.3f ns, tns %.3f ns (%s)" $mode $grade [file tail $::env(BLFF_DB)] \
  [worst_slack -max] [total_negative_slack -max] $source]
puts $summary
puts $report $summary

# SETUP BY ENDPOINT
# Every register, macro and output endpoint with its worst slack, so that
# sessions can be compared endpoint by endpoint. The twenty worst are printed.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 3.0] {
  lappend endpoints [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]]]
}
set endpoints [lsort -real -index 0 $endpoints]
puts $report "\nendpoint\tslack_ns\tstartpoint"
foreach endpoint $endpoints {
  puts $report [format "%s\t%.4f\t%s" [lindex $endpoint 1] [lindex $endpoint 0] [lindex $endpoint 2]]
}
foreach endpoint [lrange $endpoints 0 19] {
  puts [format "setup %8.3f %s" [lindex $endpoint 0] [lindex $endpoint 1]]
}

# OUTPUT TRANSITIONS
# Slew at each output pin and the wire capacitance of its net.
puts $report "\noutput\tslew_ns\tslack_ns\twire_pf\tdriver"
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set slew [get_property $port slew_max]
  set slack [get_property $port slack_max]
  set wire [get_property [get_nets -of_objects $port] wire_capacitance]
  lappend outputs [list $name $slew $slack $wire [get_full_name $pin]]
}
foreach output [lsort -real -decreasing -index 1 $outputs] {
  puts $report [format "%s\t%.4f\t%.4f\t%.5f\t%s" {*}$output]
}
foreach output [lrange [lsort -real -decreasing -index 1 $outputs] 0 4] {
  puts [format "output %-20s slew %.3f ns, wire %.4f pF" [lindex $output 0] [lindex $output 1] [lindex $output 3]]
}
close $report
