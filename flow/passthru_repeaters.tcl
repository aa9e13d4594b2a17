# PASS-THROUGH REPEATERS
# Two inverters on each pass-through bit between its stage-1 and stage-2
# flops, at the sites that slice_sites.tcl gives them, fixed there and kept
# out of repair, which would otherwise put its own repeaters wherever
# placement left room.
set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster sg13g2_inv_2]
set count 0
foreach stage1 [$block getInsts] {
  if {![regexp {^u_passthru\.stage1_(data\\?\[(\d+)\\?\]|valid)} [$stage1 getName] -> - bit]} continue
  if {$bit eq ""} {
    set bit 256
  }
  set wire [[$stage1 findITerm Q] getNet]
  set sinks [lmap iterm [$wire getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $sinks] != 1 || ![string match u_passthru.stage2_* [[[lindex $sinks 0] getInst] getName]]} {
    error "Pass-through: [$stage1 getName] does not drive its stage-2 flop alone"
  }
  set stage2_pin [lindex $sinks 0]

  set previous $wire
  foreach side {west east} site [slice::repeater_sites $stage1 $inverter] {
    set repeater [odb::dbInst_create $block $inverter "passthru_repeater_${side}_$bit"]
    lassign $site x y orientation
    $repeater setOrient $orientation
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    [$repeater findITerm A] connect $previous
    set previous [odb::dbNet_create $block "[$repeater getName]_net"]
    [$repeater findITerm Y] connect $previous
  }
  $stage2_pin disconnect
  $stage2_pin connect $previous
  incr count
}
# The stage-1 nets join the scan chains later, and are kept from repair once
# they have (scan_stitch.tcl).
foreach inst [$block getInsts] {
  if {![string match passthru_repeater_* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
puts "Pass-through: $count bits with two repeaters each, fixed at the spine's edges"
