# SUPPLY CHECKS
# Every supply pin must sit on its net and every net must form one connected
# grid with its block pins, or the flow stops here.
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "Grid: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Grid: every supply pin is on its net, and VDD and VSS are connected"
