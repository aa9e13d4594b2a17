read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN CENTRES
foreach name {res_in_data[0] res_in_data[1]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SWAP
place_pin -pin_name {res_in_data[0]} -layer Metal3 -location [dict get $places {res_in_data[1]}] -force_to_die_boundary
place_pin -pin_name {res_in_data[1]} -layer Metal3 -location [dict get $places {res_in_data[0]}] -force_to_die_boundary
puts "fault: swapped res_in_data\[0\] and res_in_data\[1\]"

write_db $::env(BLFF_FAULT_DB)
