# LEF ABSTRACT AND PARASITICS
# The abstract blocks every layer that the block uses over its whole area,
# so the chip routes over it on TopMetal2 alone and joins the supply pins on
# TopMetal1. The parasitics come from the platform's extraction rules, which
# hold one nominal corner.
read_db $::env(BLFF_DB)
set out $::env(BLFF_HANDOFF)

write_abstract_lef -bloat_occupied_layers $out/blff.lef

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/blff.spef
