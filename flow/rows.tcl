# ROWS
# Rows stop one halo short of every macro: 10.08 um beside the blind edges,
# which leaves a channel for wires that pass the macros below Metal5, and two rows
# (7.56 um) along the pin edges, so that the operand registers sit right
# under the read data pins and the router still reaches the Metal2 pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
