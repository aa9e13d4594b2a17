# MACRO LEGALITY
# Every macro must be fixed in place, inside the core, on the manufacturing
# grid and clear of every other macro, or the flow stops here.
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
foreach fault $faults {
  puts "Macros: $fault"
}
if {[llength $faults]} {
  error "Macros: [llength $faults] illegal macro placements"
}
puts "Macros: [llength $macros] macros placed legally"
