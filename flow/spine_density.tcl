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

set stacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^g_lane\\?\[(\d+)\\?\]\..*u_kernel} [$inst getName] -> lane]} continue
  if {$lane % 3 == 0} continue
  set side [expr {[[$inst getBBox] xMax] < $middle ? "west" : "east"}]
  dict lappend stacks $side [$inst getBBox]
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
}
