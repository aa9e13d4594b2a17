# CLOCKS
# In shift mode the tester drives both clocks at 25 MHz from one timing set,
# so they are timed as one synchronous pair. scan_en then meets the clk_tl
# registers in one shift period, as it does in the block's constraints.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_tl -period 40.0 [get_ports clk_tl]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_tl]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_tl}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST CONTROLS
set_case_analysis 1 [get_ports test_mode]
