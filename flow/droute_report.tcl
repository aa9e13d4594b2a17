# ANTENNA MARGIN
# The chip's wires add to the block's own ratio on every input, so each net
# is repaired to 10% below the rules, and the router then finishes the nets
# that the repair touched. A second round repairs what routing the first
# one lengthened.
foreach round {1 2} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$::all_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_margin.log

# Timing after detailed routing, on parasitics extracted from the wires.
set ::report_stage 5_route
source $::env(BLFF_FLOW)/corner_parasitics.tcl
source $::env(BLFF_FLOW)/stage_report.tcl
