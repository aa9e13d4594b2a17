read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set step [expr {20 * [$block getDbUnitsPerMicron]}]

# FIRST PASS-THROUGH REGISTER
set moved ""
foreach inst [$block getInsts] {
  if {[string match *u_passthru.stage1_data* [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  puts "fault: no pass-through register to move"
  exit 1
}

$moved setPlacementStatus PLACED
$moved setLocation {*}[lmap value [$moved getLocation] {expr {$value + $step}}]
puts "fault: moved [$moved getName] by 20 um in x and y"

write_db $::env(BLFF_FAULT_DB)
