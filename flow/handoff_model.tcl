# TIMING MODEL OF ONE MODE AND CORNER
# Each model is written in a session of its own, with only that corner's
# Liberty and parasitics loaded, so that no arc takes another corner's
# delays. The mode's constraints of the same corner are read without their
# driving cells, which would otherwise count into every input arc, and
# without source latency.
#
# The on-chip variation derates stay in. The model writer derates the paths
# inside the block into the setup and hold checks of the inputs, which the
# chip's own derates never reach, and leaves the clock-to-output arcs plain,
# so that the chip derates those as it derates its own cells.
read_db $::env(BLFF_DB)
set out $::env(BLFF_HANDOFF)
set mode $::env(BLFF_MODE)
set corner $::env(BLFF_CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

# The standard cells are timed with the layout platform's Liberty, as in the
# layout flow and in sign-off.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
read_spef $out/blff_$corner.spef
read_sdc $out/logs/model_${mode}_$corner.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The functional model keeps the name that the chip has used so far.
set name [expr {$mode eq "func" ? "blff_$corner" : "blff_${mode}_$corner"}]
write_timing_model -library_name $name $out/$name.lib
