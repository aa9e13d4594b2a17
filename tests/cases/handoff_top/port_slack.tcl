# PORT SLACK OF ONE VIEW, MODE AND CORNER
# The block is read either as its timing model (view model) or as its final
# netlist with the corner's parasitics (view flat), inside the same top and
# under the same constraints. Each register of the top's stage faces exactly
# one block port, so the worst setup and hold slack at its data pin toward
# the block is that of the port.
set view $::env(BLFF_VIEW)
set mode $::env(BLFF_MODE)
set corner $::env(BLFF_CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
if {$view eq "model"} {
  read_liberty $::env(BLFF_MODEL)
} elseif {$view eq "flat"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
  read_verilog $::env(BLFF_NETLIST)
} else {
  error "unknown view $view"
}
read_verilog $::env(BLFF_TOP_NETLIST)
link_design -hier handoff_top
if {$view eq "flat"} {
  read_spef -path u_blff $::env(BLFF_SPEF)
}

# BLOCK PIN OF EACH STAGE REGISTER
# A launching register reaches its block pin through one input driver.
proc block_port {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[regexp {^u_blff/([^/]+)$} [get_full_name $other] -> port]} { return $port }
  }
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[string match u_drive_* [get_full_name [get_property $other instance]]] && [get_name $other] eq "A"} {
      return [block_port [get_pins [get_full_name [get_property $other instance]]/X]]
    }
  }
  return ""
}

set stage {}
foreach cell [get_cells {u_launch_* u_capture_*}] {
  set name [get_full_name $cell]
  set pin [get_pins $name/[expr {[string match u_launch_* $name] ? "Q" : "D"}]]
  set port [block_port $pin]
  if {$port eq ""} { error "$name reaches no block pin" }
  lappend stage $name $pin $port
}
puts "stage registers: [expr {[llength $stage] / 3}]"
if {$view eq "model"} {
  set expected [llength [get_lib_pins -of_objects [get_lib_cells -of_objects [get_cells u_blff]] -filter "name !~ clk_* && name !~ rst_* && name != test_mode"]]
  if {$expected != [llength $stage] / 3} { error "the model has $expected data and scan pins, the top registers [expr {[llength $stage] / 3}]" }
}

# TOP WIRES
# The block's parasitics start at its pins and the top's nets have none, so
# without a wire between them the timer finds the port nets' resistors cut
# off from their drivers and drops their delay, on the clock nets too. Each
# top net that reaches the block gets a resistor of 1 mohm and no
# capacitance from its driver to every pin, so the flat view sees no more
# top wire than the model view.
proc spef_node {object} {
  if {[get_property $object is_port]} { return [get_full_name $object] }
  if {[regexp {^u_blff/([^/]+)$} [get_full_name $object] -> port]} { return u_blff:$port }
  set instance [string map {[ \\[ ] \\]} [get_full_name [get_property $object instance]]]
  return $instance:[get_name $object]
}

if {$view eq "flat"} {
  set spef [file rootname $::env(BLFF_TABLE)]_top.spef
  set channel [open $spef w]
  puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"handoff_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set joined 0
  foreach net [get_nets *] {
    set pins [get_pins -of_objects $net]
    if {![llength [lsearch -all -regexp [lmap pin $pins { get_full_name $pin }] {^u_blff/[^/]+$}]]} continue
    set driver ""
    set loads {}
    foreach object [concat [get_ports -quiet -of_objects $net] $pins] {
      set output [expr {[get_property $object direction] eq "output"}]
      if {[get_property $object is_port]} { set output [expr {!$output}] }
      if {$output} { set driver $object } else { lappend loads $object }
    }
    if {$driver eq ""} { error "top net [get_full_name $net] has no driver" }
    puts $channel "*D_NET [get_full_name $net] 0\n*CONN"
    foreach object [concat [list $driver] $loads] {
      set kind [expr {[get_property $object is_port] ? "*P" : "*I"}]
      puts $channel "$kind [spef_node $object] [string toupper [string index [get_property $object direction] 0]]"
    }
    puts $channel "*RES"
    set index 0
    foreach load $loads { puts $channel "[incr index] [spef_node $driver] [spef_node $load] 0.001" }
    puts $channel "*END\n"
    incr joined
  }
  close $channel
  puts "top nets joined to the block: $joined"
  read_spef $spef
}

read_sdc $::env(BLFF_PERIOD_SDC)
read_sdc $::env(BLFF_TOP_SDC)

# PORT SLACK
set out [open $::env(BLFF_TABLE) w]
foreach {name pin port} $stage {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  foreach kind {setup hold} {
    if {abs([set $kind]) > 1e9} { set $kind none } else { set $kind [format %.4f [set $kind]] }
  }
  puts $out "$name\t$port\t$setup\t$hold"
}
close $out
puts "port slack written: $::env(BLFF_TABLE)"
