# OUTLINE
# The core is a rectangle twice as wide as tall, sized so that the standard
# cells, with every flip-flop counted as its scan twin, and the macros fill
# BLFF_UTILIZATION of it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set site_width [expr {[[$db findMaster sg13g2_fill_1] getWidth] / double($dbu)}]
set row_height [expr {[$scan_master getHeight] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sg13g2_dfrbpq_1"} {
    set master $scan_master
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / $::env(BLFF_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(BLFF_ASPECT_RATIO))}]
set core_width [expr {$core_height * $::env(BLFF_ASPECT_RATIO)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# The margins keep the core on the site grid in x and on the row grid in y.
lassign $::env(BLFF_DIE_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set derived_die [format "0 0 %.2f %.2f" $die_width $die_height]
set derived_core [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]
puts "Outline: this netlist gives core $derived_core, die $derived_die"

# FROZEN OUTLINE
# Since RTL freeze, DIE_AREA and CORE_AREA are set in config.mk and stay;
# the netlist's own figures are printed beside them.
if {[info exists ::env(CORE_AREA)] && [info exists ::env(DIE_AREA)]} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set utilization [expr {($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "Outline: frozen core %s, die %s, utilization %.3f" $::env(CORE_AREA) $::env(DIE_AREA) $utilization]
} else {
  set ::env(DIE_AREA) $derived_die
  set ::env(CORE_AREA) $derived_core
  puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" $core_width $core_height \
    $die_width $die_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
