# SLICE PLACEMENT CHECK
# Every register with a scripted site must lie within 5 um of it. The sites
# are computed afresh from the database by the flow's own rules.
read_db $::env(BLFF_DB)
source flow/slice_sites.tcl

set limit 5.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sites [slice_sites]

# 6 lanes of 16 + 16 + 10 + 26 + 26 + 34 + 34 operand, product and
# accumulator bits and their rounding registers, and 2 x 257 pass-through bits
# with two repeaters each.
set expected [expr {6 * 162 + 2 * 257 + 2 * 257}]
set rounding [llength [lsearch -all -regexp [lmap site $sites {[lindex $site 0] getName}] {rounded_[iq]}]]
if {[llength $sites] - $rounding != $expected || $rounding == 0} {
  puts "Slices: found [llength $sites] cells with sites ($rounding rounding), expected $expected and the rounding registers"
  exit 1
}

set worst 0.0
set misses 0
foreach site $sites {
  lassign $site inst x y
  lassign [$inst getLocation] at_x at_y
  set distance [expr {hypot($at_x - $x, $at_y - $y) / $dbu}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit || ![$inst isPlaced]} {
    incr misses
    puts [format "Slices: %s is %.2f um from its site" [$inst getName] $distance]
  }
}
puts [format "Slices: %d cells, worst distance %.2f um, %d beyond %.1f um" [llength $sites] $worst $misses $limit]
if {$misses} {
  exit 1
}
