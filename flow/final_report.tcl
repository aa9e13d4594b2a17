# TIMING OF THE FINAL LAYOUT
set ::report_stage 6_final
source $::env(BLFF_FLOW)/corner_parasitics.tcl
source $::env(BLFF_FLOW)/stage_report.tcl

# STOCK METRICS
# The stock final report reads its extraction once for both corners, so its
# metrics are skipped there (SKIP_REPORT_METRICS) and written here instead,
# on the parasitics of each corner.
set ::env(SKIP_REPORT_METRICS) 0
report_metrics 6 "finish"
