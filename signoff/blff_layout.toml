# THE LAYOUT OF BOTH SPEED GRADES
# signoff/blff.toml (clk_core at 137.5 MHz) and signoff/blff_150.toml
# (clk_core at 150 MHz) judge one layout. This file holds what they share: the
# built files, the macros, the inserted scan ports, the crossings, the decks
# and the planted faults. Each grade's file adds its limits, its design
# description, its modes, its power window and its goals.
patience = 3

[files]
synth = "build/synth/blff.v"
def = "build/flow/final/blff.def"
gds = "build/flow/final/blff.gds"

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
reason = "each reset pin reaches only reset synchronizers: an asynchronously asserted two-flop synchronizer on clk_tl, and a three-flop sampler on clk_core, as the specification asks for the core reset"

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

# PLANTED FAULTS
# Each fault damages one file of the routed layout in sign-off's copy of the
# build, or patches the RTL, and its command runs the project's own check on
# that copy without remaking anything (tests/faults/README.rst).

[[fault]]
name = "moved_register"
build = "make FAULT_DB=build/flow/results/ihp-sg13g2/blff/base/6_final.odb plant-move_register"
command = "make recheck-slices"
says = "um from its site"
needs = ["build/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "turned_macro"
build = "make FAULT_DB=build/flow/results/ihp-sg13g2/blff/base/6_final.odb plant-turn_macro"
command = "make recheck-floorplan"
says = "is R180, not"
needs = ["build/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "swapped_pins"
build = "make FAULT_DB=build/flow/results/ihp-sg13g2/blff/base/6_final.odb plant-swap_pins"
command = "make recheck-floorplan"
says = "bit order: res_in_data"
needs = ["build/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "inverted_test_mode"
build = "make FAULT_DB=build/flow/results/ihp-sg13g2/blff/base/6_final.odb plant-invert_test_mode"
command = "make recheck-floorplan"
says = "chain 4 does not reach scan_out"
needs = ["build/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "swapped_scan_data"
build = "bash tests/faults/swap_scan_data.sh build/flow/final/blff.v build/flow/final/blff.v"
command = "make recheck-scan"
says = "bits compared, FAIL"
needs = ["build/flow/final/blff.v", "build/flow/results/ihp-sg13g2/blff/base/scan_chains.txt"]

[[fault]]
name = "transport_valid_reset"
patch = "tests/faults/transport_valid_reset.patch"
command = "make recheck-reset-x"
says = "unknown cor_out_valid"

[[fault]]
name = "unreset_status_flag"
build = "bash tests/faults/status_flag_reset.sh build/flow/final/blff.v build/flow/final/blff.v"
command = "make recheck-reset-x-final"
says = "unknown status"
needs = ["build/flow/final/blff.v"]

[[fault]]
name = "nand_to_nor"
build = "bash tests/faults/nand_to_nor.sh build/flow/final/blff.v build/flow/final/blff.v"
command = "make recheck-equiv"
says = "the netlist differs from the RTL"
needs = ["build/flow/final/blff.v"]

[[fault]]
name = "lef_moved_pin"
build = "tclsh tests/faults/lef_moved_pin.tcl build/handoff/blff.lef build/handoff/blff.lef"
command = "make recheck-lef"
says = "cor_out_data[3] has Metal3"
needs = ["build/flow/results/ihp-sg13g2/blff/base/6_final.odb"]

[[fault]]
name = "clocked_spare"
build = "make FAULT_DB=build/flow/results/ihp-sg13g2/blff/base/6_final.odb plant-clock_spare"
command = "make recheck-floorplan"
says = "pin CLK is not tied"
needs = ["build/flow/results/ihp-sg13g2/blff/base/6_final.odb"]
