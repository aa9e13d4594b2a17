# SPINE BESIDE THE MIDDLE KERNELS
# At the height of the middle and bottom kernels the spine carries every
# vertical wire between the upper and lower halves of the core, and most of
# them run close to the kernels, towards the lane channels. A strip along the
# spine side of each column stack is held to a lower cell density, so that
# fewer pins compete there with these wires for Metal2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set strip_width 100.0
set strip_density 40
set mouth_width 60.0
set mouth_height 30.0

set stacks {}
set lookahead ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_lookahead* [$inst getName]]} {
    set lookahead [$inst getBBox]
  }
  if {![[$inst getMaster] isBlock] || ![regexp {^g_lane\\?\[(\d+)\\?\]\..*u_kernel} [$inst getName] -> lane]} continue
  if {$lane % 3 == 0} continue
  set side [expr {[[$inst getBBox] xMax] < $middle ? "west" : "east"}]
  dict lappend stacks $side [$inst getBBox]
}
if {$lookahead eq ""} {
  error "Placement: no lookahead macro found for the spine strips"
}
dict for {side boxes} $stacks {
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$side eq "west"} {
    set edge [[lindex $boxes 0] xMax]
    set x0 [expr {$edge / double($dbu)}]
    set x1 [expr {$x0 + $strip_width}]
  } else {
    set x1 [expr {[[lindex $boxes 0] xMin] / double($dbu)}]
    set x0 [expr {$x1 - $strip_width}]
  }
  set region [list $x0 [expr {$bottom / double($dbu)}] $x1 [expr {$top / double($dbu)}]]
  create_blockage -region $region -max_density $strip_density
  puts [format "Placement: %s spine strip %.1f %.1f %.1f %.1f held to %d%% density" $side {*}$region $strip_density]
  # The corner between the top of the stack and the lookahead's lower edge
  # is where the wires from the lower spine turn into the upper lane channel;
  # the strip goes on up to the lookahead, and across to its side.
  if {$side eq "west"} {
    set corner [list $x0 [expr {$top / double($dbu)}] [expr {[$lookahead xMin] / double($dbu)}] [expr {[$lookahead yMin] / double($dbu)}]]
  } else {
    set corner [list [expr {[$lookahead xMax] / double($dbu)}] [expr {$top / double($dbu)}] $x1 [expr {[$lookahead yMin] / double($dbu)}]]
  }
  create_blockage -region $corner -max_density $strip_density
  puts [format "Placement: %s corner %.1f %.1f %.1f %.1f held to %d%% density" $side {*}$corner $strip_density]
  # Inside the channel the same wires turn along its floor, right above the
  # kernel's corner, where global route overflowed by a track on each side.
  set floor [expr {$top / double($dbu)}]
  if {$side eq "west"} {
    set mouth [list [expr {$x0 - $mouth_width}] $floor $x0 [expr {$floor + $mouth_height}]]
  } else {
    set mouth [list $x1 $floor [expr {$x1 + $mouth_width}] [expr {$floor + $mouth_height}]]
  }
  create_blockage -region $mouth -max_density $strip_density
  puts [format "Placement: %s channel mouth %.1f %.1f %.1f %.1f held to %d%% density" $side {*}$mouth $strip_density]
}
