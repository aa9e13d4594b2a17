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
read_sdc constraints/blff_func.sdc
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

# LINK SIDE'S RESET AT ITS OUTPUTS
# A reset reaches tl_in_ready and tl_out_valid from the second stage of the
# link side's synchronizers, at a clk_tl edge: straight through the ready
# logic, and through the clear of tl_out_valid's register. Both must arrive
# within the ports' output budget after that edge and not before it.
set stages [get_pins {u_link_in.u_tl_reset_sync.stage2*/CLK u_link_out.u_tl_reset_sync.stage2*/CLK}]
if {[llength $stages] != 2} {
  error "Link clears: [llength $stages] synchronizer stages found, not 2"
}
set worst_max ""
set worst_min ""
foreach port {tl_in_ready tl_out_valid} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -from $stages -to [get_ports $port]] 0]
    if {$path eq ""} {
      error "Link clears: no timed path from the synchronizers to $port"
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "Link clears: %s %s %s slack %+.3f ns from %s" $corner $port $delay $slack $start]
    set worst [expr {$delay eq "max" ? "worst_max" : "worst_min"}]
    if {[set $worst] eq "" || $slack < [set $worst]} {
      set $worst $slack
    }
  }
}
puts [format "Link clears: %s corner, worst setup %+.3f ns, worst hold %+.3f ns" $corner $worst_max $worst_min]
if {$worst_max < 0 || $worst_min < 0} {
  error "Link clears: a reset at the link outputs misses its budget"
}
