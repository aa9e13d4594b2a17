SHELL = /bin/bash
.DEFAULT_GOAL = place
.PHONY: FORCE

RTL_FILES = $(sort $(wildcard rtl/*.sv))

# SPEED GRADES
# One layout serves two speed grades of clk_core: blff, release 2.0 at
# 137.5 MHz, and blff_150 at 150 MHz. Each grade sets its period in one file,
# constraints/GRADE_period.sdc, which every timing session reads before the
# functional constraints (BLFF_PERIOD_SDC); all other constraints are shared,
# and signoff/GRADE.toml judges the grade. The layout is built at the faster
# grade (LAYOUT_GRADE), so its stages read only that grade's period, and both
# grades judge the one result. GRADE picks the grade
# of the checks and views that depend on the period, each in folders of its
# own: make GRADE=blff_150 check-reset-paths, for example.
GRADES = blff blff_150
GRADE = blff
LAYOUT_GRADE = blff_150
$(if $(filter $(GRADE),$(GRADES)),,$(error GRADE=$(GRADE) is none of $(GRADES)))
GRADE_SUFFIX = $(patsubst blff%,%,$(GRADE))
PERIOD_SDC = constraints/$(GRADE)_period.sdc
export BLFF_PERIOD_SDC = $(PERIOD_SDC)
OTHER_PERIOD_SDC = $(patsubst %,constraints/%_period.sdc,$(filter-out $(LAYOUT_GRADE),$(GRADES)))
CONSTRAINTS = $(filter-out $(OTHER_PERIOD_SDC),$(sort $(wildcard constraints/*.sdc)))
GRADE_CONSTRAINTS = $(sort $(CONSTRAINTS) $(PERIOD_SDC))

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

# FAULTS IN THE PLACED DATABASE
# catch(fault, check, message) plants tests/faults/FAULT.tcl in a copy of the
# placed database and passes only when the check fails on it with the message.
define catch
@mkdir -p build/faults
BLFF_DB=$(PLACED_DB) BLFF_FAULT_DB=build/faults/$(1).odb $(PNR_EXE) -exit tests/faults/$(1).tcl > build/faults/$(1)_plant.log 2>&1 || \
  { cat build/faults/$(1)_plant.log; exit 1; }
grep '^fault:' build/faults/$(1)_plant.log
! BLFF_DB=build/faults/$(1).odb $(PNR_EXE) -exit scripts/$(2).tcl > build/faults/$(1).log 2>&1
grep "$(3)" build/faults/$(1).log
endef

check-slices-fault: build/flow/place.done
	$(call catch,move_register,check_slices,um from its site)

check-floorplan-fault: build/flow/place.done
	$(call catch,turn_macro,check_floorplan,is R180)
	$(call catch,swap_pins,check_floorplan,bit order: res_in_data)
	$(call catch,invert_test_mode,check_floorplan,chain 4 does not reach scan_out)
	$(call catch,clock_spare,check_floorplan,pin CLK is not tied)

early: build/flow/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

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
equiv-place-fault: build/flow/placed_no_scan_out.v tools/equiv.mk tests/faults/nand_to_nor.sh
	bash tests/faults/nand_to_nor.sh $< build/flow/placed_fault.v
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

# The edges that overflow when every layer's adjustment is raised by
# MARGIN_EXTRA, on a fresh route of the global-route database (run groute-7).
MARGIN_EXTRA ?= 0.05
groute-margin: build/flow/groute.done
	rm -f build/flow/margin_$(MARGIN_EXTRA).rpt
	BLFF_DB=$(FLOW_RESULTS)/5_1_grt.odb BLFF_EXTRA=$(MARGIN_EXTRA) BLFF_REPORT=build/flow/margin_$(MARGIN_EXTRA).rpt \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -exit scripts/groute_margin.tcl > build/flow/margin_$(MARGIN_EXTRA).log 2>&1 || { tail -20 build/flow/margin_$(MARGIN_EXTRA).log; exit 1; }
	grep '^Margin:' build/flow/margin_$(MARGIN_EXTRA).log
	test -f build/flow/margin_$(MARGIN_EXTRA).rpt || { echo "Margin: no congestion report"; exit 1; }
	echo "Margin: $$(grep -c '^violation type' build/flow/margin_$(MARGIN_EXTRA).rpt) overflowing edges at $(MARGIN_EXTRA) over the adjustments"
	grep -A3 '^violation type' build/flow/margin_$(MARGIN_EXTRA).rpt | grep 'bbox' || true

# PASSAGES
# Per-layer demand and capacity of every overflowing gcell edge, over the
# draws that tools/placement_draws.sh kept under build/draws/DRAWS-SEED.
DRAWS ?= flow
.PHONY: passages check-passage-fault
passages:
	@mkdir -p build/passages
	python3 scripts/passage_demand.py --layers flow/routing_layers.tcl --out build/passages/$(DRAWS) \
	  $(wildcard build/draws/$(DRAWS)-*/) > build/passages/$(DRAWS).log 2>&1 || { tail -5 build/passages/$(DRAWS).log; exit 1; }
	sed -n '/^Passages by overflow/,$$p' build/passages/$(DRAWS).txt

check-passage-fault:
	bash tests/passage/run.sh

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
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_REPORTS)/congestion*.rpt
	$(ORFS_LATE) DESIGN_CONFIG=$(CURDIR)/flow/config_route.mk do-grt > build/flow/groute.log 2>&1 || { tail -40 build/flow/groute.log; exit 1; }
	head -3 $(FLOW_REPORTS)/5_grt.timing.rpt
	$(PNR_ROUTE_SUMMARY) build/flow/groute.log | tail -2
	BLFF_DB=$(GROUTE_DB) BLFF_GUIDES=$(FLOW_RESULTS)/route.guide $(PNR_EXE) -exit scripts/passthru_routes.tcl \
	  > build/flow/passthru_routes.log 2>&1 && grep '^Pass-through' build/flow/passthru_routes.log
	BLFF_DB=$(GROUTE_DB) BLFF_DEF=build/flow/groute.def $(PNR_EXE) -exit flow/write_def.tcl > build/flow/write_def.log 2>&1
	BLFF_DEF=build/flow/groute.def BLFF_IMAGE=build/flow/groute.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > build/flow/picture.log 2>&1
	touch $@

# The overflow left after the last repair, drawn over the placed cells. The
# router writes a congestion report only for a route that ends with overflow,
# and the stage removes old reports first, so the last report present is the
# one to draw. With none, the picture has no markers, and the route log must
# show the last repair's route and no overflow after it.
LATE_FLOW_FILES += flow/overflow_picture.tcl
build/flow/groute_overflow.png: build/flow/groute.done flow/overflow_picture.tcl
	for report in congestion_post_recover_power congestion_post_repair_timing congestion_post_repair_design congestion; do \
	  test -f $(FLOW_REPORTS)/$$report.rpt || continue; \
	  BLFF_DEF=build/flow/groute.def BLFF_MARKERS=$(FLOW_REPORTS)/$$report.rpt BLFF_IMAGE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/overflow_picture.tcl > build/flow/overflow_picture.log 2>&1 || exit 1; \
	  grep '^Overflow picture' build/flow/overflow_picture.log; \
	  test -s $@ && exit 0; \
	  echo "no overflow picture drawn"; exit 1; \
	done; \
	awk '/end_incremental .*congestion_post_recover_power/ {last = 1; next} last && /$(PNR_OVERFLOW_MESSAGE)/ {over = 1} \
	  END {exit !(last && !over)}' build/flow/groute.log || { echo "no congestion report, and the route log does not show a last route free of overflow"; exit 1; }; \
	BLFF_DEF=build/flow/groute.def BLFF_MARKERS= BLFF_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/overflow_picture.tcl > build/flow/overflow_picture.log 2>&1 || exit 1; \
	grep '^Overflow picture' build/flow/overflow_picture.log; \
	test -s $@

check-slices-groute: build/flow/groute.done
	BLFF_DB=$(GROUTE_DB) $(PNR_EXE) -exit scripts/check_slices.tcl

# ==== DETAILED ROUTE, FILLER AND GDS ====
# Detailed routing starts from the global-route database; the final stage
# writes the DEF, the netlist and the merged GDS, which are copied to
# build/flow/final under the block's name for sign-off.
FINISH_FILES = flow/config_finish.mk flow/droute_report.tcl flow/corner_parasitics.tcl flow/final_report.tcl
LATE_FLOW_FILES += $(FINISH_FILES)
ROUTE_DB = $(FLOW_RESULTS)/5_3_fillcell.odb
FINAL_DIR = build/flow/final

.PHONY: route finish check-slices-route
route: build/flow/route.done check-slices-route
finish: build/flow/finish.done build/flow/final_timing.done $(FINAL_DIR)/blff_floorplan.png

build/flow/finish_inputs.sha: FORCE
	$(call content_stamp,$(FINISH_FILES),$(PNR_EXE) -version)

