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
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source $::env(BLFF_FLOW)/stage_report.tcl
