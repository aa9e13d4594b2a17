set ::report_stage 5_grt
source $::env(BLFF_FLOW)/stage_report.tcl
