# Timing after detailed routing, on parasitics extracted from the wires.
set ::report_stage 5_route
source $::env(BLFF_FLOW)/corner_parasitics.tcl
source $::env(BLFF_FLOW)/stage_report.tcl
