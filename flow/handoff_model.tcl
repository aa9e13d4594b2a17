# TIMING MODEL OF ONE CORNER
# Each corner is written in a session of its own, with only that corner's
# Liberty and parasitics loaded, so that no arc takes another corner's
# delays. The functional constraints of the same corner are read without
# their driving cells, which would otherwise count into every input arc,
# without the on-chip variation derates, which the chip applies to the model
# in turn, and without source latency.
read_db $::env(BLFF_DB)
set out $::env(BLFF_HANDOFF)
set corner $::env(BLFF_CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

# The standard cells are timed with the layout platform's Liberty, as in the
# layout flow and in sign-off.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
read_spef $out/blff_$corner.spef
read_sdc $out/logs/model_func_$corner.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name blff_$corner $out/blff_$corner.lib
