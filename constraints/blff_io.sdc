set core_clock [at_mean_arrival clk_core]
set link_clock [at_mean_arrival clk_tl]

# WEST EDGE
# The probe receiver abuts the west edge.
set_input_delay {*}$core_clock -max 2.6 [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {pt_in_data[*] pt_in_valid}]

# EAST EDGE
set_output_delay {*}$core_clock -max 2.9 [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {pt_out_data[*] pt_out_valid}]
set_input_delay {*}$core_clock -max 2.9 [get_ports {res_in_data[*] res_in_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {res_in_data[*] res_in_valid}]
set_output_delay {*}$core_clock -max 3.3 [get_ports {cor_out_data[*] cor_out_valid[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {cor_out_data[*] cor_out_valid[*]}]

# NORTH EDGE
set_input_delay {*}$link_clock -max 8.0 [get_ports {tl_in_data[*] tl_in_valid tl_out_ready}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {tl_in_data[*] tl_in_valid tl_out_ready}]
set_output_delay {*}$link_clock -max 8.0 [get_ports {tl_in_ready tl_out_data[*] tl_out_valid}]
set_output_delay {*}$link_clock -min 0.0 [get_ports {tl_in_ready tl_out_data[*] tl_out_valid}]

# RESETS
# The bounds in the common constraints time the reset paths. These delays only
# give each port its clock, which the timer needs to count the synchronizer
# input as a constrained endpoint.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$link_clock 0.0 [get_ports rst_tl_n]
