read_db $::env(BLFF_DB)

# FIRST MACRO
set turned ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set turned $inst
    break
  }
}
if {$turned eq ""} {
  puts "fault: no macro to turn"
  exit 1
}

$turned setPlacementStatus PLACED
$turned setOrient R180
puts "fault: turned [$turned getName] to R180"

write_db $::env(BLFF_FAULT_DB)
