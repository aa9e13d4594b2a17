# SPARE CELL PICTURE
# The final layout with the spare and tie cells highlighted and the wires
# hidden. Highlights are drawn only by the graphical build, so this runs with
# -gui on an offscreen display.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(BLFF_DEF)

set count [select -type Inst -name spare_* -highlight 0]
if {!$count} {
  error "Spare picture: no spare cells in $::env(BLFF_DEF)"
}
puts "Spare picture: $count cells highlighted"
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution 3.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(BLFF_IMAGE)
