# SUPPLY PINS
# One row per run of evenly spaced pin stripes of a supply net on one layer,
# from the block terminals of the final database.
read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set net [[$bterm getNet] getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend boxes [list $net [[$box getTechLayer] getName]] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![info exists boxes]} {
  error "the database has no supply pins"
}

set file [open $::env(BLFF_TABLE) w]
puts $file "net,layer,direction,stripes,pieces,width_um,pitch_um,first_center_um,last_center_um,xmin_um,xmax_um,ymin_um,ymax_um"
dict for {key shapes} $boxes {
  lassign $key net layer

  # Stripes run along their longer side. The pieces of a stripe that the grid
  # cuts share its center line. Centers are kept doubled to stay integer.
  lassign [lindex $shapes 0] x0 y0 x1 y1
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set pieces {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set center [expr {$vertical ? $x0 + $x1 : $y0 + $y1}]
    dict lappend pieces $center $shape
    lappend widths($key) [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
  }
  set widths($key) [lsort -unique -integer $widths($key)]
  if {[llength $widths($key)] != 1} {
    error "$net stripes on $layer have several widths: [lmap width $widths($key) {um $width}] um"
  }
  set centers [lsort -integer [dict keys $pieces]]

  # The most common spacing is the grid pitch. Stripes at that pitch form one
  # run, and a stripe off the pitch stands in a row of its own.
  set counts {}
  for {set i 1} {$i < [llength $centers]} {incr i} {
    dict incr counts [expr {[lindex $centers $i] - [lindex $centers $i-1]}]
  }
  set pitch 0
  dict for {spacing count} $counts {
    if {$pitch == 0 || $count > [dict get $counts $pitch]} {
      set pitch $spacing
    }
  }
  set runs {}
  set run {}
  foreach center $centers {
    if {[llength $run] && $center - [lindex $run end] != $pitch} {
      lappend runs $run
      set run {}
    }
    lappend run $center
  }
  lappend runs $run

  foreach run $runs {
    set run_shapes [concat {*}[lmap center $run {dict get $pieces $center}]]
    set xs [concat {*}[lmap shape $run_shapes {list [lindex $shape 0] [lindex $shape 2]}]]
    set ys [concat {*}[lmap shape $run_shapes {list [lindex $shape 1] [lindex $shape 3]}]]
    set run_pitch ""
    if {[llength $run] > 1} {
      set run_pitch [um [expr {$pitch / 2.0}]]
    }
    set row [list $net $layer [expr {$vertical ? "vertical" : "horizontal"}] [llength $run] [llength $run_shapes] \
      [um [lindex $widths($key) 0]] $run_pitch \
      [um [expr {[lindex $run 0] / 2.0}]] [um [expr {[lindex $run end] / 2.0}]] \
      [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
      [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
    puts $file [join $row ,]
    puts "Supply pins [join $row {, }]"
  }
}
close $file
