# REVISION 1.1 FAULTS
# Each fault is planted in a copy of the project and its build, in the ECO
# layout's files, and its command runs the revision's copy of the check on
# them without remaking anything.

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