build/flow/route.done: build/flow/groute.done build/flow/finish_inputs.sha
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_* build/flow/finish.done
	$(ORFS_LATE) DESIGN_CONFIG=$(CURDIR)/flow/config_finish.mk do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > build/flow/route.log 2>&1 || { tail -40 build/flow/route.log; exit 1; }
	head -3 $(FLOW_REPORTS)/5_route.timing.rpt
	touch $@

# The routed layout with its cells only, so that the floorplan shows.
LATE_FLOW_FILES += flow/floorplan_picture.tcl
$(FINAL_DIR)/blff_floorplan.png: build/flow/finish.done flow/floorplan_picture.tcl
	BLFF_DEF=$(FINAL_DIR)/blff.def BLFF_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/floorplan_picture.tcl > build/flow/floorplan_picture.log 2>&1
	test -s $@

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
	head -3 $(FLOW_REPORTS)/6_final.timing.rpt
	touch $@

# Setup and hold of each mode at the slow and fast corners, on the final
# report's parasitics of that corner, in a session each as sign-off has them.
TIMING_MODES = func shift
TIMING_CORNERS = slow fast
LATE_FLOW_FILES += flow/mode_timing.tcl

build/flow/final_timing.done: build/flow/finish.done flow/mode_timing.tcl
	pids=""; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    BLFF_DB=$(FLOW_RESULTS)/6_final.odb BLFF_SPEF=$(FLOW_RESULTS)/6_final_$$corner.spef BLFF_MODE=$$mode BLFF_CORNER=$$corner \
	      BLFF_REPORT=$(FLOW_REPORTS)/6_final_$${mode}_$$corner.timing.rpt $(PNR_EXE) -threads 1 -exit flow/mode_timing.tcl \
	      > build/flow/timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    grep -E "^$$mode $$corner: " build/flow/timing_$${mode}_$$corner.log || { echo "no timing of $$mode at $$corner"; exit 1; }; \
	  done; \
	done
	touch $@

# ==== SPARE CELLS ====
# The table of spare and tie cells that a metal-only fix can use, written from
# the final database into the documents, where it is committed, and a picture
# of the final layout with the spare cells highlighted.
# SPARE_USE holds pairs of a revision and its connection table, for a
# metal-only change that connects spares.
SPARE_USE =
.PHONY: spare-table
spare-table: build/flow/finish.done scripts/spare_table.tcl scripts/spare_picture.tcl
	BLFF_DB=$(FINAL_DB) BLFF_TABLE=doc/spare_cells.rst BLFF_USED="$(SPARE_USE)" $(PNR_EXE) -exit scripts/spare_table.tcl
	BLFF_DEF=$(FINAL_DIR)/blff.def BLFF_IMAGE=build/flow/spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit scripts/spare_picture.tcl > build/flow/spare_picture.log 2>&1
	grep '^Spare picture' build/flow/spare_picture.log

# ==== DESIGN DESCRIPTION OF THE 150 MHZ GRADE ====
# design_150.json is design.json with clk_core at the grade's period, written
# by scripts/grade_design.py from constraints/blff_150_period.sdc and
# committed. The check remakes it in memory and compares, and holds
# design.json's own period to constraints/blff_period.sdc. The fault target
# gives it a copy with another period and must see it fail.
GRADE_DESIGN_INPUTS = design.json constraints/blff_period.sdc constraints/blff_150_period.sdc
GRADE_DESIGN_FAULT = build/grade_design_fault

.PHONY: grade-design check-grade-design check-grade-design-fault
grade-design:
	python3 scripts/grade_design.py write $(GRADE_DESIGN_INPUTS) design_150.json

check-grade-design:
	python3 scripts/grade_design.py check $(GRADE_DESIGN_INPUTS) design_150.json

check-grade-design-fault:
	rm -rf $(GRADE_DESIGN_FAULT) && mkdir -p $(GRADE_DESIGN_FAULT)
	sed 's/"period_ns": 6.6667/"period_ns": 6.6666/' design_150.json > $(GRADE_DESIGN_FAULT)/design_150.json
	! cmp -s design_150.json $(GRADE_DESIGN_FAULT)/design_150.json
	! python3 scripts/grade_design.py check $(GRADE_DESIGN_INPUTS) $(GRADE_DESIGN_FAULT)/design_150.json > $(GRADE_DESIGN_FAULT)/check.log
	grep 'is not design.json at clk_core 6.6667 ns' $(GRADE_DESIGN_FAULT)/check.log

# ==== CHECKS ON THE ROUTED LAYOUT ====
# The floorplan and slice checks read the final database, the equivalence
# proof and the scan shift simulation its netlist.
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST = $(FINAL_DIR)/blff.v

# The exception count and the hand-off views take the layout and the
# configuration from these, so that another layout can set its own, and
# write into folders under LAYOUT_OUT.
LAYOUT_OUT = build
LAYOUT_DONE = build/flow/finish.done
LAYOUT_CONFIG = signoff/blff.toml
SIGNOFF_CONFIG = signoff/$(GRADE).toml

.PHONY: check-floorplan-final check-slices-final equiv-final
check-floorplan-final: build/flow/finish.done
	BLFF_DB=$(FINAL_DB) $(PNR_EXE) -exit scripts/check_floorplan.tcl

check-slices-final: build/flow/finish.done
	BLFF_DB=$(FINAL_DB) $(PNR_EXE) -exit scripts/check_slices.tcl

# OUTPUT REGISTERS AT THEIR PINS
# The register behind every functional output stands within
# OUTPUT_REGISTER_LIMIT um of its pin on the final database; the fault target
# moves the register of cor_out_valid[0] 120 um away in a copy.
OUTPUT_REGISTER_LIMIT = 100
OUTPUT_REGISTERS = $(LAYOUT_OUT)/output_registers
.PHONY: check-output-registers check-output-registers-fault
check-output-registers: build/flow/finish.done scripts/check_output_registers.tcl
	@mkdir -p $(OUTPUT_REGISTERS)
	BLFF_DB=$(FINAL_DB) BLFF_LIMIT=$(OUTPUT_REGISTER_LIMIT) BLFF_TABLE=$(OUTPUT_REGISTERS)/distances.tsv \
	  $(PNR_EXE) -exit scripts/check_output_registers.tcl > $(OUTPUT_REGISTERS)/check.log 2>&1; status=$$?; \
	  grep '^Output registers' $(OUTPUT_REGISTERS)/check.log; exit $$status

check-output-registers-fault: build/flow/finish.done scripts/check_output_registers.tcl tests/faults/move_output_register.tcl
	@mkdir -p $(OUTPUT_REGISTERS)/fault
	BLFF_DB=$(FINAL_DB) BLFF_FAULT_DB=$(OUTPUT_REGISTERS)/fault/moved.odb $(PNR_EXE) -exit tests/faults/move_output_register.tcl \
	  > $(OUTPUT_REGISTERS)/fault/plant.log 2>&1 || { cat $(OUTPUT_REGISTERS)/fault/plant.log; exit 1; }
	grep '^fault:' $(OUTPUT_REGISTERS)/fault/plant.log
	! BLFF_DB=$(OUTPUT_REGISTERS)/fault/moved.odb BLFF_LIMIT=$(OUTPUT_REGISTER_LIMIT) \
	  $(PNR_EXE) -exit scripts/check_output_registers.tcl > $(OUTPUT_REGISTERS)/fault/check.log 2>&1
	grep 'stands .* um from cor_out_valid\[0\]' $(OUTPUT_REGISTERS)/fault/check.log

# DRC AROUND THE MACROS
# Sign-off's DRC takes the kit's SRAM macros as black boxes, so it never sees
# a macro's own shapes beside another macro's or beside the block's cells and
# wires. This check cuts a window round each macro, its outline grown by
# MACRO_DRC_MARGIN um, out of the final GDS (the macro and every cell and
# wire that touches the window or 10 um of context round it, each whole:
# scripts/macro_windows.py), runs the kit's main and extra rule decks on it,
# and fails on every marker in the window that the kit's macro does not have
# alone (scripts/macro_markers.py). The decks' runs on the kit's macros
# alone, each in R0 and in MX 100 um apart (scripts/sram_pair.py), are made
# once, under MACRO_DRC_KIT. Each window's decks run on one thread,
# MACRO_DRC_THREADS runs at a time. The fault target stands two kernel SRAMs
# back to back with no gap, as releases 3.0 to 3.2 did, and must see NWell
# notch and Metal2 spacing markers where they meet.
MACRO_DRC = $(LAYOUT_OUT)/macro_drc
MACRO_DRC_KIT = build/macro_drc_kit
MACRO_DRC_MARGIN = 12
MACRO_DRC_THREADS = 8
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
# six kernels, the history and the lookahead
SRAM_INSTANCES = kernel0 kernel1 kernel2 kernel3 kernel4 kernel5 history lookahead
MACRO_DRC_FILES = scripts/macro_drc.sh scripts/macro_windows.py scripts/macro_markers.py scripts/sram_pair.py
MACRO_DRC_KIT_REPORTS = $(foreach master,$(SRAM_MASTERS),$(MACRO_DRC_KIT)/$(master).main.lyrdb $(MACRO_DRC_KIT)/$(master).extra.lyrdb)
KIT_DECKS = $(KIT_DRC)/ihp-sg13g2.drc $(KIT_DRC)/rule_decks/sg13g2_maximal.drc

