# MACRO PLACEMENT
# The six kernels stand in two columns of three, lanes 0 to 2 on the west and
# 3 to 5 on the east, each with its pin edge towards its lane. The top kernel
# faces down and the middle one up, so their two lanes share the channel
# between them; the middle and bottom kernels stand back to back, one row
# height apart, and the bottom one faces down onto its own lane. The history
# lies in the south band under the spine, facing up into it, and the lookahead
# faces up in the spine, towards the link logic on the north edge. An edge
# column on each side keeps the pass-through flip-flops clear of the kernels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2.0}]
set row_height [expr {[[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getHeight] / double($dbu)}]
set edge_column 40.32
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc snap_x {x} {
  return [expr {round($x / 0.48) * 0.48}]
}

proc snap_row {y} {
  upvar core_bottom core_bottom row_height row_height
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
}

# MACROS BY QUERY
set kernels {}
set history ""
set lookahead ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match RM_IHPSG13_2P_* $master] && [regexp {^(.*)\.u_kernel\.} $name -> lane]} {
    regexp {(\d+)\D*$} $lane -> index
    lappend kernels [list $index $inst]
  } elseif {[string match RM_IHPSG13_2P_* $master] && [string match *u_history* $name]} {
    set history $inst
  } elseif {[string match RM_IHPSG13_1P_* $master] && [string match *u_lookahead* $name]} {
    set lookahead $inst
  }
}
set kernels [lmap entry [lsort -integer -index 0 $kernels] {lindex $entry 1}]
if {[llength $kernels] != 6 || $history eq "" || $lookahead eq ""} {
  error "Macros: found [llength $kernels] kernels, history '$history', lookahead '$lookahead'"
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-40s %-3s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
}

# KERNEL COLUMNS
# The column runs from the core's top edge down to the history's halo, and
# the three lane strips share what the kernels leave.
set kernel_width [expr {[[[lindex $kernels 0] getMaster] getWidth] / double($dbu)}]
set kernel_height [expr {[[[lindex $kernels 0] getMaster] getHeight] / double($dbu)}]
set history_height [expr {[[$history getMaster] getHeight] / double($dbu)}]
set column_bottom [expr {$core_bottom + $history_height + $halo_y}]
set strip [expr {($core_top - $column_bottom - 3 * $kernel_height) / 3.0}]
# The kit's SRAM draws its NWell up to its top edge and its Metal2 to within
# 0.03 um of it, so two of them meeting top edge to top edge break the NWell
# notch and Metal2 spacing rules (NW.b, M2.b). The bottom kernel of each
# column therefore stands one row height below the middle one, which keeps
# their NWells further apart than NWells on different nets may be (NW.b1,
# 1.80 um). The gap comes out of the lane strip under the bottom kernel; the
# middle kernels and the upper lane channels stay where they were (run
# floorplan-1).
set kernel_gap $row_height
puts [format "Macros: lane strips %.2f um high, spine %.2f um wide" $strip \
  [expr {$core_right - $core_left - 2 * ($edge_column + $kernel_width + 2 * $halo_x)}]]

set top_y [snap_row [expr {$core_top - $kernel_height}]]
set back_y [snap_row [expr {$top_y - 2 * $strip - $kernel_height}]]
set columns [list [snap_x [expr {$core_left + $edge_column + $halo_x}]] \
                  [snap_x [expr {$core_right - $edge_column - $halo_x - $kernel_width}]]]
foreach x $columns first {0 3} {
  place [lindex $kernels $first] $x $top_y R0
  place [lindex $kernels [expr {$first + 1}]] $x $back_y MX
  place [lindex $kernels [expr {$first + 2}]] $x [expr {$back_y - $kernel_height - $kernel_gap}] R0
}

# SPINE AND SOUTH BAND
set history_width [expr {[[$history getMaster] getWidth] / double($dbu)}]
place $history [snap_x [expr {$core_middle - $history_width / 2.0}]] $core_bottom MX

# The lookahead stands level with the upper lane channels. At the height of
# the middle kernels the spine is the only way for vertical wires between the
# upper and lower halves of the core, so it is left open there.
set lookahead_width [expr {[[$lookahead getMaster] getWidth] / double($dbu)}]
set lookahead_height [expr {[[$lookahead getMaster] getHeight] / double($dbu)}]
set channel_middle [expr {($back_y + $kernel_height + $top_y) / 2.0}]
place $lookahead [snap_x [expr {$core_middle - $lookahead_width / 2.0}]] \
  [snap_row [expr {$channel_middle - $lookahead_height / 2.0}]] MX
