# CLOCK INSERTION DELAY OF ONE CORNER
# Only this corner's Liberty is loaded, since two corners in one session mix
# their latencies. The constraints are the timing models' own, without
# driving cells and derates, which the chip adds as it does to the models.
set corner $::env(BLFF_CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(BLFF_DB)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
read_spef $::env(BLFF_SPEF)
read_sdc $::env(BLFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A clock net left without parasitics, as with the SPEF of another layout,
# would count its wires as ideal.
sta::with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "unread line of the parasitic report: $line"
  }
  if {[llength [get_property $driver clocks]]} {
    error "the clock net driven by $name has no parasitics"
  }
}

# MACRO MASTERS
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
if {![llength $macros]} {
  error "no macro master in the database"
}

# ARRIVALS
# Every clock must reach registers, and every SRAM must be reached by a clock,
# or the table would leave sinks out.
set lines {}
set clocked_macros {}
foreach clock {clk_core clk_tl} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no arrival at [get_full_name $pin]"
    }
    set instance [get_property $pin instance]
    if {[get_property $instance ref_name] in $macros} {
      lappend srams $arrival
      lappend clocked_macros [get_full_name $instance]
    } else {
      lappend registers $arrival
    }
  }
  if {![llength $registers]} {
    error "$clock reaches no register at $corner"
  }
  foreach sinks {registers srams} {
    set values [set $sinks]
    if {![llength $values]} {
      lappend lines [list $clock $corner $sinks 0 {} {} {}]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [list $clock $corner $sinks [llength $values] \
      [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$values]]]
  }
}

if {![llength $clocked_macros]} {
  error "no clock reaches an SRAM at $corner"
}
set unclocked {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macros && [get_full_name $cell] ni $clocked_macros} {
    lappend unclocked [get_full_name $cell]
  }
}
if {[llength $unclocked]} {
  error "no clock reaches the SRAMs $unclocked at $corner"
}

# TABLE
set file [open $::env(BLFF_TABLE) w]
foreach line $lines {
  puts $file [join $line ,]
  puts [format "Insertion %-8s %-16s %-9s %5s pins, min %6s, mean %6s, max %6s ns" {*}$line]
}
close $file
