# TIMING MODEL OF ONE CORNER
# Each corner is written in a session of its own, with only that corner's
# Liberty loaded, so that no arc takes another corner's delays. The functional
# constraints are read without their driving cells, which would otherwise
# count into every input arc, and without source latency.
read_db $::env(BLFF_DB)
set out $::env(BLFF_HANDOFF)
set corner $::env(BLFF_CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
read_spef $out/blff.spef
read_sdc $out/logs/model_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name blff_$corner $out/blff_$corner.lib
