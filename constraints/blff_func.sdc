# The clk_core period is the speed grade's, from its period file read just
# before this one: constraints/blff_period.sdc (137.5 MHz) or
# constraints/blff_150_period.sdc (150 MHz).
if {![info exists core_period]} {
  error "blff_func.sdc: read a grade's period file first (constraints/blff_period.sdc or constraints/blff_150_period.sdc)"
}
set link_period 16.0
source constraints/blff_common.sdc

# TEST CONTROLS
# Functional mode holds scan off and every clock gate and reset synchronizer in
# its functional path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
source constraints/blff_io.sdc

# SCAN PORTS
# With scan_en low, scan_in reaches only the scan data pins, whose setup check
# the Liberty gives without a condition. The delay on the clock of each chain
# keeps the port constrained, and the false path drops those checks. scan_out
# is held low by test_mode.
set_input_delay -clock clk_tl 0.0 [get_ports {scan_in[0]}]
set_input_delay -clock clk_core 0.0 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_false_path -from [get_ports {scan_in[*]}]
