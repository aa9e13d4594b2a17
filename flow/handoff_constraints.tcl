# CONSTRAINTS OF ONE MODE
# The mode's constraints are read on the routed layout and written out flat,
# so the chip level needs none of the block's scripts. The port delays count
# from the register nearest the mean clock arrival only when the tree is
# marked as built before they are read; without it they would count from
# the clock port.
read_db $::env(BLFF_DB)
set out $::env(BLFF_HANDOFF)
set mode $::env(BLFF_MODE)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_spef $out/blff.spef
set ::clock_tree_built 1
read_sdc constraints/blff_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/blff_$mode.sdc
