# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails along the rows and TopMetal1 straps across them, joined by via
# stacks. The straps are also the block's supply pins; TopMetal2 is left to
# the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 25.2
# The stacks are held to two cuts across the strap. At full strap width their
# pads on Metal2 and Metal4 closed 9 of the 15 vertical tracks under every
# strap, in every row, and global route overflowed in those columns.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM GRID
# The SRAM supply pins run up the macro on Metal4, VDD! and VDDARRAY! in two
# separate bands. Metal5 straps across the macro reach both bands at a 30 um
# pitch in either orientation, and the TopMetal1 straps above feed them. The
# straps take about an eighth of the Metal5 tracks over a macro, so the
# pass-through keeps the rest to cross it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
