read_db $::env(BLFF_DB)
set block [ord::get_db_block]

# FIRST SPARE FLOP
set clocked ""
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    set clocked $inst
    break
  }
}
if {$clocked eq ""} {
  puts "fault: no spare flop to clock"
  exit 1
}

[$clocked findITerm CLK] disconnect
[$clocked findITerm CLK] connect [[$block findBTerm clk_core] getNet]
puts "fault: clocked [$clocked getName] by clk_core"

write_db $::env(BLFF_FAULT_DB)
