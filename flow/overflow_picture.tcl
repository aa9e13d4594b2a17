# OVERFLOW PICTURE
# The global router's last congestion report, in the detailed router's
# marker format, is drawn over the placed cells. Markers are drawn only by
# the graphical build, so this runs with -gui on an offscreen display.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(BLFF_DEF)

set block [ord::get_db_block]
if {$::env(BLFF_MARKERS) eq ""} {
  puts "Overflow picture: 0 overflowing edges, the last global route wrote no congestion report"
} else {
  set category [odb::dbMarkerCategory_fromTR [$block getChip] Overflow $::env(BLFF_MARKERS)]
  puts "Overflow picture: [$category getMarkerCount] overflowing edges from [file tail $::env(BLFF_MARKERS)]"
  gui::select_marker_category $category
}

# Wires would hide the markers.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution 2.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(BLFF_IMAGE)
