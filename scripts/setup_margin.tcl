set mode func
set corner $::env(BLFF_CORNER)
set limit $::env(BLFF_LIMIT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
read_db $::env(BLFF_DB)
read_spef $::env(BLFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BLFF_PERIOD_SDC)
read_sdc constraints/blff_$mode.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS NEAR ZERO SETUP SLACK
# One path to each endpoint whose worst late check (setup, recovery or a
# bound) has less than the limit of slack.
set report [open $::env(BLFF_REPORT) w]
puts $report "endpoint\tslack_ns\tstartpoint\tclock"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $limit -sort_by_slack] {
  set clock [get_property $path_end endpoint_clock]
  puts $report [format "%s\t%.4f\t%s\t%s" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [expr {$clock eq "" ? "none" : [get_name $clock]}]]
  incr count
}
close $report
puts [format "Setup margin: period %s ns, %s: %d endpoints under %s ns, worst %+.4f ns" \
  $core_period $corner $count $limit [worst_slack -max]]