$(MACRO_DRC_KIT)/%.main.lyrdb $(MACRO_DRC_KIT)/%.extra.lyrdb: $(KIT_SRAM_GDS)/%.gds $(KIT_DECKS) scripts/macro_drc.sh scripts/sram_pair.py
	bash scripts/macro_drc.sh --kit $< $(MACRO_DRC_KIT) $(MACRO_DRC_THREADS)

.PHONY: check-macro-drc check-macro-drc-fault
check-macro-drc: $(MACRO_DRC)/PASS
check-macro-drc-fault: build/macro_drc_fault/CAUGHT

$(MACRO_DRC)/PASS: $(LAYOUT_DONE) $(MACRO_DRC_FILES) $(MACRO_DRC_KIT_REPORTS) $(KIT_DECKS)
	bash scripts/macro_drc.sh $(FINAL_DIR)/blff.gds $(MACRO_DRC)/run $(MACRO_DRC_KIT) $(MACRO_DRC_MARGIN) $(MACRO_DRC_THREADS)
	grep -q '^Macro windows: $(words $(SRAM_INSTANCES)) windows' $(MACRO_DRC)/run/windows.log \
	  || { echo "the block should have $(words $(SRAM_INSTANCES)) SRAM macros"; exit 1; }
	touch $@

KERNEL_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
build/macro_drc_fault/CAUGHT: $(MACRO_DRC_FILES) $(MACRO_DRC_KIT)/$(KERNEL_MASTER).main.lyrdb $(KIT_DECKS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON_EXE) scripts/sram_pair.py $(KIT_SRAM_GDS)/$(KERNEL_MASTER).gds $(@D)/abutted.gds 0
	! bash scripts/macro_drc.sh $(@D)/abutted.gds $(@D)/run $(MACRO_DRC_KIT) $(MACRO_DRC_MARGIN) $(MACRO_DRC_THREADS)
	grep -E '^  FAULT +NW\.b ' $(@D)/run/verdict.log
	grep -E '^  FAULT +M2\.b ' $(@D)/run/verdict.log
	touch $@

equiv-final: build/equiv_final/PASS

build/flow/final_no_scan_out.v: build/flow/finish.done
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(FINAL_NETLIST) > $@

build/equiv_final/PASS: build/flow/final_no_scan_out.v $(RTL_FILES) tools/equiv.mk
	$(call prove_equal,$<,$(realpath build)/equiv_final/netlist,0)
	touch $@

# ==== TIMING EXCEPTIONS ====
# Each mode's exceptions are counted on the final database, one session a mode,
# and every path that they cover in func is held to its listed proof. The table
# in the plan is written from these counts. The fault target adds a false path
# over the residual inputs and a multicycle path inside the east I/O registers,
# each with a reason but no proof, and an exception that can't be read.
EXCEPTION_FILES = scripts/count_exceptions.tcl scripts/exception_proofs.tcl $(CONSTRAINTS)
EXCEPTION_MODES = func shift
EXCEPTIONS = $(LAYOUT_OUT)/exceptions

.PHONY: check-exceptions check-exceptions-fault exceptions-table
check-exceptions: $(EXCEPTIONS)/PASS
check-exceptions-fault: $(EXCEPTIONS)/fault/CAUGHT

$(EXCEPTIONS)/PASS: $(LAYOUT_DONE) $(EXCEPTION_FILES)
	rm -rf $(EXCEPTIONS)/func* $(EXCEPTIONS)/shift* $@ && mkdir -p $(EXCEPTIONS)
	for mode in $(EXCEPTION_MODES); do \
	  BLFF_DB=$(FINAL_DB) BLFF_MODE=$$mode BLFF_TABLE=$(EXCEPTIONS)/$$mode.tsv BLFF_PATHS=$(EXCEPTIONS)/$${mode}_paths.tsv \
	    $(PNR_EXE) -exit scripts/count_exceptions.tcl > $(EXCEPTIONS)/$$mode.log 2>&1; status=$$?; \
	  grep -E '^(FAULT|Error|Mode|Exception check)' $(EXCEPTIONS)/$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	  grep -q "^Exception check in $$mode: passed" $(EXCEPTIONS)/$$mode.log || exit 1; \
	  test -s $(EXCEPTIONS)/$$mode.tsv || exit 1; \
	done
	touch $@

doc/exceptions.rst: $(EXCEPTIONS)/PASS scripts/exception_table.tcl
	tclsh scripts/exception_table.tcl $@ \
	  "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $(EXCEPTION_FILES) scripts/exception_table.tcl || echo ' with local changes to the count') on the final database (6_final.odb, sha256 $$(sha256sum $(FINAL_DB) | cut -c1-12))" \
	  $(addprefix $(EXCEPTIONS)/,$(addsuffix .tsv,$(EXCEPTION_MODES)))

exceptions-table: doc/exceptions.rst

$(EXCEPTIONS)/fault/CAUGHT: $(LAYOUT_DONE) $(EXCEPTION_FILES)
	rm -rf $(EXCEPTIONS)/fault && mkdir -p $(EXCEPTIONS)/fault
	cp constraints/blff_func.sdc $(EXCEPTIONS)/fault/broad.sdc
	printf '%s\n' '' '# Deliberate fault: residual inputs and east I/O registers taken off timing.' \
	  'set_false_path -from [get_ports {res_in_data[*] res_in_valid}]' \
	  'set_multicycle_path 2 -setup -to [get_cells {u_east_io.*}]' >> $(EXCEPTIONS)/fault/broad.sdc
	cp scripts/exception_proofs.tcl $(EXCEPTIONS)/fault/proofs.tcl
	printf '%s\n' '' \
	  'exception {set_false_path -from [get_ports {res_in_data[*] res_in_valid}]} modes func reason {a deliberate fault with a reason and no proof}' \
	  'exception {set_multicycle_path 2 -setup -to [get_cells {u_east_io.*}]} modes func reason {a deliberate fault with a reason and no proof}' \
	  >> $(EXCEPTIONS)/fault/proofs.tcl
	! BLFF_DB=$(FINAL_DB) BLFF_MODE=func BLFF_SDC=$(EXCEPTIONS)/fault/broad.sdc BLFF_PROOFS=$(EXCEPTIONS)/fault/proofs.tcl \
	  $(PNR_EXE) -exit scripts/count_exceptions.tcl > $(EXCEPTIONS)/fault/broad.log 2>&1
	grep "^FAULT: set_false_path at .*broad.sdc:.* endpoints of functional paths with no proof" $(EXCEPTIONS)/fault/broad.log
	grep "^FAULT: set_multicycle_path at .*broad.sdc:.* endpoints of functional paths with no proof" $(EXCEPTIONS)/fault/broad.log
	cp constraints/blff_func.sdc $(EXCEPTIONS)/fault/unread.sdc
	printf '%s\n' '' '# Deliberate fault: an option that the count does not read.' \
	  'set_false_path -rise -from [get_ports {scan_in[*]}]' >> $(EXCEPTIONS)/fault/unread.sdc
	! BLFF_DB=$(FINAL_DB) BLFF_MODE=func BLFF_SDC=$(EXCEPTIONS)/fault/unread.sdc \
	  $(PNR_EXE) -exit scripts/count_exceptions.tcl > $(EXCEPTIONS)/fault/unread.log 2>&1
	grep "cannot read option -rise" $(EXCEPTIONS)/fault/unread.log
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

# The reset simulation on the routed netlist, whose status flags are read
# back after reset as on the RTL.
.PHONY: check-reset-x-final
check-reset-x-final: build/reset_x/final/PASS

build/reset_x/final/PASS: build/flow/finish.done $(RESET_X_FILES)
	bash tests/reset_x/run.sh build/reset_x/final --netlist $(FINAL_NETLIST)
	touch $@

# The first two scan flops of the netlist swap their scan data nets.
build/scan/fault/CAUGHT: $(SCAN_NETLIST) $(SCAN_FILES) tests/faults/swap_scan_data.sh
	rm -rf build/scan/fault && mkdir -p build/scan/fault
	bash tests/faults/swap_scan_data.sh $(SCAN_NETLIST) build/scan/fault/swapped.v
	! bash tests/scan/run.sh build/scan/fault/swapped.v $(SCAN_CHAIN_LIST) build/scan/fault
	grep -q "^chain .*FAIL" build/scan/fault/shift.log
	touch $@

