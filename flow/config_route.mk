include $(dir $(DESIGN_CONFIG))config_cts.mk

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(BLFF_FLOW)/groute_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLFF_FLOW)/groute_report.tcl
