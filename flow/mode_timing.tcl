# TIMING OF ONE MODE AND CORNER
# The final layout with one corner's Liberty and parasitics, and the
# constraints of one mode, as sign-off times it. The port delays count from
# the register nearest the mean clock arrival of the loaded corner, so each
# corner has a session of its own.
set mode $::env(BLFF_MODE)
set corner $::env(BLFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(BLFF_DB)
read_spef $::env(BLFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BLFF_PERIOD_SDC)
read_sdc constraints/blff_$mode.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS BY KIND
set asynchronous [all_registers -async_pins]
set is_asynchronous {}
foreach pin $asynchronous {
  dict set is_asynchronous [get_full_name $pin] 1
}
set data {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $is_asynchronous [get_full_name $pin]]} {
    lappend data $pin
  }
}
set kinds [list "registers and macros" $data outputs [all_outputs] "asynchronous pins" $asynchronous]

# WORST SLACK
set report [open $::env(BLFF_REPORT) w]
set summary [format "%s %s: setup %+.3f ns, hold %+.3f ns" $mode $corner [worst_slack -max] [worst_slack -min]]
puts $summary
puts $report $summary
foreach {delay check} {max setup min hold} {
  foreach {kind pins} $kinds {
    set path_end [lindex [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
      set line [format "%s %s: %s at %s: none" $mode $corner $check $kind]
    } else {
      set line [format "%s %s: %s at %s %+.3f ns, %s -> %s" $mode $corner $check $kind [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    puts $line
    puts $report $line
  }
}

# WORST PATHS
# Ten of each path group, in one list by slack.
foreach {delay check} {max setup min hold} {
  puts $report "\n$check"
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack] {
    lappend paths [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach path [lsort -real -index 0 $paths] {
    puts $report [format "%8.3f %s -> %s" {*}$path]
  }
}
close $report
