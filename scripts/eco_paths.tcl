# NEW PATHS OF REVISION 1.1
# Worst setup and hold slack into the flag flop, response bit 3 and the
# flop's scan successor, and from the flag flop, for one mode and corner.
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
read_sdc constraints/blff_$mode.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS
# The changes list names every pin that the ECO connected.
set changes [open $::env(BLFF_CHANGES)]
gets $changes
set pins {}
while {[gets $changes line] >= 0} {
  lassign [split $line \t] instance master pin
  set object [get_pins -quiet "[string map {\\ {}} $instance]/$pin"]
  if {$object ne "" && [get_property $object direction] eq "input" && [lsearch -exact $pins $object] < 0} {
    lappend pins $object
  }
}
close $changes
if {![llength $pins]} {
  error "no pin of the changes list found"
}

foreach {delay check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $delay -to $pins -sort_by_slack] 0]
  if {$worst eq ""} {
    puts [format "%s %s: %s on new connections: none" $mode $corner $check]
    continue
  }
  puts [format "%s %s: %s on new connections %+.3f ns, %s -> %s" $mode $corner $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# The longest new paths start in the lanes' rounding stages.
set lanes [get_nets -quiet eco_lane*_saturated]
if {![llength $lanes]} {
  error "no lane event net found"
}
foreach {delay check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $delay -through $lanes -sort_by_slack] 0]
  puts [format "%s %s: %s from the lanes %+.3f ns, %s -> %s, arrival %.3f ns" $mode $corner $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [get_property $worst arrival]]
}
