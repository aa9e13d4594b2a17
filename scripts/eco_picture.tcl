# ECO PICTURE
# The ECO layout with the spare cells of a connection table, the registers
# that the revision rewires and its new nets highlighted, and the other wires
# hidden: by default revision 3.1's spares, the 108 clock gates and the eco_
# nets. BLFF_MARKS, BLFF_MARK_COUNT and BLFF_NETS pick other registers and
# nets. Highlights are drawn only by the graphical build, so this runs with
# -gui on an offscreen display.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(BLFF_DEF)
set block [ord::get_db_block]

# HIGHLIGHTS
set table [open $::env(BLFF_CONNECTIONS)]
set names [lsort -unique [lmap line [lrange [split [string trim [read $table]] \n] 1 end] {lindex [split $line \t] 0}]]
close $table
set cells 0
foreach name $names {
  incr cells [select -type Inst -name $name -highlight 0]
}
set marks [expr {[info exists ::env(BLFF_MARKS)] ? $::env(BLFF_MARKS) : ""}]
set wanted [expr {[info exists ::env(BLFF_MARK_COUNT)] ? $::env(BLFF_MARK_COUNT) : 108}]
set gates 0
foreach inst [$block getInsts] {
  if {$marks eq "" ? [[$inst getMaster] getName] eq "sg13g2_slgcp_1" : [string match $marks [$inst getName]]} {
    incr gates [select -type Inst -name [$inst getName] -highlight 1]
  }
}
set nets 0
foreach pattern [expr {[info exists ::env(BLFF_NETS)] ? $::env(BLFF_NETS) : "eco_*"}] {
  incr nets [select -type Net -name $pattern -highlight 2]
}
if {$cells != [llength $names] || $gates != $wanted || $nets < 4} {
  error "ECO picture: $cells of [llength $names] spare cells, $gates of $wanted registers, $nets nets found"
}
puts "ECO picture: $cells spare cells, $gates registers, $nets nets highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution 3.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(BLFF_IMAGE)