build/reset_x/PASS: $(RTL_FILES) build/synth/blff.v $(RESET_X_FILES)
	bash tests/reset_x/run.sh build/reset_x/rtl
	bash tests/reset_x/run.sh build/reset_x/netlist --netlist build/synth/blff.v
	touch $@

# A copy of the RTL in which the core's transport valid register keeps its
# value through reset.
build/reset_x/fault/CAUGHT: $(RTL_FILES) $(RESET_X_FILES) tests/faults/transport_valid_reset.patch
	rm -rf build/reset_x/fault && mkdir -p build/reset_x/fault/rtl
	cp $(RTL_FILES) build/reset_x/fault/rtl/
	patch -s -d build/reset_x/fault -p1 < tests/faults/transport_valid_reset.patch
	! bash tests/reset_x/run.sh build/reset_x/fault $(addprefix build/reset_x/fault/,$(RTL_FILES))
	grep -q "^unknown cor_out_valid" build/reset_x/fault/seed1.log
	touch $@

# A copy of the RTL in which the fitter write that reaches a kernel at the
# edge the core enters reset writes its I half only. The reset bench must
# pass on rtl/ and fail on the copy.
TORN_TAP_FILES = tests/faults/torn_tap.sh tests/faults/torn_tap.patch tb/blff_model.sv tb/blff_tb.sv tools/simulate.sh

.PHONY: check-torn-tap-fault
check-torn-tap-fault: build/torn_tap/CAUGHT

build/torn_tap/CAUGHT: $(RTL_FILES) $(TORN_TAP_FILES)
	rm -rf build/torn_tap && mkdir -p build/torn_tap
	bash tests/faults/torn_tap.sh build/torn_tap
	touch $@

# ==== CHECKS ON THE FILES AS THEY STAND ====
# Each recheck target runs one check on the routed layout's files in build/
# and remakes nothing, not even a stage whose inputs changed. Sign-off's
# faults run them in copies of the build in which plant-NAME, or a script in
# tests/faults, has damaged a file, which a remake would mend. The reset run
# takes the RTL alone, because a patched RTL would start synthesis.
# REFERENCE MODEL
# The model's unit check (tb/blff_model_check.sv) on the model, and on a copy
# with a planted rounding bug, which must fail.
.PHONY: check-model check-model-fault
check-model: build/model/PASS
check-model-fault: build/model/fault/CAUGHT

MODEL_FILES = tb/blff_model.sv tb/blff_model_check.sv tests/model/run.sh tools/simulate.sh

