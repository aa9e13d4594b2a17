# CONSTRAINTS OF ONE MODE AND CORNER
# The mode's constraints are read on the routed layout and written out flat,
# so the chip level needs none of the block's scripts. The port delays count
# from the register nearest the mean clock arrival, which moves with the
# corner, so each corner is written in a session of its own with only its
# Liberty and parasitics loaded. The tree must be marked as built before the
# constraints are read, or the port delays would count from the clock port.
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
set ::clock_tree_built 1
read_sdc $::env(BLFF_PERIOD_SDC)
read_sdc constraints/blff_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/blff_${mode}_$corner.sdc

# SLACK OF THE SAME SESSION
# Printed for comparison with sign-off in this mode and corner.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
