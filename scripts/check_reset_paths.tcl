# CORE RESET PATHS TO THE MACRO PINS
# The core reset reaches the registers that drive the SRAM pins through their
# asynchronous clears, just after the edge that asserts it, while the macros
# are clocked about 1.0 ns ahead of the registers. The timer leaves clear and
# preset arcs out of data paths by default, so these paths are timed here,
# one mode and one corner a session, with the final layout and sign-off's
# parasitics.
#
# Hold is judged on every macro pin, because an access may be in flight at
# the edge that asserts the reset. Setup is judged at the next edge on every
# pin as well. The macro's Liberty conditions every pin's window but the
# enable's on the port's memory enable, and that condition is not taken:
# each pin must meet its window whatever the enable does. The enables must
# still come out low in reset.
set mode $::env(BLFF_MODE)
set corner $::env(BLFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set macro_libs [list $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(BLFF_DB)
read_spef $::env(BLFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BLFF_PERIOD_SDC)
read_sdc constraints/blff_$mode.sdc
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

# PLANTED FAULT
# The fault target slows the core reset's first net by this much.
set planted [expr {[info exists ::env(BLFF_RESET_DELAY)] ? $::env(BLFF_RESET_DELAY) : 0}]
if {$planted > 0} {
  set source [get_pins {u_core_reset.stage3$_DFF_P_/Q}]
  foreach load [get_pins -of_objects [get_nets -of_objects $source] -filter "direction==input"] {
    set_assigned_delay -net -from $source -to $load $planted
  }
  puts "planted: $planted ns on the core reset's first net"
}

# MACRO PINS AND CLEARS
set macros [get_cells -filter "ref_name=~RM_IHPSG13*"]
set inputs [get_pins -of_objects $macros -filter "direction==input"]
set clears [get_pins -of_objects [all_registers] -filter "lib_pin_name==RESET_B"]
if {[llength $macros] != 8} { error "found [llength $macros] macros, expected 8" }

proc worst_paths {delay} {
  global clears inputs
  set slack {}
  foreach path [find_timing_paths -path_delay $delay -through $clears -to $inputs -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slack [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $path]
  }
  return $slack
}

set setup [worst_paths max]
set hold [worst_paths min]
# Shift mode takes the reset from its pin, whose hold the constraints leave
# out, so only its bound on the delay is judged there.
if {[dict size $setup] == 0} { error "no core reset path reaches a macro pin" }
if {[dict size $hold] == 0 && $mode ne "shift"} { error "no core reset path reaches a macro pin for hold" }

# ENABLES IN RESET
# Each enable's registers are held at their reset value, which is 0 for every
# flop of this netlist, and the enable must come out low. A register counts
# only if the same reset clears it, so its clear must be fed from a launch
# point of the paths above and not be tied.
proc launch_point {pin} {
  regsub {/[^/]+$} [get_full_name $pin] {} name
  return $name
}

set launches {}
dict for {name entry} $setup {
  dict set launches [launch_point [get_property [lindex $entry 1] startpoint]] 1
}

set reset_by_launch {}
foreach macro $macros {
  foreach side {A B} {
    set pin [get_pins -quiet [get_full_name $macro]/${side}_MEN]
    if {$pin eq ""} continue
    set cleared 1
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set cell [get_cells -of_objects $start]
      set master [get_property $cell ref_name]
      if {$master ne "sg13g2_sdfrbpq_1"} { error "[get_full_name $pin] is fed by $master" }
      set clear [get_pins [get_full_name $cell]/RESET_B]
      set from [lmap source [get_fanin -to $clear -startpoints_only -flat] { launch_point $source }]
      if {[sta::pin_sim_logic_value $clear] eq "1" || ![llength [lmap name $from { if {[dict exists $launches $name]} { set name } else continue }]]} {
        puts "[get_full_name $pin]: [get_full_name $cell] is not cleared by the core reset"
        set cleared 0
      }
      set_case_analysis 0 [get_pins [get_full_name $cell]/Q]
    }
    dict set reset_by_launch [get_full_name $pin] $cleared
  }
}
set enable_low {}
dict for {name cleared} $reset_by_launch {
  dict set enable_low $name [expr {$cleared && [sta::pin_sim_logic_value [get_pins $name]] eq "0"}]
}
unset_case_analysis [get_pins -of_objects [all_registers] -filter "lib_pin_name==Q"]
puts [format "%s %s: %d of %d memory enables low in reset" $mode $corner \
        [llength [lsearch -all [dict values $enable_low] 1]] [dict size $enable_low]]

# VERDICT
set report [open $::env(BLFF_REPORT) w]
set failed 0
set worst_setup ""
set worst_hold ""
foreach {check table} [list setup $setup hold $hold] {
  dict for {name entry} $table {
    lassign $entry slack path
    set verdict [expr {$slack < 0 ? "miss" : "ok"}]
    if {$verdict eq "miss"} { incr failed }
    set line [format "%s %s %s %+.3f ns %s: %s" $mode $corner $check $slack $name $verdict]
    if {$slack < 0} { puts $line }
    puts $report $line
    set worst_name [expr {$check eq "setup" ? "worst_setup" : "worst_hold"}]
    if {[set $worst_name] eq "" || $slack < [lindex [set $worst_name] 0]} { set $worst_name [list $slack $name $path] }
  }
}
foreach {check worst delay} [list setup $worst_setup max hold $worst_hold min] {
  if {$worst eq ""} {
    puts "$mode $corner: worst $check none"
    puts $report "worst $check none"
    continue
  }
  lassign $worst slack name path
  puts [format "%s %s: worst %s %+.3f ns at %s, from %s" $mode $corner $check $slack $name \
          [get_full_name [get_property $path startpoint]]]
  puts $report [format "worst %s %+.3f ns at %s" $check $slack $name]
}
puts [format "%s %s: %d setup and %d hold endpoints, %d misses" $mode $corner \
        [dict size $setup] [dict size $hold] $failed]
close $report
report_checks -path_delay max -through $clears -to $inputs -format full_clock_expanded -digits 3
set low [llength [lsearch -all [dict values $enable_low] 1]]
if {$low != [dict size $enable_low]} { error "[expr {[dict size $enable_low] - $low}] memory enables are not low in reset" }
if {$failed} { error "$failed core reset paths miss a macro window" }