build/model/PASS: $(MODEL_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/model/run.sh $(@D)
	touch $@

build/model/fault/CAUGHT: $(MODEL_FILES) tests/faults/model_ties_up.patch
	rm -rf $(@D) && mkdir -p $(@D)/tb
	cp tb/blff_model.sv $(@D)/tb/
	patch -s -d $(@D) -p1 < tests/faults/model_ties_up.patch
	! bash tests/model/run.sh $(@D) $(@D)/tb/blff_model.sv > $(@D)/run.log 2>&1
	grep -q "^MODEL CHECK FAIL 5/2: got 3, want 2" $(@D)/run.log
	touch $@

# MUTANTS OF THE SATURATION FLAG
# Each mutant of tests/mutants changes one line of the flag's logic in a copy
# of the RTL, and the saturation test must fail on every one. The fault
# target lists a mutant that changes only a comment, which must survive and
# fail the run.
.PHONY: check-flag-mutants check-flag-mutants-fault
check-flag-mutants: build/flag_mutants/PASS
check-flag-mutants-fault: build/flag_mutants/fault/CAUGHT

FLAG_MUTANT_FILES = $(RTL_FILES) tb/blff_tb.sv tb/blff_model.sv tests/mutants/run.sh tests/mutants/mutants.txt tools/simulate.sh

build/flag_mutants/PASS: $(FLAG_MUTANT_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/mutants/run.sh $(@D)
	touch $@

build/flag_mutants/fault/CAUGHT: $(FLAG_MUTANT_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	echo "comment_only|blff_lane.sv|s/  \/\/ READBACK/  \/\/ READ-BACK/" > $(@D)/mutants.txt
	! bash tests/mutants/run.sh $(@D) $(@D)/mutants.txt > $(@D)/run.log 2>&1
	grep -q "^mutant comment_only: SURVIVED" $(@D)/run.log
	touch $@

# MUTANTS OF THE CORE RESET
# Sign-off's draw of mutants on revision 3.1's RTL left one alive against the
# bench: lane 4's result_valid left out of the core reset, which shows only
# when the reset falls in the one cycle of a pass in which it is high. Each
# mutant of tests/reset_x/mutants.txt leaves a register out of the reset in
# a copy of the RTL, and the four-state reset test must fail on every one.
# The fault target lists a mutant that changes only a comment.
.PHONY: check-reset-mutants check-reset-mutants-fault
check-reset-mutants: build/reset_mutants/PASS
check-reset-mutants-fault: build/reset_mutants/fault/CAUGHT

RESET_MUTANT_FILES = $(RTL_FILES) $(RESET_X_FILES) tests/reset_x/mutants.sh tests/reset_x/mutants.txt

build/reset_mutants/PASS: $(RESET_MUTANT_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/reset_x/mutants.sh $(@D)
	touch $@

build/reset_mutants/fault/CAUGHT: $(RESET_MUTANT_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	echo "comment_only|blff_lane.sv|s/  \/\/ READBACK/  \/\/ READ-BACK/" > $(@D)/mutants.txt
	! bash tests/reset_x/mutants.sh $(@D) $(@D)/mutants.txt > $(@D)/run.log 2>&1
	grep -q "^mutant comment_only: SURVIVED" $(@D)/run.log
	touch $@

.PHONY: recheck-floorplan recheck-slices recheck-scan recheck-reset-x recheck-reset-x-final recheck-equiv

# plant-NAME writes the fault tests/faults/NAME.tcl into the database FAULT_DB
# in place. It takes no default database, to avoid damaging a working build
# whose stamps would not show the change.
plant-%: FORCE
	@test -n "$(FAULT_DB)" || { echo "plant-$*: FAULT_DB must name the database to damage"; exit 1; }
	BLFF_DB=$(FAULT_DB) BLFF_FAULT_DB=$(FAULT_DB) $(PNR_EXE) -exit tests/faults/$*.tcl

recheck-floorplan:
	BLFF_DB=$(FINAL_DB) $(PNR_EXE) -exit scripts/check_floorplan.tcl

recheck-slices:
	BLFF_DB=$(FINAL_DB) $(PNR_EXE) -exit scripts/check_slices.tcl

recheck-scan:
	bash tests/scan/run.sh $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) build/scan/recheck

recheck-reset-x:
	bash tests/reset_x/run.sh build/reset_x/recheck

recheck-reset-x-final:
	bash tests/reset_x/run.sh build/reset_x/recheck-final --netlist $(FINAL_NETLIST)

# Sign-off runs its faults side by side, so the proof takes fewer threads.
recheck-equiv: EQ_THREADS = 4
recheck-equiv:
	@mkdir -p build/equiv_final
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(FINAL_NETLIST) > build/equiv_final/recheck.v
	$(call prove_equal,build/equiv_final/recheck.v,$(realpath build)/equiv_final/recheck,0)

# ==== HAND-OFF VIEWS ====
# The chip level gets the GDS, the DEF and netlist, a LEF abstract, the
# parasitics, a timing model of each mode and corner, and the constraints of
# each mode and corner written out flat. The parasitics are sign-off's own
# extraction. Each model is written in a session of its own, from the
# constraints of that mode and corner less their driving cells, which the
# chip replaces with its own drivers. The abstract then gets each signal
# pin's gate or diffusion area from the final database, and the pin table
# lists every signal pin with its edge, layer and centre.
#
# The layout's views (GDS, DEF, netlists, abstract, pins and parasitics) are
# those of both grades and lie in build/handoff. The timing views (the flat
# constraints and the models) and the tables depend on the period, so each
# grade writes its own: the blff grade beside the layout's views, and
# another grade into build/handoff_NAME, which links the parasitics of
# build/handoff.
HANDOFF = $(LAYOUT_OUT)/handoff
HANDOFF_VIEWS = $(LAYOUT_OUT)/handoff$(GRADE_SUFFIX)
HANDOFF_EXTRACTION = $(LAYOUT_OUT)/handoff-extraction
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_FILES = flow/handoff_views.tcl flow/handoff_antenna.tcl flow/handoff_pins.tcl flow/handoff_netlist.tcl \
                scripts/check_netlist_cells.py
HANDOFF_TIMING_FILES = flow/handoff_constraints.tcl flow/handoff_model.tcl
LATE_FLOW_FILES += $(HANDOFF_FILES) $(HANDOFF_TIMING_FILES)
HANDOFF_JOBS = 3
HANDOFF_SESSIONS = 6

.PHONY: handoff
handoff: $(HANDOFF)/done $(HANDOFF_VIEWS)/views.done

$(HANDOFF)/done: $(LAYOUT_DONE) $(HANDOFF_FILES) $(LAYOUT_CONFIG)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	cp $(FINAL_DIR)/blff.gds $(FINAL_DIR)/blff.def $(HANDOFF)/
	cp $(FINAL_DIR)/blff.v $(HANDOFF)/blff_functional.v
	BLFF_DB=$(FINAL_DB) BLFF_NETLIST=$(HANDOFF)/blff.v $(PNR_EXE) -exit flow/handoff_netlist.tcl > $(HANDOFF)/logs/netlist.log 2>&1 || \
	  { tail -5 $(HANDOFF)/logs/netlist.log; exit 1; }
	python3 scripts/check_netlist_cells.py $(HANDOFF)/blff.def $(HANDOFF)/blff.v
	BLFF_DB=$(FINAL_DB) BLFF_HANDOFF=$(HANDOFF) $(PNR_EXE) -exit flow/handoff_views.tcl > $(HANDOFF)/logs/views.log 2>&1
	BLFF_DB=$(FINAL_DB) BLFF_HANDOFF=$(HANDOFF) $(PNR_EXE) -exit flow/handoff_antenna.tcl > $(HANDOFF)/logs/antenna.log 2>&1 || \
	  { tail -20 $(HANDOFF)/logs/antenna.log; exit 1; }
	grep '^Antenna' $(HANDOFF)/logs/antenna.log
	BLFF_DB=$(FINAL_DB) BLFF_PINS=$(HANDOFF)/blff_pins.csv $(PNR_EXE) -exit flow/handoff_pins.tcl > $(HANDOFF)/logs/pins.log 2>&1 || \
	  { tail -5 $(HANDOFF)/logs/pins.log; exit 1; }
	grep '^Pins' $(HANDOFF)/logs/pins.log
	signoff run $(LAYOUT_CONFIG) --only parasitics -j $(HANDOFF_JOBS) --out $(HANDOFF_EXTRACTION) > $(HANDOFF)/logs/extraction.log 2>&1 || \
	  { tail -20 $(HANDOFF)/logs/extraction.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_EXTRACTION)/parasitics/$$corner.spef $(HANDOFF)/blff_$$corner.spef || exit 1; \
	done
	ls -l $(HANDOFF)
	touch $@

# The timing views of the grade, at its period.
$(HANDOFF_VIEWS)/views.done: $(HANDOFF)/done $(HANDOFF_TIMING_FILES) $(GRADE_CONSTRAINTS)
	rm -rf $(HANDOFF_VIEWS)/blff_func_*.sdc $(HANDOFF_VIEWS)/blff_shift_*.sdc $(HANDOFF_VIEWS)/blff_*.lib $(HANDOFF_VIEWS)/logs/*_*_*
	mkdir -p $(HANDOFF_VIEWS)/logs
	test $(HANDOFF_VIEWS) = $(HANDOFF) || for corner in $(HANDOFF_CORNERS); do \
	  ln -sfn ../handoff/blff_$$corner.spef $(HANDOFF_VIEWS)/blff_$$corner.spef || exit 1; \
	done
	grep -h '^set core_period' $(PERIOD_SDC)
	pids=""; \
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    while [ $$(jobs -rp | wc -l) -ge $(HANDOFF_SESSIONS) ]; do sleep 1; done; \
	    BLFF_DB=$(FINAL_DB) BLFF_HANDOFF=$(HANDOFF_VIEWS) BLFF_MODE=$$mode BLFF_CORNER=$$corner $(PNR_EXE) -exit flow/handoff_constraints.tcl \
	      > $(HANDOFF_VIEWS)/logs/constraints_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    grep -q -- '-reference_pin' $(HANDOFF_VIEWS)/blff_$${mode}_$$corner.sdc || \
	      { echo "blff_$${mode}_$$corner.sdc has no port delay from the clock tree"; exit 1; }; \
	    grep -E '^worst slack' $(HANDOFF_VIEWS)/logs/constraints_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	  done; \
	done
	pids=""; \
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    grep -v -e '^set_driving_cell' $(HANDOFF_VIEWS)/blff_$${mode}_$$corner.sdc > $(HANDOFF_VIEWS)/logs/model_$${mode}_$$corner.sdc; \
	    while [ $$(jobs -rp | wc -l) -ge $(HANDOFF_SESSIONS) ]; do sleep 1; done; \
	    BLFF_DB=$(FINAL_DB) BLFF_HANDOFF=$(HANDOFF_VIEWS) BLFF_MODE=$$mode BLFF_CORNER=$$corner $(PNR_EXE) -exit flow/handoff_model.tcl \
	      > $(HANDOFF_VIEWS)/logs/model_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_VIEWS)/blff_$$corner.lib || { echo "no functional timing model at $$corner"; exit 1; }; \
	  test -s $(HANDOFF_VIEWS)/blff_shift_$$corner.lib || { echo "no shift timing model at $$corner"; exit 1; }; \
	done
	ls -l $(HANDOFF_VIEWS)
	touch $@

# ==== HAND-OFF NETLIST CHECK ====
# The hand-off netlist holds every instance that the DEF connects, the
# antenna diodes included. The fault target gives the check the functional
# netlist, which has no diodes, and must see it fail.
.PHONY: check-handoff-netlist-fault
check-handoff-netlist-fault: $(HANDOFF)/done
	! python3 scripts/check_netlist_cells.py $(HANDOFF)/blff.def $(HANDOFF)/blff_functional.v

# ==== CORE RESET PATHS ====
# The core reset's paths through the registers' clears to the macro pins, in
# each mode at the slow and fast corners, with sign-off's parasitics. The
# fault target slows the reset's first net by 2 ns and must see a miss. Each
# grade is checked at its own period (GRADE).
RESET_PATHS = $(LAYOUT_OUT)/reset_paths$(GRADE_SUFFIX)
RESET_PATHS_FILES = scripts/check_reset_paths.tcl $(GRADE_CONSTRAINTS)

# reset_paths(mode, corner, folder, extra environment)
define reset_paths
$(4) BLFF_DB=$(FINAL_DB) BLFF_SPEF=$(HANDOFF)/blff_$$(test $(2) = slow && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef \
  BLFF_MODE=$(1) BLFF_CORNER=$(2) BLFF_REPORT=$(3)/$(1)_$(2).rpt \
  $(PNR_EXE) -threads 1 -exit scripts/check_reset_paths.tcl > $(3)/$(1)_$(2).log 2>&1
endef

.PHONY: check-reset-paths check-reset-paths-fault
check-reset-paths: $(RESET_PATHS)/PASS
check-reset-paths-fault: $(RESET_PATHS)/fault/CAUGHT

$(RESET_PATHS)/PASS: $(HANDOFF)/done $(RESET_PATHS_FILES)
	rm -rf $(RESET_PATHS)/*_*.rpt $(RESET_PATHS)/*_*.log $@ && mkdir -p $(RESET_PATHS)
	pids=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    ( $(call reset_paths,$${mode},$${corner},$(RESET_PATHS),) ) & pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^set core_period' $(PERIOD_SDC); \
	grep -h -e ': worst' -e 'endpoints' -e 'enables low' $(RESET_PATHS)/*_*.log; \
	test $$status = 0 || { grep -h -e '^Error' -e ': miss' $(RESET_PATHS)/*_*.log; exit 1; }
	touch $@

$(RESET_PATHS)/fault/CAUGHT: $(HANDOFF)/done $(RESET_PATHS_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	! $(call reset_paths,func,slow,$(@D),BLFF_RESET_DELAY=3.0)
	grep -h -e ': worst' -e 'endpoints' $(@D)/func_slow.log
	grep -q 'core reset paths miss a macro window' $(@D)/func_slow.log
	touch $@

# ==== SETUP MARGIN BY ENDPOINT CLASS ====
# The endpoints of the final layout near zero setup slack at the grade's
# period, at the slow corner with sign-off's parasitics, each with its slack
# at 137.5 MHz, put in classes by register name (make GRADE=blff_150
# setup-margin). A later change of the layout must keep the slack that each
# class needs at 137.5 MHz.
SETUP_MARGIN = $(LAYOUT_OUT)/setup_margin$(GRADE_SUFFIX)
SETUP_MARGIN_NEAR_NS = 0.05
SETUP_MARGIN_LIST_NS = 0.3
SETUP_MARGIN_BASE_NS = 1.0

# setup_margin(period file, limit, table)
define setup_margin
BLFF_PERIOD_SDC=$(1) BLFF_CORNER=slow_1p08V_125C BLFF_LIMIT=$(2) BLFF_DB=$(FINAL_DB) \
  BLFF_SPEF=$(HANDOFF)/blff_slow_1p08V_125C.spef BLFF_REPORT=$(3) \
  $(PNR_EXE) -threads 1 -exit scripts/setup_margin.tcl > $(3:.tsv=.log) 2>&1
endef

.PHONY: setup-margin
setup-margin: $(SETUP_MARGIN)/classes.tsv

$(SETUP_MARGIN)/classes.tsv: $(HANDOFF)/done scripts/setup_margin.tcl scripts/setup_margin.py $(GRADE_CONSTRAINTS)
	rm -rf $(@D) && mkdir -p $(@D)
	( $(call setup_margin,$(PERIOD_SDC),$(SETUP_MARGIN_LIST_NS),$(@D)/$(GRADE).tsv) ) & grade=$$!; \
	( $(call setup_margin,constraints/blff_period.sdc,$(SETUP_MARGIN_BASE_NS),$(@D)/blff.tsv) ) & base=$$!; \
	wait $$grade && wait $$base || { tail -n 5 $(@D)/*.log; exit 1; }
	grep -h '^Setup margin' $(@D)/$(GRADE).log $(@D)/blff.log
	python3 scripts/setup_margin.py $(@D)/$(GRADE).tsv $(@D)/$(GRADE).log $(@D)/blff.tsv $(SETUP_MARGIN_NEAR_NS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	column -t -s '	' $@

# An empty list stands only with a summary line that counts no endpoint
# under the limit. The fault target gives the script an empty list whose
# log has no summary, and one whose summary counts three endpoints.
.PHONY: setup-margin-fault
setup-margin-fault: $(SETUP_MARGIN)/fault/CAUGHT

$(SETUP_MARGIN)/fault/CAUGHT: $(SETUP_MARGIN)/classes.tsv scripts/setup_margin.py
	rm -rf $(@D) && mkdir -p $(@D)
	head -1 $(SETUP_MARGIN)/$(GRADE).tsv > $(@D)/empty.tsv
	grep -v '^Setup margin' $(SETUP_MARGIN)/$(GRADE).log > $(@D)/no_summary.log
	sed -E 's/: [0-9]+ endpoints under/: 3 endpoints under/' $(SETUP_MARGIN)/$(GRADE).log > $(@D)/three.log
	! python3 scripts/setup_margin.py $(@D)/empty.tsv $(@D)/no_summary.log $(SETUP_MARGIN)/blff.tsv $(SETUP_MARGIN_NEAR_NS) > $(@D)/no_summary.out
	grep 'SETUP MARGIN FAIL: .* 0 summary lines' $(@D)/no_summary.out
	! python3 scripts/setup_margin.py $(@D)/empty.tsv $(@D)/three.log $(SETUP_MARGIN)/blff.tsv $(SETUP_MARGIN_NEAR_NS) > $(@D)/three.out
	grep 'SETUP MARGIN FAIL: .* counts 3 endpoints' $(@D)/three.out
	touch $@

# ==== CLEARS OF THE VALID OUTPUTS ====
# The core reset's clear of each valid output at its port, at the grade's
# period at the slow corner with sign-off's parasitics, with the port's
# driver and transition (make GRADE=blff_150 valid-clears). make reset-classes
# judges these ports with every other endpoint; this is their table.
VALID_CLEARS = $(LAYOUT_OUT)/valid_clears$(GRADE_SUFFIX)

.PHONY: valid-clears
valid-clears: $(VALID_CLEARS)/clears.tsv

$(VALID_CLEARS)/clears.tsv: $(HANDOFF)/done scripts/valid_clears.tcl $(GRADE_CONSTRAINTS)
	rm -rf $(@D) && mkdir -p $(@D)
	BLFF_DB=$(FINAL_DB) BLFF_SPEF=$(HANDOFF)/blff_slow_1p08V_125C.spef BLFF_REPORT=$@.new \
	  $(PNR_EXE) -threads 1 -exit scripts/valid_clears.tcl > $(@D)/clears.log 2>&1 || { tail -n 5 $(@D)/clears.log; exit 1; }
	grep '^Valid clears' $(@D)/clears.log
	mv $@.new $@
	column -t -s '	' $@

# ==== LEF CHECK ====
# The abstract is held to the final database: outline, every pin's name,
# direction, use and shapes, the antenna data and the blockages. The fault
# target moves one pin in a copy and must see the check fail.
LEF_FAULT = $(LAYOUT_OUT)/lef_fault

.PHONY: check-lef check-lef-fault recheck-lef
check-lef: $(HANDOFF)/done
	BLFF_DB=$(FINAL_DB) BLFF_LEF=$(HANDOFF)/blff.lef $(PNR_EXE) -exit scripts/check_lef.tcl

check-lef-fault: $(HANDOFF)/done
	mkdir -p $(LEF_FAULT)
	tclsh tests/faults/lef_moved_pin.tcl $(HANDOFF)/blff.lef $(LEF_FAULT)/blff.lef
	! BLFF_DB=$(FINAL_DB) BLFF_LEF=$(LEF_FAULT)/blff.lef $(PNR_EXE) -exit scripts/check_lef.tcl > $(LEF_FAULT)/check.log 2>&1
	grep -F 'LEF: cor_out_data[3] has Metal3' $(LEF_FAULT)/check.log

# PINS OF RELEASE 1.1
# The chip takes this layout in place of release 1.1, so the abstract must
# give 1.1's size and every signal pin's shapes exactly
# (tests/cases/pins_1v1.tsv). The fault target moves one pin in a copy.
.PHONY: check-pins-kept check-pins-kept-fault
check-pins-kept: $(HANDOFF)/done scripts/pin_shapes.py tests/cases/pins_1v1.tsv
	python3 scripts/pin_shapes.py compare tests/cases/pins_1v1.tsv $(HANDOFF)/blff.lef

check-pins-kept-fault: $(HANDOFF)/done scripts/pin_shapes.py tests/cases/pins_1v1.tsv tests/faults/lef_moved_pin.tcl
	mkdir -p $(LEF_FAULT)
	tclsh tests/faults/lef_moved_pin.tcl $(HANDOFF)/blff.lef $(LEF_FAULT)/moved.lef
	! python3 scripts/pin_shapes.py compare tests/cases/pins_1v1.tsv $(LEF_FAULT)/moved.lef > $(LEF_FAULT)/pins.log 2>&1
	grep -F 'missing or moved: cor_out_data[3]' $(LEF_FAULT)/pins.log

# INPUT ANTENNA MARGIN
# Every input's own antenna ratio in the abstract stays 10% below its limit,
# since the chip's wires add to it. The fault target raises one input's ratio
# in a copy of the abstract.
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
.PHONY: check-input-antenna check-input-antenna-fault
check-input-antenna: $(HANDOFF)/done scripts/check_input_antenna.py
	python3 scripts/check_input_antenna.py $(TECH_LEF) $(HANDOFF)/blff.lef 10

check-input-antenna-fault: $(HANDOFF)/done scripts/check_input_antenna.py tests/faults/raise_input_antenna.sh
	mkdir -p $(LEF_FAULT)
	bash tests/faults/raise_input_antenna.sh $(HANDOFF)/blff.lef $(LEF_FAULT)/raised.lef
	! python3 scripts/check_input_antenna.py $(TECH_LEF) $(LEF_FAULT)/raised.lef 10 > $(LEF_FAULT)/antenna.log 2>&1
	grep -F 'of 200 on' $(LEF_FAULT)/antenna.log

# The check on the abstract as it stands, for sign-off's faults.
recheck-lef:
	BLFF_DB=$(FINAL_DB) BLFF_LEF=$(HANDOFF)/blff.lef $(PNR_EXE) -exit scripts/check_lef.tcl

# ==== HAND-OFF MODELS IN A TOP ====
# A small top puts a register stage on every data and scan port of the
# block. It is timed at the slow and fast corners in both modes, once with
# the block as its timing model and once flat with the final netlist and the
# block's parasitics, one session at a time. The comparison fails where a
# port's setup or hold slack differs by more than 25 ps between the two, or
# where a port is missing or timed in one view only. The scan ports in shift
# mode are printed but not judged, since the chip times them flat. The fault
# target moves one setup arc of a copy of the slow model by 50 ps and passes
# only when the comparison fails on it.
include tools/handoff_top.mk

HANDOFF_TOP = $(LAYOUT_OUT)/handoff_top$(GRADE_SUFFIX)
HANDOFF_TOP_CASE = tests/cases/handoff_top
HANDOFF_TOP_FILES = $(sort $(wildcard $(HANDOFF_TOP_CASE)/*))
HANDOFF_TOP_CORNERS = slow_1p08V_125C fast_1p32V_m40C
HANDOFF_TOP_LIMIT = 0.025
HANDOFF_TOP_FLAT_SCAN = shift

.PHONY: check-handoff-models check-handoff-models-fault
check-handoff-models: $(HANDOFF_TOP)/PASS
check-handoff-models-fault: $(HANDOFF_TOP)/fault/CAUGHT

$(HANDOFF_TOP)/handoff_top.v: $(HANDOFF_VIEWS)/views.done $(HANDOFF_TOP_CASE)/handoff_top.sv tools/handoff_top.mk
	mkdir -p $(@D)
	$(call elaborate_top,$(HANDOFF_TOP_CASE)/handoff_top.sv,handoff_top,$(HANDOFF_VIEWS)/blff_slow_1p08V_125C.lib)

# port_slack(view, mode, corner, model, folder)
define port_slack
BLFF_VIEW=$(1) BLFF_MODE=$(2) BLFF_CORNER=$(3) BLFF_MODEL=$(4) BLFF_NETLIST=$(HANDOFF)/blff.v \
  BLFF_SPEF=$(HANDOFF)/blff_$(3).spef BLFF_TOP_NETLIST=$(HANDOFF_TOP)/handoff_top.v \
  BLFF_TOP_SDC=$(HANDOFF_TOP_CASE)/handoff_top_$(2).sdc BLFF_TABLE=$(5)/$(1)_$(2)_$(3).tsv \
  $(PNR_EXE) -exit $(HANDOFF_TOP_CASE)/port_slack.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(5)/$(1)_$(2)_$(3).log; exit 1; }
endef

$(HANDOFF_TOP)/PASS: $(HANDOFF_TOP)/handoff_top.v $(HANDOFF_TOP_FILES) $(PERIOD_SDC)
	rm -rf $(HANDOFF_TOP)/slack && mkdir -p $(HANDOFF_TOP)/slack
	grep -h '^set core_period' $(PERIOD_SDC)
	for mode in func shift; do \
	  for corner in $(HANDOFF_TOP_CORNERS); do \
	    model=$(HANDOFF_VIEWS)/blff_$$corner.lib; \
	    test $$mode = func || model=$(HANDOFF_VIEWS)/blff_$${mode}_$$corner.lib; \
	    for view in model flat; do \
	      $(call port_slack,$${view},$${mode},$${corner},$${model},$(HANDOFF_TOP)/slack); \
	    done; \
	  done; \
	done
	tclsh $(HANDOFF_TOP_CASE)/compare.tcl $(HANDOFF_TOP)/slack $(HANDOFF_TOP_LIMIT) "$(HANDOFF_TOP_FLAT_SCAN)" \
	  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_TOP_CORNERS),$(mode),$(corner))) \
	  | tee $(HANDOFF_TOP)/table.txt; exit $${PIPESTATUS[0]}
	touch $@

$(HANDOFF_TOP)/fault/CAUGHT: $(HANDOFF_TOP)/PASS
	rm -rf $(HANDOFF_TOP)/fault && mkdir -p $(HANDOFF_TOP)/fault
	awk '/pin\("pt_in_data\[7\]"\)/ { pin = 1 } \
	     pin && /timing_type : setup_rising/ { setup = 1 } \
	     setup && /values\(/ { edit = 1 } \
	     edit { text = ""; while (match($$0, /-?[0-9]+\.[0-9]+/)) { \
	              text = text substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 0.05); \
	              $$0 = substr($$0, RSTART + RLENGTH) } \
	            $$0 = text $$0 } \
	     edit && /\);/ { edit = 0; if (++tables == 2) { pin = 0; setup = 0 } } \
	     { print }' $(HANDOFF_VIEWS)/blff_slow_1p08V_125C.lib > $(HANDOFF_TOP)/fault/blff_slow_1p08V_125C.lib
	! cmp -s $(HANDOFF_VIEWS)/blff_slow_1p08V_125C.lib $(HANDOFF_TOP)/fault/blff_slow_1p08V_125C.lib
	cp $(HANDOFF_TOP)/slack/flat_func_slow_1p08V_125C.tsv $(HANDOFF_TOP)/fault/
	$(call port_slack,model,func,slow_1p08V_125C,$(HANDOFF_TOP)/fault/blff_slow_1p08V_125C.lib,$(HANDOFF_TOP)/fault)
	! tclsh $(HANDOFF_TOP_CASE)/compare.tcl $(HANDOFF_TOP)/fault $(HANDOFF_TOP_LIMIT) "$(HANDOFF_TOP_FLAT_SCAN)" func,slow_1p08V_125C \
	  > $(HANDOFF_TOP)/fault/table.txt
	grep "over $(HANDOFF_TOP_LIMIT) ns: pt_in_data\[7\] setup" $(HANDOFF_TOP)/fault/table.txt
	touch $@

# ==== HAND-OFF TABLES ====
# Beside the views: the clock insertion delay of each clock and corner, the
# TopMetal1 supply pins, and the power and the current of each supply on the
# workload run, from sign-off's power and ir checks. Each corner's insertion
# delay is read in a session of its own with the model's constraints. make
# handoff-doc copies the tables into doc/generated for the integration notes,
# and those of another grade into doc/generated/NAME. Each grade's power and
# supply current are its own configuration's, at its period and over its
# workload window.
HANDOFF_POWER = $(LAYOUT_OUT)/handoff-power$(GRADE_SUFFIX)
HANDOFF_DOC = doc/generated$(if $(GRADE_SUFFIX),/$(GRADE))
TABLE_FILES = scripts/clock_insertion.tcl scripts/supply_pins.tcl scripts/supply_current.tcl scripts/handoff_tables.tcl

.PHONY: handoff-doc
handoff: $(HANDOFF_VIEWS)/tables.done

$(HANDOFF_VIEWS)/power.done: $(HANDOFF)/done $(SIGNOFF_CONFIG)
	mkdir -p $(HANDOFF_VIEWS)/logs
	signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(HANDOFF_JOBS) --out $(HANDOFF_POWER) > $(HANDOFF_VIEWS)/logs/power.log 2>&1 || \
	  { tail -20 $(HANDOFF_VIEWS)/logs/power.log; exit 1; }
	touch $@

$(HANDOFF_VIEWS)/tables.done: $(HANDOFF_VIEWS)/views.done $(HANDOFF_VIEWS)/power.done $(TABLE_FILES)
	rm -rf $(HANDOFF_VIEWS)/doc $(HANDOFF_VIEWS)/blff_clock_insertion.csv $(HANDOFF_VIEWS)/blff_supply_*.csv
	for corner in $(HANDOFF_CORNERS); do \
	  grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(HANDOFF_VIEWS)/blff_func_$$corner.sdc > $(HANDOFF_VIEWS)/logs/insertion_func_$$corner.sdc; \
	  BLFF_DB=$(FINAL_DB) BLFF_CORNER=$$corner BLFF_SPEF=$(HANDOFF)/blff_$$corner.spef \
	    BLFF_SDC=$(HANDOFF_VIEWS)/logs/insertion_func_$$corner.sdc BLFF_TABLE=$(HANDOFF_VIEWS)/logs/clock_insertion_$$corner.csv \
	    $(PNR_EXE) -exit scripts/clock_insertion.tcl > $(HANDOFF_VIEWS)/logs/clock_insertion_$$corner.log 2>&1 || \
	    { tail -5 $(HANDOFF_VIEWS)/logs/clock_insertion_$$corner.log; exit 1; }; \
	  grep '^Insertion' $(HANDOFF_VIEWS)/logs/clock_insertion_$$corner.log; \
	done
	{ echo clock,corner,sinks,pins,min_ns,mean_ns,max_ns; \
	  for corner in $(HANDOFF_CORNERS); do cat $(HANDOFF_VIEWS)/logs/clock_insertion_$$corner.csv; done; } > $(HANDOFF_VIEWS)/blff_clock_insertion.csv
	BLFF_DB=$(FINAL_DB) BLFF_TABLE=$(HANDOFF_VIEWS)/blff_supply_pins.csv $(PNR_EXE) -exit scripts/supply_pins.tcl \
	  > $(HANDOFF_VIEWS)/logs/supply_pins.log 2>&1 || { tail -5 $(HANDOFF_VIEWS)/logs/supply_pins.log; exit 1; }
	grep '^Supply pins' $(HANDOFF_VIEWS)/logs/supply_pins.log
	tclsh scripts/supply_current.tcl $(HANDOFF_POWER) $(HANDOFF_VIEWS)/blff_supply_pins.csv $(HANDOFF_VIEWS)/blff_supply_current.csv
	tclsh scripts/handoff_tables.tcl $(HANDOFF_VIEWS) $(HANDOFF_POWER) "$$(git describe --always --dirty)" $(GRADE) $(SIGNOFF_CONFIG)
	touch $@

handoff-doc: $(HANDOFF_VIEWS)/tables.done
	mkdir -p $(HANDOFF_DOC)
	cp $(HANDOFF_VIEWS)/doc/*.rst $(HANDOFF_DOC)/

# ==== POWER OVER THE WHOLE RUN ====
# The power goal of signoff/blff.toml is judged over the workload's measured
# passes. Over the whole run, reset and warm-up included, the power must not
# rise above release 1.1's 61.49 mW (runs/signoff-5). The same configuration
# without the window gives that figure, from a power run of its own. The
# fault target raises the figure of a copy of the report. The limit belongs
# to the 137.5 MHz grade: the 150 MHz grade does the same work 9.09% faster,
# so make GRADE=blff_150 whole-run-power only records its figure.
WHOLE_RUN = $(LAYOUT_OUT)/whole-run-power$(GRADE_SUFFIX)
WHOLE_RUN_LIMIT_MW = 61.49

.PHONY: whole-run-power check-whole-run-power check-whole-run-power-fault
whole-run-power: $(WHOLE_RUN)/signoff.done
check-whole-run-power: $(WHOLE_RUN)/PASS
check-whole-run-power-fault: $(WHOLE_RUN)/fault/CAUGHT

$(WHOLE_RUN)/$(GRADE)_whole_run.toml: $(SIGNOFF_CONFIG)
	mkdir -p $(@D)
	sed -e '/^from_ns = /d' -e '/^to_ns = /d' $< > $@
	grep -q '^workload = ' $@
	! grep -q -e '^from_ns' -e '^to_ns' $@

$(WHOLE_RUN)/signoff.done: $(HANDOFF)/done $(WHOLE_RUN)/$(GRADE)_whole_run.toml
	rm -f $@
	signoff run $(WHOLE_RUN)/$(GRADE)_whole_run.toml --only power -j $(HANDOFF_JOBS) --out $(WHOLE_RUN)/signoff \
	  > $(WHOLE_RUN)/signoff.log 2>&1 || { tail -5 $(WHOLE_RUN)/signoff.log; exit 1; }
	python3 -c 'import json, sys; print("$(GRADE): power over the whole run %.2f mW" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(WHOLE_RUN)/signoff/report.json
	touch $@

$(WHOLE_RUN)/PASS: $(WHOLE_RUN)/signoff.done scripts/figure_limit.py
	rm -f $@
	test $(GRADE) = blff || { echo "the whole-run power limit belongs to the blff grade, not $(GRADE)"; exit 1; }
	python3 scripts/figure_limit.py $(WHOLE_RUN)/signoff/report.json power_mw $(WHOLE_RUN_LIMIT_MW)
	touch $@

$(WHOLE_RUN)/fault/CAUGHT: $(WHOLE_RUN)/PASS
	rm -rf $(@D) && mkdir -p $(@D)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] = $(WHOLE_RUN_LIMIT_MW) + 0.01; json.dump(report, open(sys.argv[2], "w"))' \
	  $(WHOLE_RUN)/signoff/report.json $(@D)/report.json
	! python3 scripts/figure_limit.py $(@D)/report.json power_mw $(WHOLE_RUN_LIMIT_MW) > $(@D)/raised.log
	grep 'ABOVE the limit' $(@D)/raised.log
	echo '{"figures": {}}' > $(@D)/empty.json
	! python3 scripts/figure_limit.py $(@D)/empty.json power_mw $(WHOLE_RUN_LIMIT_MW) 2> $(@D)/empty.log
	grep 'no figure power_mw' $(@D)/empty.log
	touch $@

# ==== SIGN-OFF ====
# make signoff builds each stage whose inputs changed, from synthesis to the
# GDS (from a clean checkout, all of them), runs the project's own checks on
# the layout with their fault targets, writes the hand-off views, and then
# runs the sign-off command on every check and both modes. Its faults check
# plants each fault in a copy of the build and sees the own check fail. It
# goes on after a failing check and fails at the end if any did.
#
# The layout is built once and judged as both speed grades: OWN_CHECKS on the
# blff grade, then GRADE_CHECKS, the checks whose verdict depends on the
# period, with the timing views and tables of each further grade, and then a
# full and a release run of each grade's configuration. The checks of the
# shared layout (floorplan, slices, scan, four-state reset, equivalence,
# abstract, pins kept, input antenna, spares) are not repeated for another
# grade. The ECO stage of revisions 3.1 and 3.2 then changes the layout, and
# the revision's own checks and the base layout's run again on the ECO layout
# at both grades, with its hand-off views (revision.mk). The sign-off
# command's runs follow, all four configurations side by side. The last lines name every own target that
# failed, by grade, and give each configuration's verdict, and the target
# fails unless every own target passed and every run ends SIGNOFF PASS.
#
# SIGNOFF_ARGS="--record" renews runs/signoff.csv, each configuration's rows
# under its name. The release run follows, since it compares its figures
# with that record; for a block of this size it leaves out the kit's extra
# DRC rules, which the first run holds.
SIGNOFF_OUT = build/signoff
SIGNOFF_ARGS =
# Four runs go side by side on three threads each, since most of a run's time
# is the kit's DRC rules on one core. The record holds each configuration's
# rows under its name.
SIGNOFF_SIDE_BY_SIDE = 4
SIGNOFF_THREADS = 3
GRADE_CHECKS = check-reset-paths check-reset-paths-fault reset-classes reset-classes-fault \
               check-handoff-models check-handoff-models-fault power-window whole-run-power valid-clears
OWN_CHECKS = check-floorplan-final check-slices-final check-output-registers check-output-registers-fault check-macro-drc check-macro-drc-fault \
             equiv-final check-scan-final check-reset-x check-reset-x-final \
             check-exceptions check-exceptions-fault check-lef check-lef-fault check-handoff-netlist-fault \
             check-flag-mutants check-flag-mutants-fault check-reset-mutants check-reset-mutants-fault check-model check-model-fault \
             check-input-antenna check-input-antenna-fault check-pins-kept check-pins-kept-fault \
             check-whole-run-power check-whole-run-power-fault check-grade-design check-grade-design-fault \
             $(GRADE_CHECKS)

.PHONY: signoff own-checks grade-checks
own-checks: $(OWN_CHECKS)
grade-checks: $(GRADE_CHECKS)

# run_signoff(configuration name, options, suffix): one run into its own
# folder and log.
define run_signoff
signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(2) --out $(SIGNOFF_OUT)/$(1)$(3) > $(SIGNOFF_OUT)/$(1)$(3).log 2>&1
endef

# own_targets(label, make arguments, targets): each target in a make of its
# own, so that the last lines can name every one that failed.
define own_targets
for target in $(3); do \
  $(MAKE) --no-print-directory $(2) $$target || failed="$$failed $(1):$$target"; \
done
endef

SIGNOFF_CONFIGS = $(GRADES) $(ECO_CONFIGS)

signoff: build/flow/finish.done build/flow/final_timing.done $(FINAL_DIR)/blff_floorplan.png
	status=0; failed=""; \
	$(call own_targets,blff,GRADE=blff,$(OWN_CHECKS) handoff); \
	for grade in $(filter-out blff,$(GRADES)); do \
	  $(call own_targets,$$grade,GRADE=$$grade,$(GRADE_CHECKS) setup-margin setup-margin-fault handoff); \
	done; \
	$(ECO_SIGNOFF_TARGETS) \
	mkdir -p $(SIGNOFF_OUT); \
	for run in full release; do \
	  set -- $(SIGNOFF_CONFIGS); \
	  while [ $$# -gt 0 ]; do \
	    pids=""; \
	    for config in $$(printf '%s\n' "$$@" | head -n $(SIGNOFF_SIDE_BY_SIDE)); do \
	      if [ $$run = full ]; then $(call run_signoff,$$config,$(SIGNOFF_ARGS),) & \
	      else $(call run_signoff,$$config,--release,-release) & fi; \
	      pids="$$pids $$!"; shift; \
	    done; \
	    for pid in $$pids; do wait $$pid; done; \
	  done; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do cat $(SIGNOFF_OUT)/$$config.log $(SIGNOFF_OUT)/$$config-release.log; done; \
	echo "make signoff: own checks and sign-off at commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	for config in $(SIGNOFF_CONFIGS); do \
	  missed=$$(printf '%s\n' $$failed | sed -n "s/^$$config://p" | tr '\n' ' '); \
	  if [ -n "$$missed" ]; then status=1; echo "make signoff: own targets of $$config FAILED: $$missed"; \
	  else echo "make signoff: own targets of $$config: every one passed"; fi; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  for run in "" -release; do \
	    verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$$config$$run.log | tail -1); \
	    echo "make signoff: signoff/$$config.toml$${run:+ (release run)}: $${verdict:-no verdict}"; \
	    case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1;; esac; \
	  done; \
	done; \
	echo "make signoff: status $$status"; \
	exit $$status

# ==== CONTINUOUS INTEGRATION ====
# Every step runs, and the last line counts them.
.PHONY: ci
ci:
	bash scripts/ci.sh


# ==== SEED REGRESSION ====
include regress.mk

# ==== CORE RESET ENDPOINT CLASSES ====
include reset_classes.mk

# ==== POWER BREAKDOWN ====
include power.mk

# WIRE ESTIMATE
# The fitted wire values and their check against extraction (runs/estimate-1.rst).
include tools/estimate.mk

# ==== REVISIONS 3.1 AND 3.2 ====
include revision.mk
