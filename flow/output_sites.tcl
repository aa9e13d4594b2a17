# OUTPUT REGISTERS AT THEIR PINS
# The register behind each functional output stands within 100 um of its pin,
# so that the chip sees a clock-to-output time set inside the block, and the
# core reset's clear of a valid output ends at the pin. Every output also
# needs a port buffer. Each register and its buffer are fixed side by side
# before global placement, the buffer on the pin's side, and global placement
# then places the logic around them. The pass-through registers keep their
# slice sites, and their buffers stand right beside them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set output_band [expr {round(100 * $dbu)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set buffer_width [$buffer_master getWidth]

# The flow sources this file inside a procedure, so the shared lists live in a
# namespace.
namespace eval output_sites {
  variable rows {}
  variable occupied {}
}

# PORT BUFFERS
# The port keeps its net and the buffer's output; the register and any other
# load move to a new net. The port nets stay out of the port buffering of
# global placement.
source $::env(BLFF_FLOW)/output_registers.tcl
set outputs {}
foreach entry [output_registers] {
  lassign $entry bterm register
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master "output_buffer_[regsub -all {[\[\]]} [$bterm getName] _]"]
  set inner_net [odb::dbNet_create $block "[$buffer getName]_in"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm X] connect $port_net
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1

  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$register isPlaced]} {
    set side slice
  } elseif {$pin_x >= [$core xMax]} {
    set side east
  } elseif {$pin_y >= [$core yMax]} {
    set side north
  } else {
    error "Output sites: [$bterm getName] is on neither the east nor the north edge"
  }
  lappend outputs [list $side $register $buffer $pin_x $pin_y]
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

proc output_sites::fix {inst x y orientation} {
  variable occupied
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# The sites of a given width in the row's free spans between x_low and x_high,
# packed from the high end: a list of {x y orientation}.
proc output_sites::packed {entry width x_low x_high} {
  variable occupied
  lassign $entry row x0 y0 x1 y1
  set pitch [$row getSpacing]
  set spans [lsort -integer -decreasing -index 0 [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]]
  set right [expr {min($x1, $x_high)}]
  set sites {}
  foreach span [concat $spans [list [list $x_low $x_low]]] {
    lassign $span busy_from busy_to
    set left [expr {max($busy_to, $x_low, $x0)}]
    set x [expr {$x0 + ($right - $width - $x0) / $pitch * $pitch}]
    while {$x >= $left} {
      lappend sites [list $x $y0 [$row getOrient]]
      set x [expr {$x - $width}]
    }
    set right [expr {min($right, $busy_from)}]
  }
  return $sites
}

# PASS-THROUGH BUFFERS
foreach output [lsearch -all -inline -index 0 $outputs slice] {
  lassign $output side register buffer
  set box [$register getBBox]
  output_sites::fix $buffer [expr {[$box xMin] - $buffer_width}] [$box yMin] [$register getOrient]
}

# EAST PAIRS
# The full rows within the band of the correction pins are packed with
# register and buffer pairs from the edge inwards. The rows beside lane 5's
# kernel are left to the vertical wires of the edge column, which overflowed
# when they held pairs. The pins take sites from the top down, each the highest free site
# within the distance, so that the wires keep the pins' order as far as the
# sites allow. The distance starts at 80 um and grows by 1 um until every
# register has a site.
set east [lsort -index 4 -integer -decreasing [lsearch -all -inline -index 0 $outputs east]]
set register_width [[[lindex $east 0 1] getMaster] getWidth]
set pair_width [expr {$register_width + $buffer_width}]
set pin_low [lindex $east end 4]
set pin_high [lindex $east 0 4]
set slots {}
foreach entry $output_sites::rows {
  lassign $entry row x0 y0 x1 y1
  if {$y0 < $pin_low - $output_band || $y1 > $pin_high + $output_band || $x1 < [$core xMax]} continue
  if {$x0 > [$core xMax] - $output_band} continue
  foreach site [output_sites::packed $entry $pair_width [expr {[$core xMax] - $output_band}] [$core xMax]] {
    lassign $site x y orientation
    lappend slots [list $x $y $orientation [expr {$x + $register_width / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
set slots [lsort -integer -decreasing -index 1 $slots]

set chosen ""
for {set limit 80} {$limit <= 100 && $chosen eq ""} {incr limit} {
  set reach [expr {$limit * $dbu}]
  set free [lrepeat [llength $slots] 1]
  set chosen {}
  foreach output $east {
    lassign $output side register buffer pin_x pin_y
    set best -1
    for {set index 0} {$index < [llength $slots]} {incr index} {
      if {![lindex $free $index]} continue
      lassign [lindex $slots $index] x y orientation centre_x centre_y
      if {hypot($pin_x - $centre_x, $pin_y - $centre_y) > $reach} continue
      if {$best < 0 || $centre_x > [lindex $slots $best 3] && $y == [lindex $slots $best 1]} {
        set best $index
      }
      if {$y < [lindex $slots $best 1]} break
    }
    if {$best < 0} {
      set chosen ""
      break
    }
    lset free $best 0
    lappend chosen [list $output [lindex $slots $best]]
  }
}
if {$chosen eq ""} {
  error "Output sites: no set of sites holds every correction register within 100 um of its pin"
}
foreach pair $chosen {
  lassign $pair output slot
  lassign $output side register buffer
  lassign $slot x y orientation
  output_sites::fix $register $x $y $orientation
  output_sites::fix $buffer [expr {$x + $register_width}] $y $orientation
}
puts "Output sites: [llength $chosen] correction registers and their buffers within [expr {$limit - 1}] um of their pins"

# NORTH PAIRS
# The link registers take the free pair site nearest their pin.
proc output_sites::nearest {pin_x pin_y width band_x0 band_y0 band_x1 band_y1} {
  variable rows
  set best ""
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {$y0 < $band_y0 || $y1 > $band_y1 || $x1 <= $band_x0 || $x0 >= $band_x1} continue
    foreach site [packed $entry $width $band_x0 $band_x1] {
      lassign $site x
      set cost [expr {hypot($x + $width / 2 - $pin_x, ($y0 + $y1) / 2 - $pin_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost {*}$site]
      }
    }
  }
  return $best
}

foreach output [lsort -index 3 -integer [lsearch -all -inline -index 0 $outputs north]] {
  lassign $output side register buffer pin_x pin_y
  set band [list [expr {$pin_x - $output_band}] [expr {[$core yMax] - $output_band}] [expr {$pin_x + $output_band}] [$core yMax]]
  set site [output_sites::nearest $pin_x $pin_y $pair_width {*}$band]
  if {$site eq ""} {
    error "Output sites: no free site for [$register getName] within the band of its pin"
  }
  lassign $site cost x y orientation
  output_sites::fix $register $x $y $orientation
  output_sites::fix $buffer [expr {$x + $register_width}] $y $orientation
}

set worst 0
foreach output $outputs {
  lassign $output side register buffer pin_x pin_y
  set box [$register getBBox]
  set worst [expr {max($worst, hypot(([$box xMin] + [$box xMax]) / 2 - $pin_x, ([$box yMin] + [$box yMax]) / 2 - $pin_y))}]
}
puts [format "Output sites: %d registers and their port buffers fixed, the farthest register %.1f um from its pin" \
  [llength $outputs] [expr {$worst / double($dbu)}]]
