# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tl -period $link_period [get_ports clk_tl]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_tl]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_tl}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# An output's wire to the chip starts at the block's edge, so its transition
# is bounded there at every corner.
set_max_transition 0.5 [all_outputs]

# RESETS
# Both resets are asynchronous to their clocks. A bound of one period of their
# own clock keeps the reset tree timed, and the release is retimed by the
# synchronizers, so hold on these paths means nothing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_tl_n]
set_false_path -hold -from [get_ports rst_tl_n]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_tl are asynchronous. Their only crossings are the Gray
# pointers into two-stage synchronizers and the FIFO words, which the read side
# takes through a mux qualified by a synchronized pointer. One clk_core period
# bounds the skew between pointer bits and keeps a word stable before it is
# selected; hold between unrelated edges is not a real check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tl] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tl]
set_false_path -hold -from [get_clocks clk_tl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tl]
