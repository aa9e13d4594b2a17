read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(BLFF_THREADS)
set strong [[ord::get_db] findMaster $::env(BLFF_ECO_DRIVER)]
if {$strong eq "NULL"} {
  error "ECO: no cell $::env(BLFF_ECO_DRIVER)"
}
set fillers [split $::env(FILL_CELLS)]
if {[llength $fillers] == 0} {
  error "ECO: no filler cells given"
}
source [file dirname [info script]]/groute_layers.tcl

# PLACES BEFORE THE EDIT
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [$inst getLocation]
}

# VALID OUTPUT DRIVERS
# The core reset's clear of a valid output must cross its port driver and
# wire before edge F + 3. A small driver far from its pin uses up that window
# at 150 MHz, so each one beyond the distance takes the strong cell.
set changed {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(cor_out_valid\[\d+\]|pt_out_valid)$} [$bterm getName]]} continue
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "ECO: [$bterm getName] has [llength $drivers] drivers"
  }
  set driver [[lindex $drivers 0] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set cell [$driver getBBox]
  set distance [expr {(abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2.0) + \
                       abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2.0)) / $dbu}]
  set master [[$driver getMaster] getName]
  puts [format "ECO: %-17s driven by %s (%s), %.1f um from its pin" [$bterm getName] [$driver getName] $master $distance]
  if {$distance <= $::env(BLFF_ECO_DISTANCE) || $master eq [$strong getName]} continue
  lappend changed [list $driver $master]
}
if {[llength $changed] == 0} {
  puts "ECO: no driver to change"
  write_db $::env(BLFF_ECO_DB)
  exit
}

# EDIT
# The larger cells are legalized where they stand, and no other cell may
# move.
global_route -start_incremental
remove_fillers
foreach entry $changed {
  lassign $entry driver master
  if {![$driver swapMaster $strong]} {
    error "ECO: [$driver getName] does not take [$strong getName]"
  }
  puts "ECO: [$driver getName] $master -> [$strong getName]"
}
detailed_placement -max_displacement $::env(BLFF_ECO_DISPLACEMENT)
check_placement
filler_placement $fillers

# NETS TO ROUTE AGAIN
set touched {}
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set resized [expr {[lsearch -exact -index 0 $changed $inst] >= 0}]
  if {!$resized && [dict get $before [$inst getName]] eq [$inst getLocation]} continue
  if {!$resized} {
    lappend moved [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
if {[llength $moved] > 0} {
  error "ECO: legalization moved [llength $moved] other cells, [lrange $moved 0 9]"
}
puts "ECO: [llength $changed] drivers changed, no other cell moved, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(BLFF_ECO_DIR)/congestion.rpt
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(BLFF_ECO_DIR)/droute_drc.rpt
check_antennas -report_file $::env(BLFF_ECO_DIR)/antennas.log

# ROUTED NETS
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    error "ECO: $name is not routed"
  }
}
write_db $::env(BLFF_ECO_DB)
