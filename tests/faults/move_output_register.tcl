read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set step [expr {120 * [$block getDbUnitsPerMicron]}]

# REGISTER OF COR_OUT_VALID[0]
set moved ""
foreach inst [$block getInsts] {
  if {[string match {u_east_io.cor_out_valid*0*} [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  puts "fault: no register of cor_out_valid\[0\] to move"
  exit 1
}

$moved setPlacementStatus PLACED
$moved setLocation {*}[lmap value [$moved getLocation] {expr {$value - $step}}]
puts "fault: moved [$moved getName] by 120 um west and south"

write_db $::env(BLFF_FAULT_DB)
