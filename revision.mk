# ==== REVISION 1.1 ====
# Revision 1.1 adds status bit 3 by a metal-only change of the 1.0 layout.
# The frozen sources stay as they are: the patches in eco/ are applied to a
# copy in build/eco/src, whose design description names the copied files.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tests scripts design.json
ECO_SOURCES = $(ECO_PATCHES) design.json $(RTL_FILES) $(sort $(wildcard tb/* tests/*/* scripts/*))

.PHONY: eco-src
eco-src: $(ECO_SRC)/done

$(ECO)/src_inputs.sha: FORCE
	$(call content_stamp,$(ECO_SOURCES),true)

$(ECO_SRC)/done: $(ECO)/src_inputs.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SRC) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	sed -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $(ECO)/design.json
	touch $@

# The patched RTL's netlist, for sign-off's comparison of the ECO layout.
include tools/eco.mk

.PHONY: eco-synth
eco-synth: $(ECO)/synth/blff.v

# ECO LAYOUT
# The 1.0 DEF is kept aside as the start of sign-off's frozen check. The ECO
# script edits a copy of the 1.0 final database and writes it as the filled
# database of a flow of its own, whose final report and GDS merge then run as
# for 1.0.
ECO_FLOW = $(CURDIR)/$(ECO)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/blff/base
ECO_REPORTS = $(ECO_FLOW)/reports/ihp-sg13g2/blff/base
ECO_LAYOUT = $(ECO)/layout
ECO_FINAL = $(ECO)/final
ECO_DB = $(ECO_RESULTS)/6_final.odb
ECO_FILES = flow/eco_status_flag.tcl flow/groute_layers.tcl $(FINISH_FILES)
LATE_FLOW_FILES += flow/eco_status_flag.tcl
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ECO_FLOW) \
           NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) $(PNR_LATE_VARS)

.PHONY: eco-layout
eco-layout: $(ECO)/layout.done $(ECO_FINAL)/blff.png

$(ECO)/start/blff.def: build/flow/finish.done
	mkdir -p $(@D)
	cp $(FINAL_DIR)/blff.def $@

$(ECO)/layout_inputs.sha: FORCE
	$(call content_stamp,$(ECO_FILES),$(PNR_EXE) -version)

$(ECO)/layout.done: build/flow/finish.done $(ECO)/layout_inputs.sha $(ECO)/start/blff.def
	rm -rf $(ECO_LAYOUT) $(ECO_FLOW) $(ECO_FINAL) && mkdir -p $(ECO_LAYOUT) $(ECO_RESULTS) $(ECO_FINAL)
	BLFF_DB=$(FINAL_DB) BLFF_THREADS=$(FLOW_THREADS) BLFF_ECO_DIR=$(ECO_LAYOUT) BLFF_ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
	  BLFF_CHAINS_IN=$(SCAN_CHAIN_LIST) $(PNR_EXE) -exit flow/eco_status_flag.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco.log; exit 1; }
	grep '^ECO:' $(ECO_LAYOUT)/eco.log
	test ! -s $(ECO_LAYOUT)/droute_drc.rpt || { echo "ECO: the router left violations"; exit 1; }
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ORFS_ECO) DESIGN_CONFIG=$(CURDIR)/flow/config_finish.mk do-6_report do-gds \
	  > $(ECO_LAYOUT)/finish.log 2>&1 || { tail -40 $(ECO_LAYOUT)/finish.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/blff.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/blff.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/blff.v
	head -3 $(ECO_REPORTS)/6_final.timing.rpt
	touch $@

$(ECO_FINAL)/blff.png: $(ECO)/layout.done
	BLFF_DEF=$(ECO_FINAL)/blff.def BLFF_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1
	test -s $@

# ECO NETLIST PROOF
# The netlist of the ECO layout against the patched RTL, as for 1.0.
.PHONY: eco-equiv
eco-equiv: $(ECO)/equiv/PASS

$(ECO)/final_no_scan_out.v: $(ECO)/layout.done
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(ECO_FINAL)/blff.v > $@

$(ECO)/equiv/PASS: $(ECO)/final_no_scan_out.v $(ECO_SRC)/done tools/equiv.mk
	$(call prove_equal,$<,$(realpath build)/eco/equiv/netlist,0,$(ECO_RTL))
	touch $@

# HAND-OFF VIEWS AND LAYOUT CHECKS OF 1.1
# The 1.0 rules run again on the ECO layout, with its sign-off configuration
# and folders of its own.
ECO_VIEWS = $(MAKE) --no-print-directory LAYOUT_DONE=$(ECO)/layout.done SIGNOFF_CONFIG=signoff/blff_eco1.toml \
            FINAL_DB=$(ECO_DB) FINAL_DIR=$(ECO_FINAL) HANDOFF=$(ECO)/handoff HANDOFF_EXTRACTION=$(ECO)/handoff-extraction \
            HANDOFF_POWER=$(ECO)/handoff-power HANDOFF_TOP=$(ECO)/handoff_top LEF_FAULT=$(ECO)/lef_fault \
            EXCEPTIONS=$(ECO)/exceptions RESET_PATHS=$(ECO)/reset_paths

.PHONY: eco-handoff eco-check-views eco-check-exceptions
eco-handoff: $(ECO)/layout.done
	$(ECO_VIEWS) handoff

eco-check-views: $(ECO)/layout.done
	$(ECO_VIEWS) check-lef check-lef-fault check-handoff-models check-handoff-models-fault

eco-check-exceptions: $(ECO)/layout.done
	$(ECO_VIEWS) check-exceptions check-exceptions-fault

.PHONY: eco-check-reset-paths
eco-check-reset-paths: $(ECO)/layout.done
	$(ECO_VIEWS) check-handoff-netlist-fault check-reset-paths check-reset-paths-fault

# TIMING OF 1.1
# Setup and hold of each mode at the slow and fast corners, as for 1.0, and
# the worst paths through the new connections.
.PHONY: eco-timing
eco-timing: $(ECO)/timing.done

$(ECO)/timing.done: $(ECO)/layout.done flow/mode_timing.tcl scripts/eco_paths.tcl
	rm -rf $(ECO)/timing && mkdir -p $(ECO)/timing
	pids=""; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    BLFF_DB=$(ECO_DB) BLFF_SPEF=$(ECO_RESULTS)/6_final_$$corner.spef BLFF_MODE=$$mode BLFF_CORNER=$$corner \
	      BLFF_REPORT=$(ECO)/timing/$${mode}_$$corner.rpt $(PNR_EXE) -threads 1 -exit flow/mode_timing.tcl \
	      > $(ECO)/timing/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    BLFF_DB=$(ECO_DB) BLFF_SPEF=$(ECO_RESULTS)/6_final_$$corner.spef BLFF_MODE=$$mode BLFF_CORNER=$$corner \
	      BLFF_CHANGES=$(ECO_LAYOUT)/eco_changes.tsv $(PNR_EXE) -threads 1 -exit scripts/eco_paths.tcl \
	      > $(ECO)/timing/paths_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    grep -E "^$$mode $$corner: " $(ECO)/timing/$${mode}_$$corner.log $(ECO)/timing/paths_$${mode}_$$corner.log \
	      | cut -d: -f2- | grep -E '^[a-z]+ [a-z]+: (setup|hold)' || { echo "no timing of $$mode at $$corner"; exit 1; }; \
	  done; \
	done
	touch $@

# COMPARISON WITH 1.0
# The GDS layers whose shapes differ, and the differences of the abstract and
# the pin table, for the release notes.
.PHONY: eco-compare
eco-compare: $(ECO)/compare/done

$(ECO)/compare/done: $(ECO)/layout.done build/handoff/done $(ECO)/handoff/done scripts/compare_gds_layers.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(FINAL_DIR)/blff.gds $(ECO_FINAL)/blff.gds $(@D)/gds_layers.csv
	for view in blff.lef blff_pins.csv; do \
	  diff build/handoff/$$view $(ECO)/handoff/$$view > $(@D)/$$view.diff; \
	  test $$? -le 1 || exit 1; \
	  echo "$$view: $$(grep -c '^[<>]' $(@D)/$$view.diff) lines differ from 1.0"; \
	done
	touch $@

# CHECKS ON THE FILES AS THEY STAND
# The netlist proof and the abstract check of 1.1, for sign-off's faults.
.PHONY: eco-recheck-equiv eco-recheck-lef
eco-recheck-equiv: EQ_THREADS = 4
eco-recheck-equiv:
	@mkdir -p $(ECO)/equiv
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(ECO_FINAL)/blff.v > $(ECO)/equiv/recheck.v
	$(call prove_equal,$(ECO)/equiv/recheck.v,$(realpath build)/eco/equiv/recheck,0,$(ECO_RTL))

eco-recheck-lef:
	BLFF_DB=$(ECO_DB) BLFF_LEF=$(ECO)/handoff/blff.lef $(PNR_EXE) -exit scripts/check_lef.tcl

# MUTANTS OF THE NEW LOGIC
# Sign-off's own draw of mutants did not land in the flag's lines, so each
# mutant of tests/mutants (eco/mutants.patch) changes one of them and the
# saturation test must fail. The fault target lists a mutant that changes
# only a comment, which must survive and fail the run.
.PHONY: eco-mutants eco-mutants-fault
eco-mutants: $(ECO)/mutants/PASS
eco-mutants-fault: $(ECO)/mutants/fault/CAUGHT

$(ECO)/mutants/PASS: $(ECO_SRC)/done tools/simulate.sh
	rm -rf $(@D) && mkdir -p $(@D)
	BLFF_TOOLS=$(CURDIR)/tools bash $(ECO_SRC)/tests/mutants/run.sh $(@D)
	touch $@

$(ECO)/mutants/fault/CAUGHT: $(ECO_SRC)/done tools/simulate.sh
	rm -rf $(@D) && mkdir -p $(@D)
	echo "comment_only|blff_lane.sv|s/  \/\/ READBACK/  \/\/ READ-BACK/" > $(@D)/mutants.txt
	! BLFF_TOOLS=$(CURDIR)/tools bash $(ECO_SRC)/tests/mutants/run.sh $(@D) $(@D)/mutants.txt > $(@D)/run.log 2>&1
	grep -q "^mutant comment_only: SURVIVED" $(@D)/run.log
	touch $@

# OWN CHECKS OF 1.1
include revision_checks.mk

ECO_OWN_CHECKS = eco-synth eco-check-floorplan eco-check-slices eco-check-scan eco-check-reset-x \
                 eco-check-floorplan-fault eco-check-slices-fault eco-check-scan-fault eco-check-reset-x-fault \
                 eco-equiv eco-check-exceptions eco-check-views eco-check-reset-paths eco-timing eco-compare eco-mutants eco-mutants-fault

.PHONY: eco-own-checks
eco-own-checks: $(ECO_OWN_CHECKS)

# SPARE TABLE WITH 1.1
spare-table: $(ECO_SRC)/done
spare-table: SPARE_USE = 1.1 $(ECO_SRC)/scripts/eco_connections.tsv
