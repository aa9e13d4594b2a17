# RAIL STACKS AT THE CHANNEL MOUTHS
# The wires from the spine turn into the lane channels round the kernels'
# inner corners and pass the lookahead close to its corners. A rail-to-strap
# via stack closes Metal2 to Metal5 tracks across its whole gcell, so the
# stacks within reach of those corners are removed. Their rails are still fed
# by the straps beyond.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [expr {round(60.0 * $dbu)}]

set corners {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *u_kernel* [$inst getName]]} {
    set inner [expr {[$box xMax] < $middle ? [$box xMax] : [$box xMin]}]
    lappend corners $inner [$box yMin] $inner [$box yMax]
  } elseif {[string match *u_lookahead* [$inst getName]]} {
    lappend corners [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]
  }
}

set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # A stack is its vias and the small Metal3 patches that the grid adds
      # between them. The SRAM grid's vias are 2 um tall.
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
      foreach {corner_x corner_y} $corners {
        if {abs($x - $corner_x) < $reach && abs($y - $corner_y) < $reach} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "Grid: $removed rail stack shapes removed near [expr {[llength $corners] / 2}] macro corners"

source $::env(BLFF_FLOW)/check_grid.tcl
