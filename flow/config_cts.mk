include $(dir $(DESIGN_CONFIG))config.mk

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree too. The root wires from the
# south edge are buffered every 500 um; shorter spacings made the tree twice
# as deep for the same skew.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
# The tree aims at a clock slew of 170 ps at the slow corner, about 115 ps
# at the typical one against the 150 ps that sign-off allows there. The
# libraries' own aim gave 67 ps at the typical corner and a tree whose cells
# drew about 3.7 mW in the workload.
export CTS_MAX_SLEW = 0.17
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) -max_slew $(CTS_MAX_SLEW) $(PNR_CTS_OPTIONS)
export BLFF_MACRO_CLOCK_OFFSET = 1.0
export BLFF_OUTPUT_CLOCK_LAG = 0.2
export PRE_CTS_TCL = $(BLFF_FLOW)/cts_macro_offset.tcl

# REPAIR AFTER THE TREE
# The constraints are read again once the tree exists, so that the port delays
# count from the mean register arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export BLFF_SDC = $(BLFF_ROOT)/constraints/blff_flow.sdc
export POST_CTS_TCL = $(BLFF_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
# Repair closes setup with margin, since sign-off read the control's readback
# paths, whose wires cross the lanes, 0.4 ns below the estimate after the tree.
export SETUP_SLACK_MARGIN = 0.4
