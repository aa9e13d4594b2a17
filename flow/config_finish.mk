include $(dir $(DESIGN_CONFIG))config_route.mk

# DETAILED ROUTE
# The router cures antenna violations itself; the flow's rounds of diode
# repair after it then find none left, and any that stand are reported.
export DETAILED_ROUTE_END_ITERATION = 64
export POST_DETAIL_ROUTE_TCL = $(BLFF_FLOW)/droute_report.tcl

# FILLER
# Filler cells only: the kit's decap cells break rule M1.b once routed.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
# The SRAM layouts join the cells' layouts in the merge.
export ADDITIONAL_GDS = $(BLFF_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
                        $(BLFF_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
