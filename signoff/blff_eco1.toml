include = "signoff/blff.limits.toml"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/blff.v"
def = "build/eco/final/blff.def"
gds = "build/eco/final/blff.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/blff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blff_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# CLOCK-DOMAIN CROSSINGS
# clk_core and clk_tl are unrelated. The link FIFOs pass Gray-coded pointers
# through two-flop synchronizers, and their words are read only below the
# synchronized write pointer. Each reset pin is synchronized in every domain
# that it resets; test_mode bypasses the synchronizers.

[[crossing]]
scheme = "synchroniser"
from = ["u_link_in.u_fifo.read_gray", "u_link_in.u_fifo.write_gray", "u_link_out.u_fifo.read_gray", "u_link_out.u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers: one bit changes per step, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_in.u_tl_reset_sync.stage2", "u_link_out.u_tl_reset_sync.stage2"]
to = ["u_link_in.u_fifo.g_read_hold.u_hold_sync.stage1", "u_link_out.u_fifo.g_write_hold.u_hold_sync.stage1"]
reason = "the link side's synchronized reset, a level, tells the core side of the FIFO through a two-flop synchronizer to hold its pointer until the other side is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_link_in.u_fifo.g_word[*].word", "u_link_out.u_fifo.g_word[*].word"]
to = ["u_control.command", "u_link_out.tl_out_data"]
reason = "FIFO words are written a clock before the write pointer moves and read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_tl_n"]
to = ["u_core_reset.stage1", "u_link_in.u_core_reset_sync.stage1", "u_link_out.u_core_reset_sync.stage1",
      "u_link_in.u_tl_reset_sync.stage1", "u_link_in.u_tl_reset_sync.stage2",
      "u_link_out.u_tl_reset_sync.stage1", "u_link_out.u_tl_reset_sync.stage2"]
reason = "each reset pin reaches only reset synchronizers: an asynchronously asserted two-flop synchronizer on clk_tl, and a three-flop sampler on clk_core, as the specification asks for the core reset"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_tl_n"]
reason = "in shift mode test_mode takes every reset straight from its pin, so that the tester controls it; the tester holds both resets inactive while it shifts and captures, and the shift constraints time both pins as inputs"

[power]
mode = "func"
workload = "test=workload,seed=1"

# The kit's density rules are left to the chip, which fills over and inside
# the block; the block itself carries no fill.
[decks]
extra_rules = true


# FROZEN LAYOUT
# Revision 1.1 changes metal and vias only. Its start is a copy of the 1.0
# final DEF, kept aside by make. Three items can't be kept: the netlist and
# the logic, because the change reconnects spare cells into new function,
# and the clock tree, because the flag flop becomes a new sink of the
# status flops' leaf and one register of that leaf moves to another leaf,
# since Liberty allows eight loads on one (doc/plan.rst, Revision 1.1).
[frozen]
start = "build/eco/start/blff.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on the 1.0 layout: no cell added, removed, moved or resized, and ports, pins, their order and the outline as they were"

# REVISION TARGETS
# No cell may change, and the rerouted nets stay within the ceiling that the
# plan derives from the connections the change makes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# PLANTED FAULTS
# Each fault is planted in a copy of the project and its build, in the ECO
# layout's files, and its command runs the revision's copy of the check on
# them without remaking anything (tests/faults/README.rst).
[[fault]]
name = "moved_register"
build = "make FAULT_DB=build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb eco-plant-move_register"
command = "make eco-recheck-slices"
says = "um from its site"
needs = ["build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "turned_macro"
build = "make FAULT_DB=build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb eco-plant-turn_macro"
command = "make eco-recheck-floorplan"
says = "is R180, not"
needs = ["build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "swapped_pins"
build = "make FAULT_DB=build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb eco-plant-swap_pins"
command = "make eco-recheck-floorplan"
says = "bit order: res_in_data"
needs = ["build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "inverted_test_mode"
build = "make FAULT_DB=build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb eco-plant-invert_test_mode"
command = "make eco-recheck-floorplan"
says = "chain 4 does not reach scan_out"
needs = ["build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "clocked_spare"
build = "make FAULT_DB=build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb eco-plant-clock_spare"
command = "make eco-recheck-floorplan"
says = "pin CLK is not tied"
needs = ["build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "swapped_scan_data"
build = "bash build/eco/src/tests/faults/swap_scan_data.sh build/eco/final/blff.v build/eco/final/blff.v"
command = "make eco-recheck-scan"
says = "bits compared, FAIL"
needs = ["build/eco/final/blff.v", "build/eco/layout/scan_chains.txt"]

[[fault]]
name = "unreset_status_flag"
build = "bash build/eco/src/tests/faults/status_flag_reset.sh build/eco/final/blff.v build/eco/final/blff.v"
command = "make eco-recheck-reset-x"
says = "unknown status"
needs = ["build/eco/final/blff.v"]

[[fault]]
name = "nand_to_nor"
build = "bash tests/faults/nand_to_nor.sh build/eco/final/blff.v build/eco/final/blff.v"
command = "make eco-recheck-equiv"
says = "the netlist differs from the RTL"
needs = ["build/eco/final/blff.v"]

[[fault]]
name = "lef_moved_pin"
build = "tclsh tests/faults/lef_moved_pin.tcl build/eco/handoff/blff.lef build/eco/handoff/blff.lef"
command = "make eco-recheck-lef"
says = "cor_out_data[3] has Metal3"
needs = ["build/eco/flow/results/ihp-sg13g2/blff/base/6_final.odb"]
