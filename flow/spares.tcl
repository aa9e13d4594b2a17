# SPARE CELLS
# A group of spare cells stands at each point of a regular grid that falls in
# a lane strip, the spine or an edge column, outside the macros' halos. The
# groups are placed after the slice sites and fixed, so that global placement
# works around them. Every input is tied low through a tie cell of the group,
# with at most eight pins to a tie cell, which is the kit's fanout limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# MACROS BY QUERY
set kernels {}
set keepouts {}
set lookahead ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if {[string match *u_lookahead* [$inst getName]]} {
    set lookahead [lindex $keepouts end]
  }
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\..*u_kernel} [$inst getName] -> lane]} {
    lappend kernels [list $lane [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $kernels] != 6 || $lookahead eq ""} {
  error "Spares: found [llength $kernels] kernels and lookahead '$lookahead'"
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set columns {}
foreach kernel $kernels {
  dict lappend columns [expr {[lindex $kernel 3] < $middle ? "west" : "east"}] $kernel
}

# REGIONS
# Each region is {name x0 y0 x1 y1} in database units. The lane strips are
# the gaps between the kernels of a column, and each is named after the
# lanes whose kernels face into it.
set regions {}
set west_x0 [tcl::mathfunc::min {*}[lmap kernel [dict get $columns west] {lindex $kernel 1}]]
set west_x1 [tcl::mathfunc::max {*}[lmap kernel [dict get $columns west] {lindex $kernel 3}]]
set east_x0 [tcl::mathfunc::min {*}[lmap kernel [dict get $columns east] {lindex $kernel 1}]]
set east_x1 [tcl::mathfunc::max {*}[lmap kernel [dict get $columns east] {lindex $kernel 3}]]
lappend regions [list west_column [$core xMin] [$core yMin] [expr {$west_x0 - $halo_x}] [$core yMax]]
lappend regions [list east_column [expr {$east_x1 + $halo_x}] [$core yMin] [$core xMax] [$core yMax]]
lappend regions [list spine [expr {$west_x1 + $halo_x}] [$core yMin] [expr {$east_x0 - $halo_x}] [$core yMax]]

foreach side {west east} {
  set stack [lsort -integer -index 2 [dict get $columns $side]]
  set x0 [tcl::mathfunc::min {*}[lmap kernel $stack {lindex $kernel 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap kernel $stack {lindex $kernel 3}]]
  set floor [$core yMin]
  set below ""
  foreach kernel [concat $stack [list {}]] {
    set ceiling [expr {$kernel eq "" ? [$core yMax] : [lindex $kernel 2] - $halo_y}]
    set bottom [expr {$below eq "" ? $floor : [lindex $below 4] + $halo_y}]
    if {$ceiling - $bottom > 10 * $halo_y} {
      set lanes [lsort -integer [lmap neighbour [list $below $kernel] {
        if {$neighbour eq ""} continue
        lindex $neighbour 0
      }]]
      lappend regions [list lane_[join $lanes _] $x0 $bottom $x1 $ceiling]
    }
    set below $kernel
  }
}

# PASSAGES BESIDE THE LOOKAHEAD
# The spine's wires pass the lookahead on both sides and turn there into the
# upper lane channels, so no group stands in these passages, from the
# channels' floor to the top of the lookahead's halo.
set spine [lindex $regions 2]
set channel_floor [tcl::mathfunc::min {*}[lmap region $regions {
  if {![string match lane_* [lindex $region 0]] || [lindex $region 2] == [$core yMin]} continue
  lindex $region 2
}]]
lassign $lookahead lookahead_x0 lookahead_y0 lookahead_x1 lookahead_y1
lappend keepouts [list [lindex $spine 1] $channel_floor $lookahead_x0 $lookahead_y1] \
                 [list $lookahead_x1 $channel_floor [lindex $spine 3] $lookahead_y1]

foreach region $regions {
  puts [format "Spares: region %-12s %8.2f %8.2f %8.2f %8.2f" [lindex $region 0] \
    {*}[lmap value [lrange $region 1 4] {expr {$value / double($dbu)}}]]
}

# GRID
# The columns run from the middle of the west edge column to the middle of
# the east one. The rows are spaced so that each lower lane strip has one row
# through its middle and each upper lane channel two, a quarter of its height
# in from either side.
set column_count 12
set west_column [lindex $regions 0]
set east_column [lindex $regions 1]
set first_x [expr {([lindex $west_column 1] + [lindex $west_column 3]) / 2}]
set last_x [expr {([lindex $east_column 1] + [lindex $east_column 3]) / 2}]
set pitch_x [expr {($last_x - $first_x) / double($column_count - 1)}]

set strip_middles [lsort -integer [lmap region $regions {
  if {![string match lane_* [lindex $region 0]] || [lindex $region 1] > $middle} continue
  expr {([lindex $region 2] + [lindex $region 4]) / 2}
}]]
if {[llength $strip_middles] != 2} {
  error "Spares: expected a lower lane strip and an upper lane channel in the west column"
}
lassign $strip_middles lower_middle upper_middle
set pitch_y [expr {($upper_middle - $lower_middle) / 3.5}]
set first_y [expr {$lower_middle - floor(($lower_middle - [$core yMin]) / $pitch_y) * $pitch_y}]
puts [format "Spares: grid pitch %.2f x %.2f um" [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# FREE SITES
# Free space is kept per row as a list of occupied x spans, from every cell
# that is placed already, the slice registers among them.
namespace eval spare {
  variable rows {}
  variable occupied {}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare::rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spare::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free site nearest the target for a cell of the given width, inside the
# region: {x y orientation} or an empty list.
proc spare::nearest_site {target_x target_y width region} {
  variable rows
  variable occupied
  lassign $region name region_x0 region_y0 region_x1 region_y1
  set best ""
  set best_cost 0
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {$y0 < $region_y0 || $y1 > $region_y1 || $x1 <= $region_x0 || $x0 >= $region_x1} continue
    set distance_y [expr {abs(($y0 + $y1) / 2 - $target_y)}]
    if {$best ne "" && $distance_y >= $best_cost} continue
    set pitch [$row getSpacing]
    set spans [lsort -integer -index 0 [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]]
    set start [expr {max($x0, $region_x0)}]
    set stop [expr {min($x1, $region_x1)}]
    foreach span [concat $spans [list [list $stop $stop]]] {
      lassign $span busy_from busy_to
      set free_from [expr {$x0 + int(ceil(($start - $x0) / double($pitch))) * $pitch}]
      set free_to [expr {min($busy_from, $stop)}]
      if {$free_to - $free_from >= $width} {
        set x [expr {$target_x - $width / 2}]
        set x [expr {$x0 + round(($x - $x0) / double($pitch)) * $pitch}]
        set x [expr {max($free_from, min($x, $x0 + (($free_to - $width - $x0) / $pitch) * $pitch))}]
        set cost [expr {$distance_y + abs($x + $width / 2 - $target_x)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y0 [$row getOrient]]
          set best_cost $cost
        }
      }
      set start [expr {max($start, $busy_to)}]
    }
  }
  return $best
}

proc spare::place {inst target_x target_y region} {
  variable occupied
  set width [[$inst getMaster] getWidth]
  set site [nearest_site $target_x $target_y $width $region]
  if {$site eq ""} {
    error "Spares: no room for [$inst getName] in [lindex $region 0]"
  }
  lassign $site x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + $width}]]
}

# GROUPS
# The AND-OR and OR-AND cells alternate from one grid point to the next, in a
# checkerboard.
set group_masters {sg13g2_sdfrbpq_1 flop sg13g2_mux2_1 mux2 sg13g2_buf_2 buf sg13g2_inv_2 inv
                   sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set pins_per_tie 8

set groups 0
set spares 0
set ties 0
for {set row 0} {$first_y + $row * $pitch_y < [$core yMax]} {incr row} {
  for {set column 0} {$column < $column_count} {incr column} {
    set x [expr {round($first_x + $column * $pitch_x)}]
    set y [expr {round($first_y + $row * $pitch_y)}]
    set region ""
    foreach candidate $regions {
      lassign $candidate name x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set region $candidate
      }
    }
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set region ""
      }
    }
    if {$region eq ""} continue

    set prefix [format "spare_%s_%02d" [lindex $region 0] $groups]
    set masters $group_masters
    if {($row + $column) % 2} {
      lappend masters sg13g2_o21ai_1 o21ai
    } else {
      lappend masters sg13g2_a21oi_1 a21oi
    }
    set inputs {}
    set untouchable {}
    foreach {master function} $masters {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$function]
      spare::place $inst $x $y $region
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {$function ne "flop"} {
        lappend untouchable $inst
      }
      incr spares
    }

    # Tie cells. The flop stays free of dont_touch, which would stop the
    # tree builder, and its clock pin is tied like the others so that it is
    # no clock sink. A dont_touch cell takes no new connection, so the others
    # are marked last.
    for {set first 0} {$first < [llength $inputs]} {incr first $pins_per_tie} {
      set index [expr {$first / $pins_per_tie}]
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$index]
      spare::place $tie $x $y $region
      set net [odb::dbNet_create $block ${prefix}_low$index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $pins_per_tie - 1}]] {
        $iterm connect $net
      }
      lappend untouchable $tie
      incr ties
    }
    foreach inst $untouchable {
      set_dont_touch [get_cells [$inst getName]]
    }
    incr groups
  }
}
puts "Spares: $spares spare cells in $groups groups, $ties tie cells"
