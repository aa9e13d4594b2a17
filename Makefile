SHELL = /bin/bash
.DEFAULT_GOAL = place
.PHONY: FORCE

RTL_FILES = $(sort $(wildcard rtl/*.sv))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

# content_stamp(files, command): rewrites the stamp $@ only when the files'
# contents or the command's output change, so that later stages go by
# contents and not by dates.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); $(2); } > $@.new 2>&1
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk

# ==== SYNTHESIS AND EQUIVALENCE ====
.PHONY: synth equiv-synth
synth: build/synth/blff.v
equiv-synth: build/synth/equiv/PASS

# ==== FLOORPLAN TO PLACEMENT ====
# The flow runs from the netlist through global placement, resizing and
# detailed placement, with the project's hooks, and writes the placed DEF and
# a picture of it. Any change of its inputs reruns it from the start.
FLOW_THREADS = 8
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/blff/base
FLOW_INPUTS = build/synth/blff.v $(CONSTRAINTS) $(filter-out $(LATE_FLOW_FILES),$(sort $(wildcard flow/*))) tools/tools.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE)
PLACED_DB = $(FLOW_RESULTS)/3_place.odb
PLACED_DEF = build/flow/placed.def

.PHONY: place check-floorplan check-slices check-floorplan-fault check-slices-fault early
place: build/flow/place.done check-floorplan check-slices

build/flow/inputs.sha: build/synth/blff.v FORCE
	$(call content_stamp,$(FLOW_INPUTS),$(PNR_EXE) -version)

build/flow/place.done: build/flow/inputs.sha
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	$(ORFS) place > build/flow/place.log 2>&1 || { tail -40 build/flow/place.log; exit 1; }
	BLFF_DB=$(PLACED_DB) BLFF_DEF=$(PLACED_DEF) $(PNR_EXE) -exit flow/write_def.tcl > build/flow/write_def.log 2>&1
	BLFF_DEF=$(PLACED_DEF) BLFF_IMAGE=build/flow/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > build/flow/picture.log 2>&1
	cat $(FLOW_WORK)/reports/ihp-sg13g2/blff/base/3_worst_paths.rpt | head -12
	touch $@

check-floorplan: build/flow/place.done
	BLFF_DB=$(PLACED_DB) $(PNR_EXE) -exit scripts/check_floorplan.tcl

check-slices: build/flow/place.done
	BLFF_DB=$(PLACED_DB) $(PNR_EXE) -exit scripts/check_slices.tcl

# Both checks must fail on a database with one fault planted.
check-slices-fault: build/flow/place.done
	printf '%s\n' 'read_db $$::env(BLFF_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {![string match *u_passthru.stage1_data* [$$inst getName]]} continue' \
	  '  $$inst setPlacementStatus PLACED' \
	  '  $$inst setLocation {*}[lmap value [$$inst getLocation] {expr {$$value + 20000}}]' \
	  '  puts "moved [$$inst getName] by 20 um in x and y"' \
	  '  break' \
	  '}' \
	  'write_db $$::env(BLFF_FAULT_DB)' > build/flow/move_register.tcl
	BLFF_DB=$(PLACED_DB) BLFF_FAULT_DB=build/flow/moved_register.odb $(PNR_EXE) -exit build/flow/move_register.tcl | grep moved
	! BLFF_DB=build/flow/moved_register.odb $(PNR_EXE) -exit scripts/check_slices.tcl

check-floorplan-fault: build/flow/place.done
	printf '%s\n' 'read_db $$::env(BLFF_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {![[$$inst getMaster] isBlock]} continue' \
	  '  $$inst setPlacementStatus PLACED' \
	  '  $$inst setOrient R180' \
	  '  puts "turned [$$inst getName] to R180"' \
	  '  break' \
	  '}' \
	  'write_db $$::env(BLFF_FAULT_DB)' > build/flow/bad_floorplan.tcl
	BLFF_DB=$(PLACED_DB) BLFF_FAULT_DB=build/flow/bad_floorplan.odb $(PNR_EXE) -exit build/flow/bad_floorplan.tcl | grep turned
	! BLFF_DB=build/flow/bad_floorplan.odb $(PNR_EXE) -exit scripts/check_floorplan.tcl
	printf '%s\n' 'read_db $$::env(BLFF_DB)' \
	  'set block [ord::get_db_block]' \
	  'set dbu [$$block getDbUnitsPerMicron]' \
	  'foreach name {res_in_data[0] res_in_data[1]} {' \
	  '  set box [lindex [[lindex [[$$block findBTerm $$name] getBPins] 0] getBoxes] 0]' \
	  '  dict set places $$name [list [expr {([$$box xMin] + [$$box xMax]) / 2.0 / $$dbu}] [expr {([$$box yMin] + [$$box yMax]) / 2.0 / $$dbu}]]' \
	  '}' \
	  'place_pin -pin_name {res_in_data[0]} -layer Metal3 -location [dict get $$places {res_in_data[1]}] -force_to_die_boundary' \
	  'place_pin -pin_name {res_in_data[1]} -layer Metal3 -location [dict get $$places {res_in_data[0]}] -force_to_die_boundary' \
	  'puts "swapped res_in_data[0] and res_in_data[1]"' \
	  'write_db $$::env(BLFF_FAULT_DB)' > build/flow/swap_pins.tcl
	BLFF_DB=$(PLACED_DB) BLFF_FAULT_DB=build/flow/swapped_pins.odb $(PNR_EXE) -exit build/flow/swap_pins.tcl | grep swapped
	! BLFF_DB=build/flow/swapped_pins.odb $(PNR_EXE) -exit scripts/check_floorplan.tcl > build/flow/swapped_pins.log
	grep "bit order: res_in_data" build/flow/swapped_pins.log
	printf '%s\n' 'read_db $$::env(BLFF_DB)' \
	  'set block [ord::get_db_block]' \
	  'set inverter [odb::dbInst_create $$block [[ord::get_db] findMaster sg13g2_inv_1] fault_inverter]' \
	  'set net [odb::dbNet_create $$block fault_inverted_test_mode]' \
	  '[$$inverter findITerm A] connect [[$$block findBTerm test_mode] getNet]' \
	  '[$$inverter findITerm Y] connect $$net' \
	  'set gate [[[$$block findBTerm {scan_out[4]}] getNet] getFirstOutput]' \
	  'while {![string match sg13g2_and2_* [[[$$gate getInst] getMaster] getName]]} {' \
	  '  set gate [[[[$$gate getInst] findITerm A] getNet] getFirstOutput]' \
	  '}' \
	  '[[$$gate getInst] findITerm B] disconnect' \
	  '[[$$gate getInst] findITerm B] connect $$net' \
	  'puts "gated scan_out[4] with an inverted test_mode"' \
	  'write_db $$::env(BLFF_FAULT_DB)' > build/flow/invert_test_mode.tcl
	BLFF_DB=$(PLACED_DB) BLFF_FAULT_DB=build/flow/inverted_test_mode.odb $(PNR_EXE) -exit build/flow/invert_test_mode.tcl | grep gated
	! BLFF_DB=build/flow/inverted_test_mode.odb $(PNR_EXE) -exit scripts/check_floorplan.tcl > build/flow/inverted_test_mode.log
	grep "chain 4 does not reach scan_out" build/flow/inverted_test_mode.log
	printf '%s\n' 'read_db $$::env(BLFF_DB)' \
	  'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {![string match spare_*_flop [$$inst getName]]} continue' \
	  '  [$$inst findITerm CLK] disconnect' \
	  '  [$$inst findITerm CLK] connect [[$$block findBTerm clk_core] getNet]' \
	  '  puts "clocked [$$inst getName] by clk_core"' \
	  '  break' \
	  '}' \
	  'write_db $$::env(BLFF_FAULT_DB)' > build/flow/clock_spare.tcl
	BLFF_DB=$(PLACED_DB) BLFF_FAULT_DB=build/flow/clocked_spare.odb $(PNR_EXE) -exit build/flow/clock_spare.tcl | grep clocked
	! BLFF_DB=build/flow/clocked_spare.odb $(PNR_EXE) -exit scripts/check_floorplan.tcl > build/flow/clocked_spare.log
	grep "pin CLK is not tied" build/flow/clocked_spare.log

early: build/flow/place.done
	signoff run signoff/blff.toml --early $(PLACED_DEF)

# ==== EQUIVALENCE AFTER PLACEMENT ====
# The placed netlist, after scan stitching and repair, is proved against the
# RTL. The fault target changes one gate of a copy and must see the proof fail.
include tools/equiv.mk

PLACED_NETLIST = build/flow/placed.v
EQ_PLACE_DIR = $(realpath build)/equiv_place
LATE_FLOW_FILES += flow/write_netlist.tcl

.PHONY: equiv-place equiv-place-fault
equiv-place: build/equiv_place/PASS

$(PLACED_NETLIST): build/flow/place.done flow/write_netlist.tcl
	BLFF_DB=$(PLACED_DB) BLFF_NETLIST=$@ $(PNR_EXE) -exit flow/write_netlist.tcl > build/flow/write_netlist.log 2>&1

# The scan outputs leave the netlist copy, as they leave the reference.
build/flow/placed_no_scan_out.v: $(PLACED_NETLIST)
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $< > $@

build/equiv_place/PASS: build/flow/placed_no_scan_out.v $(RTL_FILES) tools/equiv.mk
	$(call prove_equal,$<,$(EQ_PLACE_DIR)/netlist,0)
	touch $@

# The first two-input NAND becomes a NOR.
equiv-place-fault: build/flow/placed_no_scan_out.v tools/equiv.mk
	sed -e '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $< > build/flow/placed_fault.v
	! cmp -s $< build/flow/placed_fault.v
	$(call prove_equal,build/flow/placed_fault.v,$(EQ_PLACE_DIR)/fault,1)

# ==== CLOCK TREE AND GLOBAL ROUTE ====
# Each stage starts from the saved database of the stage before it, so a change
# of the tree or routing settings never redoes placement.
include tools/layout.mk

CTS_FILES = flow/config_cts.mk flow/cts_macro_offset.tcl flow/cts_repair.tcl flow/stage_report.tcl \
            tools/layout.mk tools/pnr_late.tcl
ROUTE_FILES = flow/config_route.mk flow/groute_layers.tcl flow/groute_report.tcl
LATE_FLOW_FILES += $(filter flow/%,$(CTS_FILES) $(ROUTE_FILES))
ORFS_LATE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
            NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) $(PNR_LATE_VARS)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/blff/base
CTS_DB = $(FLOW_RESULTS)/4_cts.odb
GROUTE_DB = $(FLOW_RESULTS)/5_1_grt.odb

.PHONY: cts groute check-slices-cts check-slices-groute
cts: build/flow/cts.done check-slices-cts
groute: build/flow/groute.done check-slices-groute build/flow/groute_overflow.png

build/flow/cts_inputs.sha: FORCE
	$(call content_stamp,$(CTS_FILES),$(PNR_EXE) -version)

build/flow/cts.done: build/flow/place.done build/flow/cts_inputs.sha
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* build/flow/groute.done
	$(ORFS_LATE) DESIGN_CONFIG=$(CURDIR)/flow/config_cts.mk do-cts > build/flow/cts.log 2>&1 || { tail -40 build/flow/cts.log; exit 1; }
	for corner in slow typ; do \
	  BLFF_DB=$(CTS_DB) BLFF_CORNER=$$corner $(PNR_EXE) -exit scripts/clock_report.tcl > build/flow/clock_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(Clock|SRAM clock)' build/flow/clock_$$corner.log; \
	done
	head -3 $(FLOW_REPORTS)/4_cts.timing.rpt
	touch $@

check-slices-cts: build/flow/cts.done
	BLFF_DB=$(CTS_DB) $(PNR_EXE) -exit scripts/check_slices.tcl

build/flow/groute_inputs.sha: FORCE
	$(call content_stamp,$(ROUTE_FILES),$(PNR_EXE) -version)

build/flow/groute.done: build/flow/cts.done build/flow/groute_inputs.sha
	rm -f $(FLOW_RESULTS)/5_*
	$(ORFS_LATE) DESIGN_CONFIG=$(CURDIR)/flow/config_route.mk do-grt > build/flow/groute.log 2>&1 || { tail -40 build/flow/groute.log; exit 1; }
	head -3 $(FLOW_REPORTS)/5_grt.timing.rpt
	$(PNR_ROUTE_SUMMARY) build/flow/groute.log | tail -2
	BLFF_DB=$(GROUTE_DB) BLFF_GUIDES=$(FLOW_RESULTS)/route.guide $(PNR_EXE) -exit scripts/passthru_routes.tcl \
	  > build/flow/passthru_routes.log 2>&1 && grep '^Pass-through' build/flow/passthru_routes.log
	BLFF_DB=$(GROUTE_DB) BLFF_DEF=build/flow/groute.def $(PNR_EXE) -exit flow/write_def.tcl > build/flow/write_def.log 2>&1
	BLFF_DEF=build/flow/groute.def BLFF_IMAGE=build/flow/groute.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > build/flow/picture.log 2>&1
	touch $@

# The overflow left after the last repair, drawn over the placed cells.
LATE_FLOW_FILES += flow/overflow_picture.tcl
build/flow/groute_overflow.png: build/flow/groute.done flow/overflow_picture.tcl
	for report in congestion_post_recover_power congestion_post_repair_timing congestion_post_repair_design congestion; do \
	  test -f $(FLOW_REPORTS)/$$report.rpt || continue; \
	  BLFF_DEF=build/flow/groute.def BLFF_MARKERS=$(FLOW_REPORTS)/$$report.rpt BLFF_IMAGE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/overflow_picture.tcl > build/flow/overflow_picture.log 2>&1 || exit 1; \
	  grep '^Overflow picture' build/flow/overflow_picture.log; \
	  test -s $@ && exit 0; \
	done; \
	echo "no congestion report to draw"; exit 1

check-slices-groute: build/flow/groute.done
	BLFF_DB=$(GROUTE_DB) $(PNR_EXE) -exit scripts/check_slices.tcl

# ==== DETAILED ROUTE, FILLER AND GDS ====
# Detailed routing starts from the global-route database; the final stage
# writes the DEF, the netlist and the merged GDS, which are copied to
# build/flow/final under the block's name for sign-off.
FINISH_FILES = flow/config_finish.mk flow/droute_report.tcl
LATE_FLOW_FILES += $(FINISH_FILES)
ROUTE_DB = $(FLOW_RESULTS)/5_route.odb
FINAL_DIR = build/flow/final

.PHONY: route finish check-slices-route
route: build/flow/route.done check-slices-route
finish: build/flow/finish.done

build/flow/finish_inputs.sha: FORCE
	$(call content_stamp,$(FINISH_FILES),$(PNR_EXE) -version)

build/flow/route.done: build/flow/groute.done build/flow/finish_inputs.sha
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_* build/flow/finish.done
	$(ORFS_LATE) DESIGN_CONFIG=$(CURDIR)/flow/config_finish.mk do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > build/flow/route.log 2>&1 || { tail -40 build/flow/route.log; exit 1; }
	head -3 $(FLOW_REPORTS)/5_route.timing.rpt
	touch $@

check-slices-route: build/flow/route.done
	BLFF_DB=$(ROUTE_DB) $(PNR_EXE) -exit scripts/check_slices.tcl

build/flow/finish.done: build/flow/route.done
	rm -rf $(FINAL_DIR) $(FLOW_RESULTS)/6_*
	$(ORFS_LATE) DESIGN_CONFIG=$(CURDIR)/flow/config_finish.mk do-finish do-gds \
	  > build/flow/finish.log 2>&1 || { tail -40 build/flow/finish.log; exit 1; }
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/blff.def
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/blff.gds
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/blff.v
	BLFF_DEF=$(FINAL_DIR)/blff.def BLFF_IMAGE=$(FINAL_DIR)/blff.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > build/flow/picture.log 2>&1
	touch $@

# ==== SPARE CELLS ====
# The table of spare and tie cells that a metal-only fix can use, written from
# the final database into the documents, where it is committed, and a picture
# of the final layout with the spare cells highlighted.
.PHONY: spare-table
spare-table: build/flow/finish.done scripts/spare_table.tcl scripts/spare_picture.tcl
	BLFF_DB=$(FINAL_DB) BLFF_TABLE=doc/spare_cells.rst $(PNR_EXE) -exit scripts/spare_table.tcl
	BLFF_DEF=$(FINAL_DIR)/blff.def BLFF_IMAGE=build/flow/spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit scripts/spare_picture.tcl > build/flow/spare_picture.log 2>&1
	grep '^Spare picture' build/flow/spare_picture.log

# ==== CHECKS ON THE ROUTED LAYOUT ====
# The floorplan and slice checks read the final database, the equivalence
# proof and the scan shift simulation its netlist.
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST = $(FINAL_DIR)/blff.v

.PHONY: check-floorplan-final check-slices-final equiv-final
check-floorplan-final: build/flow/finish.done
	BLFF_DB=$(FINAL_DB) $(PNR_EXE) -exit scripts/check_floorplan.tcl

check-slices-final: build/flow/finish.done
	BLFF_DB=$(FINAL_DB) $(PNR_EXE) -exit scripts/check_slices.tcl

equiv-final: build/equiv_final/PASS

build/flow/final_no_scan_out.v: build/flow/finish.done
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(FINAL_NETLIST) > $@

build/equiv_final/PASS: build/flow/final_no_scan_out.v $(RTL_FILES) tools/equiv.mk
	$(call prove_equal,$<,$(realpath build)/equiv_final/netlist,0)
	touch $@

# ==== SCAN SHIFT AND RESET SIMULATIONS ====
# The shift simulation runs on the placed netlist, with the chain lengths that
# the stitch writes beside the placed database. The reset simulation runs on
# the RTL and on the synthesized netlist. Each fault target plants one fault
# in a copy and passes only when its check fails on it.
SCAN_NETLIST = $(PLACED_NETLIST)
SCAN_CHAIN_LIST = $(FLOW_RESULTS)/scan_chains.txt
SCAN_FILES = tests/scan/blff_scan_tb.sv tests/scan/run.sh tools/simulate.sh
RESET_X_FILES = tests/reset_x/blff_reset_x_tb.sv tests/reset_x/run.sh tools/simulate.sh

.PHONY: check-scan check-scan-final check-scan-fault check-reset-x check-reset-x-fault
check-scan: build/scan/PASS
check-scan-fault: build/scan/fault/CAUGHT
check-reset-x: build/reset_x/PASS
check-reset-x-fault: build/reset_x/fault/CAUGHT

build/scan/PASS: $(SCAN_NETLIST) $(SCAN_FILES)
	bash tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) build/scan/shift
	touch $@

# The same simulation on the netlist of the routed layout.
check-scan-final: build/scan/final/PASS

build/scan/final/PASS: build/flow/finish.done $(SCAN_FILES)
	bash tests/scan/run.sh $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) build/scan/final
	touch $@

# The first two scan flops of the netlist swap their scan data nets.
build/scan/fault/CAUGHT: $(SCAN_NETLIST) $(SCAN_FILES)
	rm -rf build/scan/fault && mkdir -p build/scan/fault
	awk 'NR == FNR { if (/^ *\.SCD\(/ && count < 2) link[++count] = $$0; next } \
	     /^ *\.SCD\(/ && done < 2 { done++; $$0 = link[3 - done] } { print }' \
	  $(SCAN_NETLIST) $(SCAN_NETLIST) > build/scan/fault/swapped.v
	! cmp -s $(SCAN_NETLIST) build/scan/fault/swapped.v
	! bash tests/scan/run.sh build/scan/fault/swapped.v $(SCAN_CHAIN_LIST) build/scan/fault
	grep -q "^chain .*FAIL" build/scan/fault/shift.log
	touch $@

build/reset_x/PASS: $(RTL_FILES) build/synth/blff.v $(RESET_X_FILES)
	bash tests/reset_x/run.sh build/reset_x/rtl
	bash tests/reset_x/run.sh build/reset_x/netlist --netlist build/synth/blff.v
	touch $@

# A copy of the RTL in which the core's transport valid register keeps its
# value through reset.
build/reset_x/fault/CAUGHT: $(RTL_FILES) $(RESET_X_FILES)
	rm -rf build/reset_x/fault && mkdir -p build/reset_x/fault/rtl
	cp $(RTL_FILES) build/reset_x/fault/rtl/
	sed -i "s/^      transport_valid <= '0;/      transport_valid <= transport_valid;/" build/reset_x/fault/rtl/blff_east_io.sv
	! cmp -s rtl/blff_east_io.sv build/reset_x/fault/rtl/blff_east_io.sv
	! bash tests/reset_x/run.sh build/reset_x/fault $(addprefix build/reset_x/fault/,$(RTL_FILES))
	grep -q "^unknown cor_out_valid" build/reset_x/fault/seed1.log
	touch $@

# ==== HAND-OFF VIEWS ====
# The chip level gets the GDS, the DEF and netlist, a LEF abstract, the
# parasitics and a timing model at each corner, and the constraints of each
# mode and corner written out flat. The parasitics are sign-off's own
# extraction. Each corner's model is written in a session of its own, from
# the functional constraints of that corner less their driving cells and
# derates, which the chip applies itself.
HANDOFF = build/handoff
HANDOFF_EXTRACTION = build/handoff-extraction
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_FILES = flow/handoff_views.tcl flow/handoff_constraints.tcl flow/handoff_model.tcl
LATE_FLOW_FILES += $(HANDOFF_FILES)

.PHONY: handoff
handoff: build/handoff/done

build/handoff/done: build/flow/finish.done $(HANDOFF_FILES) $(CONSTRAINTS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	cp $(FINAL_DIR)/blff.gds $(FINAL_DIR)/blff.def $(FINAL_DIR)/blff.v $(HANDOFF)/
	BLFF_DB=$(FINAL_DB) BLFF_HANDOFF=$(HANDOFF) $(PNR_EXE) -exit flow/handoff_views.tcl > $(HANDOFF)/logs/views.log 2>&1
	signoff run signoff/blff.toml --only parasitics -j 3 --out $(HANDOFF_EXTRACTION) > $(HANDOFF)/logs/extraction.log 2>&1 || \
	  { tail -20 $(HANDOFF)/logs/extraction.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_EXTRACTION)/parasitics/$$corner.spef $(HANDOFF)/blff_$$corner.spef || exit 1; \
	done
	pids=""; \
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    BLFF_DB=$(FINAL_DB) BLFF_HANDOFF=$(HANDOFF) BLFF_MODE=$$mode BLFF_CORNER=$$corner $(PNR_EXE) -exit flow/handoff_constraints.tcl \
	      > $(HANDOFF)/logs/constraints_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    grep -q -- '-reference_pin' $(HANDOFF)/blff_$${mode}_$$corner.sdc || \
	      { echo "blff_$${mode}_$$corner.sdc has no port delay from the clock tree"; exit 1; }; \
	    grep -E '^worst slack' $(HANDOFF)/logs/constraints_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	  done; \
	done
	pids=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(HANDOFF)/blff_func_$$corner.sdc > $(HANDOFF)/logs/model_func_$$corner.sdc; \
	  BLFF_DB=$(FINAL_DB) BLFF_HANDOFF=$(HANDOFF) BLFF_CORNER=$$corner $(PNR_EXE) -exit flow/handoff_model.tcl \
	    > $(HANDOFF)/logs/model_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF)/blff_$$corner.lib || { echo "no timing model at $$corner"; exit 1; }; \
	done
	ls -l $(HANDOFF)
	touch $@

# ==== SIGN-OFF ====
# make signoff builds each stage whose inputs changed, from synthesis to the
# GDS (from a clean checkout, all of them), runs the project's own checks on
# the routed layout, each fault target beside its check, writes the hand-off
# views, and then runs the sign-off command on every check and both modes.
# It goes on after a failing check and fails at the end if any did. SIGNOFF_ARGS="--record" renews
# runs/signoff.csv.
SIGNOFF_OUT = build/signoff/blff
SIGNOFF_ARGS =
OWN_CHECKS = check-floorplan-final check-floorplan-fault check-slices-final check-slices-fault \
             equiv-final equiv-place-fault check-scan-final check-scan-fault \
             check-reset-x check-reset-x-fault

.PHONY: signoff own-checks
own-checks: $(OWN_CHECKS)

signoff: build/flow/finish.done
	status=0; \
	$(MAKE) --no-print-directory -k own-checks handoff || status=1; \
	signoff run signoff/blff.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	echo "make signoff: own checks and sign-off at commit $$(git describe --always --dirty 2>/dev/null || echo unknown), status $$status"; \
	exit $$status

# ==== CONTINUOUS INTEGRATION ====
# Every step runs, and the last line counts them.
.PHONY: ci
ci:
	bash scripts/ci.sh
