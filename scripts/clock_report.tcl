# CLOCK TREE REPORT
# Latency and clock-pin slew of the registers and the SRAM clock pins of a
# saved step, at one corner (BLFF_CORNER: slow, typ or fast), with the clocks
# propagated and wires estimated from the placement. The offset of an SRAM is
# how much earlier its clock pin sees the edge than the mean register.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner [expr {[info exists ::env(BLFF_CORNER)] ? $::env(BLFF_CORNER) : "typ"}]
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(BLFF_DB)

set ::clock_tree_built 1
read_sdc constraints/blff_flow.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
estimate_parasitics -placement

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# REGISTERS
set register_mean {}
foreach clock {clk_core clk_tl} {
  set arrivals {}
  set slews {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  dict set register_mean $clock [mean $arrivals]
  puts [format "Clock %s at %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, worst slew %.0f ps" \
    $clock $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [mean $arrivals] [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
}

# SRAM CLOCK PINS
set offsets {}
foreach cell [get_cells -hierarchical *u_macro] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set offset [expr {[dict get $register_mean clk_core] - $arrival}]
    lappend offsets $offset
    puts [format "SRAM %-45s latency %.3f ns, offset %.3f ns, slew %.0f ps" [get_full_name $pin] $arrival $offset \
      [expr {1000 * [get_property $pin slew_max_rise]}]]
  }
}
puts [format "SRAM clock offset at %s: %.3f to %.3f ns, mean %.3f ns" $corner \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets]]
