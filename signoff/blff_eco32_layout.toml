# THE ECO LAYOUT, BOTH SPEED GRADES
# signoff/blff_eco32.toml (clk_core at 137.5 MHz) and
# signoff/blff_150_eco32.toml (clk_core at 150 MHz) judge the ECO layout of
# revision 3.3: the changes of revisions 3.1 and 3.2, made metal-only on the
# base layout that the frozen sources build (doc/plan.rst, Revisions 3.1 to
# 3.3). This file holds what they share, as signoff/blff_layout.toml does for
# the base layout, with the frozen start, the revision's targets and the
# faults planted in the ECO layout's files.
patience = 3

[files]
synth = "build/eco32/synth/blff.v"
def = "build/eco32/final/blff.def"
gds = "build/eco32/final/blff.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement and the RTL ties scan_out low; scan_en and test_mode are held low in functional operation (doc/interface.rst), so the netlists are compared with the RTL in that mode"

# OUTPUT REGISTERS
# The register behind each functional output stands beside its pin and is
# clocked 0.2 ns after the others (flow/config_cts.mk), so that its port meets
# the hold budget with no delay cell in the crowded edge strip.
[[timing.offset]]
name = ["u_east_io.g_cavity*.correction_data*", "u_east_io.cor_out_valid*", "u_passthru.stage2_*", "u_link_out.tl_out_data*", "u_link_out.tl_out_valid*"]
reason = "output registers beside their pins, clocked 0.2 ns late so that each port meets its hold budget without a delay cell (doc/plan.rst, Revision 3.0)"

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
reason = "the read side selects a FIFO word only after the write pointer that covers it has passed both synchronizer stages, and the word's path is bounded to one clk_core period"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_tl_n"]
to = ["u_core_reset.stage1", "u_link_in.u_core_reset_sync.stage1", "u_link_out.u_core_reset_sync.stage1",
      "u_link_in.u_tl_reset_sync.stage1", "u_link_in.u_tl_reset_sync.stage2",
      "u_link_out.u_tl_reset_sync.stage1", "u_link_out.u_tl_reset_sync.stage2"]
reason = "each reset pin reaches only reset synchronizers: on clk_tl a two-flop synchronizer that the link reset clears at once and that samples the AND of both pins, so that a core reset reaches the link side's outputs at a clk_tl edge, and on clk_core a three-flop sampler, as the specification asks for the core reset"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_tl_n"]
reason = "in shift mode test_mode takes every reset straight from its pin, so that the tester controls it; the tester holds both resets inactive while it shifts and captures, and the shift constraints time both pins as inputs"

# The kit's density rules are left to the chip, which fills over and inside
# the block; the block itself carries no fill.
# The kit's SRAM macros are black boxes to sign-off's DRC, which checks the
# block's own shapes against their pins and obstructions only; make
# check-macro-drc runs the kit's main and extra rules on a window round each
# macro and stands in for the rest (signoff/pending).
[decks]
extra_rules = true

# FROZEN LAYOUT
# Revisions 3.1 and 3.2 change metal and vias only. The start is a copy of
# the base layout's final DEF, kept aside by make. The netlist and the logic can't be
# kept, since the changes connect spare cells into new function, move the
# clock gates' test enables to scan_en and rewire the link side's reset
# synchronizers.
[frozen]
start = "build/eco32/start/blff.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change on the base layout: no cell added, removed, moved or resized, the clock tree as it was, and ports, pins, their order and the outline as they were"

# REVISION TARGETS
# No cell may change.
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

# PLANTED FAULTS
# Each fault is planted in sign-off's copy of the build, in the ECO layout's
# files, and its command runs the own check on them without remaking
# anything (tests/faults/README.rst). The RTL's faults stay with the base
# layout's configurations, since 3.1's patch leaves functional operation alone, but
# for the link side's reset, which 3.2's patch changes and its own fault
# plants in the patched RTL.

[[fault]]
name = "moved_register"
build = "make FAULT_DB=build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb plant-move_register"
command = "make eco-recheck-slices"
says = "um from its site"
needs = ["build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "turned_macro"
build = "make FAULT_DB=build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb eco-plant-turn_macro"
command = "make eco-recheck-floorplan"
says = "is R180, not"
needs = ["build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "swapped_pins"
build = "make FAULT_DB=build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb eco-plant-swap_pins"
command = "make eco-recheck-floorplan"
says = "bit order: res_in_data"
needs = ["build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "inverted_test_mode"
build = "make FAULT_DB=build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb eco-plant-invert_test_mode"
command = "make eco-recheck-floorplan"
says = "chain 4 does not reach scan_out"
needs = ["build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "clocked_spare"
build = "make FAULT_DB=build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb eco-plant-clock_spare"
command = "make eco-recheck-floorplan"
says = "pin CLK is not tied"
needs = ["build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "swapped_scan_data"
build = "bash tests/faults/swap_scan_data.sh build/eco32/final/blff.v build/eco32/final/blff.v"
command = "make eco-recheck-scan"
says = "bits compared, FAIL"
needs = ["build/eco32/final/blff.v", "build/eco32/flow/results/ihp-sg13g2/blff/base/scan_chains.txt"]

[[fault]]
name = "ungated_memory_enable"
build = "python3 tests/faults/ungate_memory_enable.py build/eco32/final/blff.v build/eco32/final/blff.v"
command = "make eco-recheck-scan-enables"
says = "memory enables: 14 passed, 1 failed"
needs = ["build/eco32/final/blff.v", "build/eco32/flow/results/ihp-sg13g2/blff/base/scan_chains.txt"]

[[fault]]
name = "gate_on_test_mode"
build = "bash tests/faults/gate_on_test_mode.sh build/eco32/final/blff.v build/eco32/final/blff.v"
command = "make eco-recheck-capture"
says = "capture: 0 passed, 1 failed"
needs = ["build/eco32/final/blff.v", "build/eco32/flow/results/ihp-sg13g2/blff/base/scan_chains.txt"]

[[fault]]
name = "unreset_status_flag"
build = "bash tests/faults/status_flag_reset.sh build/eco32/final/blff.v build/eco32/final/blff.v"
command = "make eco-recheck-reset-x-final"
says = "unknown status"
needs = ["build/eco32/final/blff.v"]

[[fault]]
name = "asynchronous_link_reset"
build = "bash tests/faults/async_link_reset.sh build/eco32/src/rtl/blff_reset_sync.sv build/eco32/src/rtl/blff_reset_sync.sv"
command = "make eco-recheck-link-reset"
says = "link reset: 0 passed, 2 failed"
needs = ["build/eco32/src/rtl/blff_reset_sync.sv"]

[[fault]]
name = "nand_to_nor"
build = "bash tests/faults/nand_to_nor.sh build/eco32/final/blff.v build/eco32/final/blff.v"
command = "make eco-recheck-equiv"
says = "the netlist differs from the RTL"
needs = ["build/eco32/final/blff.v"]

[[fault]]
name = "lef_moved_pin"
build = "tclsh tests/faults/lef_moved_pin.tcl build/eco32/handoff/blff.lef build/eco32/handoff/blff.lef"
command = "make eco-recheck-lef"
says = "cor_out_data[3] has Metal3"
needs = ["build/eco32/flow/results/ihp-sg13g2/blff/base/6_final.odb"]
