# The layout is built at the 150 MHz grade's period, which is set in one
# place for that grade, and serves the 137.5 MHz grade as well.
source constraints/blff_150_period.sdc
set link_period 16.0
source constraints/blff_common.sdc
source /opt/signoff/sdc.tcl
source constraints/blff_io.sdc

# SCAN PORTS
# Layout leaves scan_en and test_mode free, so that the scan paths get hold
# repair. The scan ports take the shift budget as a share of the functional
# period (8.0 ns of 40 ns), since the tester clocks are not known here.
set scan_core_delay [expr {0.2 * $core_period}]
set scan_link_delay [expr {0.2 * $link_period}]
set scan_core_inputs [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set scan_core_outputs [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]

set_input_delay {*}$core_clock -max $scan_core_delay $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_core_delay $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs
set_input_delay {*}$link_clock -max $scan_link_delay [get_ports {scan_in[0]}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$link_clock -max $scan_link_delay [get_ports {scan_out[0]}]
set_output_delay {*}$link_clock -min 0.0 [get_ports {scan_out[0]}]

# scan_en reaches registers of both clocks, so it is timed on each.
set_input_delay {*}$core_clock -max $scan_core_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$link_clock -max $scan_link_delay -add_delay [get_ports scan_en]
set_input_delay {*}$link_clock -min 0.0 -add_delay [get_ports scan_en]

# test_mode changes only between modes, with the clocks stopped. A bound of one
# clk_tl period keeps its trees to the clock gates, reset muxes and scan outputs
# short, and hold means nothing on it.
set_input_delay {*}$core_clock 0.0 [get_ports test_mode]
set_max_delay $link_period -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# RESETS IN TEST MODE
# With test_mode free, each reset pin also reaches every register of its
# domain and the link handshake outputs through the synchronizer's test mux,
# a path that exists in shift mode only. These pins therefore take the shift
# period as their bound here; their functional paths end at the first
# synchronizer stage.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_tl_n}]
