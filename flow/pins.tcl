# PIN PLACEMENT
# Pass-through bit i enters on the west edge and leaves on the east edge in
# the same cell row, so that its two flip-flops and both pins line up. The
# residual and correction pins sit between them on the east edge, the link on
# the north edge over the spine, and clocks, resets and scan on the south edge
# beside the history macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set row_height [expr {[[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getHeight] / double($dbu)}]
set rows [expr {int(round([$core dy] / double($dbu) / $row_height))}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# WEST AND EAST
# Each row has nine Metal3 tracks. The pass-through takes track 5 of its row.
set pass_bits [concat [bus pt_in_data 256] pt_in_valid]
set pass_out [concat [bus pt_out_data 256] pt_out_valid]
set pass_count [llength $pass_bits]
set ::pass_first_row [expr {($rows - $pass_count) / 2}]
for {set i 0} {$i < $pass_count} {incr i} {
  set y [expr {$core_bottom + ($::pass_first_row + $i) * $row_height + 2.10}]
  place_pin -pin_name [lindex $pass_bits $i] -layer Metal3 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $pass_out $i] -layer Metal3 -location [list $die_width $y] -force_to_die_boundary
}

# The east kernels block Metal2 to Metal4 up to the edge column, so a pin that
# faces a kernel is reached only by wires up that narrow column. The residual
# pins therefore take the rows of the upper east lane channel, between the top
# and middle kernels, and the correction pins those of the lower lane strip,
# under the bottom kernel, which keeps them apart from the write buses of the
# upper kernels. Each takes tracks 1 to 3 and 6 to 8. The channels are found
# as the macro placement stacks the column: the top kernel at the core's top
# edge, then three equal lane strips in the height left above the history and
# its halo.
set kernel_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getHeight] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set column_bottom [expr {$core_bottom + $kernel_height + $halo_y}]
set strip [expr {($core_top - $column_bottom - 3 * $kernel_height) / 3.0}]
set upper_channel [list [expr {$core_top - $kernel_height - 2 * $strip}] [expr {$core_top - $kernel_height}]]
set lower_strip [list $column_bottom [expr {$column_bottom + $strip}]]

set residual [concat [bus res_in_data 192] res_in_valid]
set correction [concat [bus cor_out_data 192] [bus cor_out_valid 6]]
foreach group [list $residual $correction] span [list $upper_channel $lower_strip] {
  lassign $span bottom top
  set slots {}
  set last_row [expr {int(floor(($top - $core_bottom) / $row_height)) - 1}]
  for {set row [expr {int(ceil(($bottom - $core_bottom) / $row_height))}]} {$row <= $last_row} {incr row} {
    foreach track {1 2 3 6 7 8} {
      lappend slots [expr {$core_bottom + $row * $row_height + $track * 0.42}]
    }
  }
  set count [llength $group]
  for {set i 0} {$i < $count} {incr i} {
    set y [lindex $slots [expr {$i * [llength $slots] / $count}]]
    place_pin -pin_name [lindex $group $i] -layer Metal3 -location [list $die_width $y] -force_to_die_boundary
  }
}

# NORTH
set link [concat [bus tl_in_data 32] tl_in_valid tl_in_ready [bus tl_out_data 32] tl_out_valid tl_out_ready]
set pitch 4.80
set x [expr {round(($core_middle - $pitch * ([llength $link] - 1) / 2.0) / 0.48) * 0.48}]
foreach pin $link {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# SOUTH
# The history macro is centred under the spine. Clocks, resets and test
# controls go west of it and the scan chain ports east of it.
set history_half [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth] / 2.0 / $dbu}]
set controls {clk_core rst_core_n clk_tl rst_tl_n test_mode scan_en}
set x [expr {round(($core_middle - $history_half - 20.0 - $pitch * [llength $controls]) / 0.48) * 0.48}]
foreach pin $controls {
  place_pin -pin_name $pin -layer Metal2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
set scan {}
foreach in [bus scan_in 8] out [bus scan_out 8] {
  lappend scan $in $out
}
set x [expr {round(($core_middle + $history_half + 20.0) / 0.48) * 0.48}]
foreach pin $scan {
  place_pin -pin_name $pin -layer Metal2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
