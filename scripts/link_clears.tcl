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

# SAMPLING WINDOW
# A fall of rst_core_n is taken at a clk_tl edge only if it reaches stage 2's
# D a setup time before the clock reaches the flop. A fall less than this
# window before the edge at the clock port is taken one edge later.
set window ""
foreach side {u_link_in u_link_out} {
  set flop [get_cells "$side.u_tl_reset_sync.stage2*"]
  set path [lindex [find_timing_paths -path_delay max -fall_from [get_ports rst_core_n] -to [get_pins -of_objects $flop -filter "name==D"]] 0]
  if {$path eq ""} {
    error "Link clears: no path from rst_core_n to $side's stage 2"
  }
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set setup [expr {$core_period - [get_property $path required]}]
  set latency [get_property [get_pins -of_objects $flop -filter "name==CLK"] arrival_min_rise]
  set side_window [expr {$delay + $setup - $latency}]
  puts [format "Link clears: %s %s rst_core_n falls to stage 2 in %.3f ns, setup %.3f ns, clock at %.3f ns, window %.3f ns" \
    $corner $side $delay $setup $latency $side_window]
  if {$window eq "" || $side_window > $window} {
    set window $side_window
  }
}

# BOUNDS OF THE RESET PINS
# Both pins' paths into the synchronizers against their maximum delays.
set stages_d [get_pins {u_link_in.u_tl_reset_sync.stage?*/D u_link_out.u_tl_reset_sync.stage?*/D}]
set stages_clear [get_pins {u_link_in.u_tl_reset_sync.stage?*/RESET_B u_link_out.u_tl_reset_sync.stage?*/RESET_B}]
foreach {port pins} [list rst_core_n $stages_d rst_tl_n $stages_clear] {
  set path [lindex [find_timing_paths -path_delay max -from [get_ports $port] -to $pins] 0]
  if {$path eq ""} {
    error "Link clears: no path from $port to the synchronizers"
  }
  puts [format "Link clears: %s %s to the synchronizers, slack %+.3f ns at %s" $corner $port [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
puts [format "Link clears: %s corner, worst setup %+.3f ns, worst hold %+.3f ns, sampling window %.3f ns" $corner $worst_max $worst_min $window]
if {$worst_max < 0 || $worst_min < 0} {
  error "Link clears: a reset at the link outputs misses its budget"
}
