# NEW PATHS OF REVISION 3.1
# Slack at every macro memory enable, the scan_en paths into the clock gates
# and the enable muxes, the macros' clock arrival against the registers' mean
# and the loads of the nets that the ECO touched, for one mode and corner.
# Without BLFF_SPEF the wires are estimated from placement, which serves
# before the new nets are routed.
set mode $::env(BLFF_MODE)
set corner $::env(BLFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(BLFF_DB)
if {[info exists ::env(BLFF_SPEF)] && $::env(BLFF_SPEF) ne ""} {
  read_spef $::env(BLFF_SPEF)
  set wires extracted
} else {
  source flow/wire_rc.tcl
  estimate_parasitics -placement
  set wires estimated
}

set ::clock_tree_built 1
read_sdc $::env(BLFF_PERIOD_SDC)
read_sdc constraints/blff_$mode.sdc
set_propagated_clock [all_clocks]
set head "$mode $corner:"

proc worst {delay args} {
  set path_end [lindex [find_timing_paths -path_delay $delay {*}$args -sort_by_slack] 0]
  if {$path_end eq ""} {
    return "none"
  }
  return [format "%+.3f ns from %s" [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
}

# MEMORY ENABLES
set enables {}
set clocks {}
foreach cell [get_cells -hierarchical *u_macro] {
  foreach name {A_MEN B_MEN A_CLK B_CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin eq ""} continue
    if {[string match *MEN $name]} {
      lappend enables $pin
    } else {
      lappend clocks $pin
    }
  }
}
if {[llength $enables] != 15} {
  error "ECO paths: [llength $enables] memory enables found, not 15"
}
foreach pin $enables {
  puts "$head enable [get_full_name $pin] setup [worst max -to $pin], hold [worst min -to $pin] ($wires wires)"
}

# SCAN_EN PATHS
# Shift mode leaves scan_en free; functional mode holds it low, so it has no
# paths there.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == SCE"]
set selects {}
foreach pin $enables {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  while {[string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  set select [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/S]
  if {$select ne "" && [string match spare_* [get_full_name $select]]} {
    lappend selects $select
  }
}
puts "$head scan_en to [llength $gate_enables] gate enables: setup [worst max -from [get_ports scan_en] -to $gate_enables], hold [worst min -from [get_ports scan_en] -to $gate_enables]"
if {[llength $selects]} {
  puts "$head scan_en through [llength $selects] enable mux selects: setup [worst max -from [get_ports scan_en] -through $selects], hold [worst min -from [get_ports scan_en] -through $selects]"
}
puts "$head test_mode to gate enables: setup [worst max -from [get_ports test_mode] -to $gate_enables]"

# MACRO CLOCKS
# Sign-off holds registers on port paths within 3% of the period or 500 ps,
# whichever is more, of the registers' mean arrival once macros are among them.
set mean [mean_clock_arrival clk_core]
set period [get_property [get_clocks clk_core] period]
set allowance [expr {max(0.03 * $period, 0.5)}]
foreach pin $clocks {
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  puts [format "%s clock %s at %.3f ns, mean of the registers %.3f ns, %.3f ns early against %.3f allowed" $head \
    [get_full_name $pin] $arrival $mean [expr {$mean - $arrival}] $allowance]
}

# TOUCHED NETS
# Loads, capacitance and worst slew of every listed net that is in the design.
if {[info exists ::env(BLFF_NETS)]} {
  set list [open $::env(BLFF_NETS)]
  foreach name [split [string trim [read $list]] \n] {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
      puts "$head net $name: not in the design"
      continue
    }
    set pins [get_pins -of_objects $net]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    set slew 0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts [format "%s net %s: %d loads, %.4f pF, worst slew %.3f ns" $head $name $loads [get_property $net capacitance] $slew]
  }
  close $list
}

# ELECTRICAL
puts "$head slew, capacitance and fanout violations follow"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# OTHER LOADS OF THE ENABLE NETS
# The muxes lengthen the old enable nets, which also drive read enables,
# registers and scan hops. BLFF_ENABLE_NETS lists those nets by name, so
# that the base layout and the ECO layout are timed alike.
if {[info exists ::env(BLFF_ENABLE_NETS)]} {
  set list [open $::env(BLFF_ENABLE_NETS)]
  foreach name [split [string trim [read $list]] \n] {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
      error "ECO paths: no enable net $name"
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match spare_* [get_full_name $pin]]} continue
      puts [format "%s load %s of %s: setup %s, hold %s, slew %.3f ns" $head [get_full_name $pin] $name \
        [worst max -to $pin] [worst min -to $pin] [get_property $pin slew_max]]
    }
  }
  close $list
}

# CORE RESET
# The core reset clears the enable registers, and its clear reaches the
# enables through their muxes. The clear arcs are timed only here, since they
# change every other figure above.
if {$mode eq "func"} {
  set sta_preset_clear_arcs_enabled 1
  set release [get_cells {u_core_reset.stage3$_DFF_P_}]
  foreach pin $enables {
    puts "$head core reset clear to [get_full_name $pin]: setup [worst max -from $release -to $pin], hold [worst min -from $release -to $pin]"
  }
}
