include $(dir $(DESIGN_CONFIG))config_route.mk

# DETAILED ROUTE
# The router cures antenna violations itself; the flow's rounds of diode
# repair after it then find none left, and any that stand are reported.
export DETAILED_ROUTE_END_ITERATION = 64
export POST_DETAIL_ROUTE_TCL = $(BLFF_FLOW)/droute_report.tcl

# PARASITICS AFTER ROUTING
# Sign-off scales the capacitance of one nominal extraction by 1.12 for its
# max-RC corner (slow) and by 0.88 for its min-RC corner (fast), and leaves
# the resistance. The reports after routing read the flow's own extraction
# in the same way.
export BLFF_CORNER_CAP_SCALE = slow 1.12 fast 0.88

# FILLER
# Filler cells only: the kit's decap cells break rule M1.b once routed.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL REPORT
# The stock report times one extraction for both corners, so its metrics are
# written by the hook instead, once each corner has its own parasitics.
export SKIP_REPORT_METRICS = 1
export POST_FINAL_REPORT_TCL = $(BLFF_FLOW)/final_report.tcl

# GDS
# The SRAM layouts join the cells' layouts in the merge.
export ADDITIONAL_GDS = $(BLFF_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
                        $(BLFF_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
