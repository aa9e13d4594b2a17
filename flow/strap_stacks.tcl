# RAIL STACKS
# A rail-to-strap via stack closes about five horizontal tracks of its gcell
# on Metal3 and Metal5, and global route overflowed only in the strap columns
# and round the macro corners. Two kinds of stack are removed:
# - those within 60 um of a kernel's inner corners or the lookahead's
#   corners, where the wires from the spine turn into the lane channels;
# - every other stack along each strap and each rail, in a checkerboard, so
#   that a rail is fed at every other strap of its net. A Metal1 rail piece of
#   50.4 um carries about 8 uA, so doubling it raises the rail's own drop from
#   about 30 to about 130 uV.
# Rails are cut at the macros. A rail piece that would be left with no stack
# keeps every stack it has.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round(60.0 * $dbu)}]

# MACRO CORNERS
# The straps of the edge columns, outside the kernels, are cut into short
# pieces by the grid over the kernels and reach the rest of the grid only
# through their own stacks, so they keep all of them.
set corners {}
set inner_x {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *u_kernel* [$inst getName]]} {
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set inner [expr {[$box xMax] < $middle ? [$box xMax] : [$box xMin]}]
    lappend corners $inner [$box yMin] $inner [$box yMax]
    lappend inner_x [$box xMin] [$box xMax]
  } elseif {[string match *u_lookahead* [$inst getName]]} {
    lappend corners [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]
  }
}
set west_edge [tcl::mathfunc::min {*}$inner_x]
set east_edge [tcl::mathfunc::max {*}$inner_x]

# CORRECTION BUS
# The correction outputs of cavities 0 to 2 cross the whole lower east lane
# strip to their pins on the east edge, on top of lane 5's own datapath, and
# the strap columns there overflowed in every layout. In the band of the
# correction pins, east of the spine, one stack in four is kept.
set bus_ys {}
foreach bterm [$block getBTerms] {
  if {![string match cor_out_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend bus_ys [$box yMin] [$box yMax]
    }
  }
}
set bus_low [tcl::mathfunc::min {*}$bus_ys]
set bus_high [tcl::mathfunc::max {*}$bus_ys]
set spine_east [tcl::mathfunc::min {*}[lmap x $inner_x {expr {$x > ([$core xMin] + [$core xMax]) / 2 ? $x : [$core xMax]}}]]

# STRAPS AND RAIL PIECES
set strap_xs {}
set rail_ys {}
set rails {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend strap_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {$layer eq "Metal1" && [$box getDX] > [$box getDY]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend rail_ys $y
        dict lappend rails $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set strap_xs [lsort -integer -unique $strap_xs]
set rail_ys [lsort -integer -unique $rail_ys]

proc nearest_index {values value} {
  set low 0
  set high [expr {[llength $values] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $values $middle] <= $value} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {abs([lindex $values $high] - $value) < abs([lindex $values $low] - $value) ? $high : $low}]
}

proc rail_piece {rails y x} {
  foreach piece [dict get $rails $y] {
    lassign $piece x_min x_max
    if {$x >= $x_min && $x <= $x_max} {
      return "$y,$x_min"
    }
  }
  return ""
}

# STACK SHAPES BY RAIL PIECE
# A stack is its vias and the small Metal3 patches that the grid adds between
# them. The SRAM grid's vias are 2 um tall.
set stacks {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[string match *_2000_* [$via getName]]} continue
      } elseif {[$box getDX] > $dbu || [$box getDY] > $dbu} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $west_edge || $x > $east_edge} continue
      set rail [nearest_index $rail_ys $y]
      set strap [nearest_index $strap_xs $x]
      set reason ""
      foreach {corner_x corner_y} $corners {
        if {abs($x - $corner_x) < $reach && abs($y - $corner_y) < $reach} {
          set reason corner
          break
        }
      }
      set period [expr {$y >= $bus_low && $y <= $bus_high && $x > $spine_east ? 4 : 2}]
      if {$reason eq "" && (($strap >> 1) + ($rail >> 1)) % $period} {
        set reason checkerboard
      }
      dict lappend stacks [rail_piece $rails [lindex $rail_ys $rail] $x] [list $box $reason]
    }
  }
}

# REMOVAL
set removed {corner 0 checkerboard 0}
set whole 0
dict for {piece shapes} $stacks {
  if {$piece eq "" || ![llength [lsearch -all -index 1 -exact $shapes ""]]} {
    incr whole
    continue
  }
  foreach shape $shapes {
    lassign $shape box reason
    if {$reason ne ""} {
      odb::dbSBox_destroy $box
      dict incr removed $reason
    }
  }
}
puts "Grid: [dict get $removed corner] rail stack shapes removed near [expr {[llength $corners] / 2}] macro corners,\
[dict get $removed checkerboard] in a checkerboard, $whole rail pieces kept whole"

source $::env(BLFF_FLOW)/check_grid.tcl
