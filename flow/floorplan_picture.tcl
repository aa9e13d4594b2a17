# FLOORPLAN PICTURE OF THE ROUTED LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(BLFF_DEF)

# Filler and the routing would cover the strips, the spine and the columns.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$options $::env(BLFF_IMAGE)
