# CLOCKS
# Both clocks come straight from the top's ports and stay propagated, so
# each run sees the same arrival at the block's clock pins and times the
# block's own tree from its netlist or from its model. The clk_core period is
# the speed grade's, from its period file, read before this one.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tl -period 16.0 [get_ports clk_tl]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_tl]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_tl}]

# The block's only crossings lie inside it, behind its synchronizers.
set_clock_groups -asynchronous -group clk_core -group clk_tl

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST CONTROLS
# scan_en reaches the block from a stage register, so it is held low at that
# register's output.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_launch_scan_en/Q]

# With scan_en low, scan_in reaches only the scan data pins, which is no
# functional path. The block's own constraints drop it too.
set_false_path -from [get_cells u_launch_scan_in*]
