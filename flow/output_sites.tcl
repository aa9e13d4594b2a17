# OUTPUT REGISTERS AT THEIR PINS
# The register behind each correction and link output is fixed beside its
# pin, within output_band of it, so that the chip sees a clock-to-output time
# set inside the block, and the core reset's clear of a valid output ends at
# the pin. The pass-through outputs have their sites already
# (slice_sites.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set output_band [expr {round(100 * $dbu)}]

# The flow sources this file inside a procedure, so the shared lists live in a
# namespace.
namespace eval output_sites {
  variable rows {}
  variable occupied {}
}


# REGISTERS BY PIN
source $::env(BLFF_FLOW)/output_registers.tcl
set outputs {}
foreach entry [output_registers] {
  lassign $entry bterm register
  if {![regexp {^(cor_out_|tl_out_)} [$bterm getName]]} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$pin_x >= [$core xMax]} {
    set side east
    set order $pin_y
  } elseif {$pin_y >= [$core yMax]} {
    set side north
    set order $pin_x
  } else {
    error "Output sites: [$bterm getName] is on neither the east nor the north edge"
  }
  lappend outputs [list $side $order $register $pin_x $pin_y]
}

# FREE SITES
# Occupied x spans per row, from every cell placed so far.
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend output_sites::rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend output_sites::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free site with the least distance from the pin, inside the band:
# {cost x y orientation} or an empty list.
proc output_sites::nearest {pin_x pin_y width band_x0 band_y0 band_x1 band_y1} {
  variable rows
  variable occupied
  set best ""
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {$y0 < $band_y0 || $y1 > $band_y1 || $x1 <= $band_x0 || $x0 >= $band_x1} continue
    if {$x0 > $band_x0 || $x1 < $band_x1} continue
    set distance_y [expr {abs(($y0 + $y1) / 2 - $pin_y)}]
    if {$best ne "" && $distance_y >= [lindex $best 0]} continue
    set pitch [$row getSpacing]
    set spans [lsort -integer -index 0 [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]]
    set start [expr {max($x0, $band_x0)}]
    set stop [expr {min($x1, $band_x1)}]
    foreach span [concat $spans [list [list $stop $stop]]] {
      lassign $span busy_from busy_to
      set free_from [expr {$x0 + int(ceil(($start - $x0) / double($pitch))) * $pitch}]
      set free_to [expr {$x0 + (min($busy_from, $stop) - $x0) / $pitch * $pitch}]
      if {$free_to - $free_from >= $width} {
        set x [expr {$x0 + round(($pin_x - $width / 2 - $x0) / double($pitch)) * $pitch}]
        set x [expr {max($free_from, min($x, $free_to - $width))}]
        set cost [expr {$distance_y + abs($x + $width / 2 - $pin_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y0 [$row getOrient]]
        }
      }
      set start [expr {max($start, $busy_to)}]
    }
  }
  return $best
}

# PLACEMENT
# The east registers fill the full rows below lane 5's kernel from the top
# down, each row from the edge inwards, in the order of their pins, so that
# the wires to the pins keep that order and cross no row. Rows that a macro
# cuts inside the band are left alone: the strip beside the kernel carries
# the edge's vertical wires. The link registers each take the free site
# nearest their pin.
proc output_sites::fix {register x y orientation} {
  variable occupied
  $register setOrient $orientation
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + [[$register getMaster] getWidth]}]]
}

set east [lsort -index 1 -integer -decreasing [lsearch -all -inline -index 0 $outputs east]]
set north [lsearch -all -inline -index 0 $outputs north]
set band_x0 [expr {[$core xMax] - $output_band}]
set top_pin [lindex $east 0 4]
set full_rows [lsort -integer -decreasing -index 2 [lmap entry $output_sites::rows {
  lassign $entry row x0 y0 x1 y1
  if {$x0 > $band_x0 || $x1 < [$core xMax] || $y1 > $top_pin + $output_band} continue
  set entry
}]]
set next 0
foreach entry $full_rows {
  if {$next >= [llength $east]} break
  lassign $entry row x0 y0 x1 y1
  set pitch [$row getSpacing]
  set width [[[lindex $east $next 2] getMaster] getWidth]
  set spans [lsort -integer -decreasing -index 0 [expr {[dict exists $output_sites::occupied $y0] ? [dict get $output_sites::occupied $y0] : {}}]]
  set right [$core xMax]
  foreach span [concat $spans [list [list $band_x0 $band_x0]]] {
    lassign $span busy_from busy_to
    set left [expr {max($busy_to, $band_x0)}]
    set x [expr {$x0 + ($right - $width - $x0) / $pitch * $pitch}]
    while {$x >= $left && $next < [llength $east]} {
      output_sites::fix [lindex $east $next 2] $x $y0 [$row getOrient]
      incr next
      set x [expr {$x - $width}]
    }
    set right [expr {min($right, $busy_from)}]
  }
}
if {$next < [llength $east]} {
  error "Output sites: the rows below lane 5's kernel hold only $next of [llength $east] east registers"
}

foreach output $north {
  lassign $output side order register pin_x pin_y
  set band [list [expr {$pin_x - $output_band}] [expr {[$core yMax] - $output_band}] [expr {$pin_x + $output_band}] [$core yMax]]
  set site [output_sites::nearest $pin_x $pin_y [[$register getMaster] getWidth] {*}$band]
  if {$site eq ""} {
    error "Output sites: no free site for [$register getName] within the band of its pin"
  }
  output_sites::fix $register {*}[lrange $site 1 3]
}

set worst 0
foreach output $outputs {
  lassign $output side order register pin_x pin_y
  set box [$register getBBox]
  set worst [expr {max($worst, hypot(([$box xMin] + [$box xMax]) / 2 - $pin_x, ([$box yMin] + [$box yMax]) / 2 - $pin_y))}]
}
puts [format "Output sites: %d registers fixed beside their pins, the farthest %.1f um away" \
  [llength $outputs] [expr {$worst / double($dbu)}]]
