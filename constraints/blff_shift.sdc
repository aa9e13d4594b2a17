set core_period 40.0
set link_period 40.0
source constraints/blff_common.sdc

# TEST CONTROLS
# Shift mode holds test_mode high, which takes the resets straight from their
# pins and lets scan_out show the chains. scan_en stays free so that shift and
# capture are both timed. It opens the clock gates from revision 3.1 on; in
# release 3.0 test_mode opens them.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set link_clock [at_mean_arrival clk_tl]

# PORTS
# The tester drives and samples every port 8.0 ns from the shift clock. Scan
# chain 0 and the link interface run on clk_tl, all other ports on clk_core.
set link_inputs [get_ports {tl_in_data[*] tl_in_valid tl_out_ready scan_in[0] rst_tl_n}]
set link_outputs [get_ports {tl_in_ready tl_out_data[*] tl_out_valid scan_out[0]}]
set core_inputs [get_ports {rst_core_n pt_in_data[*] pt_in_valid res_in_data[*] res_in_valid scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_outputs [get_ports {pt_out_data[*] pt_out_valid cor_out_data[*] cor_out_valid[*] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]

set_input_delay {*}$core_clock -max 8.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_input_delay {*}$link_clock -max 8.0 $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 8.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_output_delay {*}$link_clock -max 8.0 $link_outputs
set_output_delay {*}$link_clock -min 0.0 $link_outputs

# scan_en reaches registers of both clocks, so it is timed on each.
set_input_delay {*}$core_clock -max 8.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$link_clock -max 8.0 -add_delay [get_ports scan_en]
set_input_delay {*}$link_clock -min 0.0 -add_delay [get_ports scan_en]
