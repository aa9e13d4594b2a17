# CONSTRAINTS AFTER THE TREE
# The port delays count from the mean register arrival, which the constraints
# find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BLFF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::report_stage 4_cts_before_repair
source $::env(BLFF_FLOW)/stage_report.tcl

# REPAIR
repair_timing_helper

# POWER RECOVERY
# Cells on paths with more slack than the repair's margin are sized down to
# that margin, to spare the power of the repair cells whose nets switch.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source $::env(BLFF_FLOW)/stage_report.tcl
