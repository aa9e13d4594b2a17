# ECO PICTURE
# The ECO layout with the spare cells that revision 3.1 connected, the nets
# of its memory enables and the 108 clock gates highlighted, and the other
# wires hidden. Highlights are drawn only by the graphical build, so this
# runs with -gui on an offscreen display.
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
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates [select -type Inst -name [$inst getName] -highlight 1]
  }
}
set nets [select -type Net -name eco_* -highlight 2]
if {$cells != [llength $names] || $gates != 108 || $nets < 15} {
  error "ECO picture: $cells of [llength $names] spare cells, $gates clock gates, $nets nets found"
}
puts "ECO picture: $cells spare cells, $gates clock gates, $nets nets highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution 3.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(BLFF_IMAGE)
