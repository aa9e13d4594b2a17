# PIN TABLE
# One row for each signal pin of the final database, in the order of its edge
# (west and east from bottom to top, north and south from left to right). The
# supply pins are the TopMetal1 stripes, which the abstract lists.
read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    error "Pins: $name has [llength $boxes] shapes, the table takes one"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [$box xMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [$box xMin]
  } else {
    error "Pins: $name lies on no edge of the die"
  }
  set port $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> port bit
  lappend rows [list [lsearch {west east north south} $edge] $along $port $bit [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

set file [open $::env(BLFF_PINS) w]
puts $file "port,bit,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts $file [join [lrange $row 2 end] ,]
}
close $file

foreach edge {west east north south} {
  set count [llength [lsearch -all -index 0 -integer $rows [lsearch {west east north south} $edge]]]
  puts "Pins: $count on the $edge edge"
}
