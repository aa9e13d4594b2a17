# Timing after detailed routing, on parasitics extracted from the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::report_stage 5_route
source $::env(BLFF_FLOW)/stage_report.tcl
