# ==== THE ECO LAYOUT: REVISIONS 3.1 AND 3.2 ====
# Revision 3.1 moved every clock gate's test enable to scan_en and held the
# macros' memory enables low while the chains shift. Revision 3.2 keeps that
# and lets either reset reach the link side only at a clk_tl edge. Both are
# metal-only changes of the base layout, the one that the frozen sources
# build (release 3.0's RTL; from revision 3.3 with the bottom kernels one row
# lower), made one after the other in one ECO stage. The sources stay as they
# are, so make still builds the base layout: the patches in eco/ are applied
# in name order to a copy in build/eco32/src, whose design description names
# the copied files.
ECO = build/eco32
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tests scripts tools design.json design_150.json
ECO_SOURCES = $(ECO_PATCHES) design.json design_150.json $(RTL_FILES) $(sort $(wildcard tb/* tests/*/* scripts/* tools/*))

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
	for description in design design_150; do \
	  sed -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/$$description.json > $(ECO)/$$description.json; \
	done
	touch $@

# The patched RTL's netlist, for sign-off's comparison of the ECO layout.
include tools/eco.mk

.PHONY: eco-synth
eco-synth: $(ECO)/synth/blff.v

# ECO LAYOUT
# The base layout's DEF is kept aside as the start of sign-off's frozen
# check. The ECO script edits a copy of the base layout's final database and
# writes it as the filled database of a flow of its own, whose final report
# and GDS merge then run as for the base layout. The chains are not touched,
# so their list is the base layout's.
ECO_FLOW = $(CURDIR)/$(ECO)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/blff/base
ECO_REPORTS = $(ECO_FLOW)/reports/ihp-sg13g2/blff/base
ECO_LAYOUT = $(ECO)/layout
ECO_FINAL = $(ECO)/final
ECO_DB = $(ECO_RESULTS)/6_final.odb
ECO_NETLIST = $(ECO_FINAL)/blff.v
ECO_CHAIN_LIST = $(ECO_RESULTS)/scan_chains.txt
ECO_CHECKS = $(ECO)/checks

# The base layout's files by their own names (RELEASE30_, after the release
# whose flow builds it), since the base layout's rules that run again on the
# ECO layout override the usual ones.
RELEASE30_DB = $(FLOW_RESULTS)/6_final.odb
RELEASE30_FINAL = build/flow/final
RELEASE30_NETLIST = $(RELEASE30_FINAL)/blff.v
RELEASE30_CHAIN_LIST = $(FLOW_RESULTS)/scan_chains.txt
ECO_FILES = flow/eco_test_enables.tcl flow/eco_link_reset.tcl flow/groute_layers.tcl $(FINISH_FILES)
LATE_FLOW_FILES += flow/eco_test_enables.tcl flow/eco_link_reset.tcl
ECO_THREADS = $(FLOW_THREADS)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ECO_FLOW) \
           NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE) $(PNR_LATE_VARS)

.PHONY: eco-layout
eco-layout: $(ECO)/layout.done $(ECO_FINAL)/blff.png

$(ECO)/start/blff.def: build/flow/finish.done
	mkdir -p $(@D)
	cp $(RELEASE30_FINAL)/blff.def $@

$(ECO)/layout_inputs.sha: FORCE
	$(call content_stamp,$(ECO_FILES),$(PNR_EXE) -version)

$(ECO)/layout.done: build/flow/finish.done $(ECO)/layout_inputs.sha $(ECO)/start/blff.def
	rm -rf $(ECO_LAYOUT) $(ECO_FLOW) $(ECO_FINAL) && mkdir -p $(ECO_LAYOUT) $(ECO_RESULTS) $(ECO_FINAL)
	BLFF_DB=$(RELEASE30_DB) BLFF_THREADS=$(ECO_THREADS) BLFF_ECO_DIR=$(ECO_LAYOUT)/revision31 BLFF_ECO_DB=$(ECO_LAYOUT)/revision31.odb \
	  $(PNR_EXE) -exit flow/eco_test_enables.tcl > $(ECO_LAYOUT)/revision31.log 2>&1 || { tail -20 $(ECO_LAYOUT)/revision31.log; exit 1; }
	grep '^ECO:' $(ECO_LAYOUT)/revision31.log
	BLFF_DB=$(ECO_LAYOUT)/revision31.odb BLFF_THREADS=$(ECO_THREADS) BLFF_ECO_DIR=$(ECO_LAYOUT)/revision32 BLFF_ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(PNR_EXE) -exit flow/eco_link_reset.tcl > $(ECO_LAYOUT)/revision32.log 2>&1 || { tail -20 $(ECO_LAYOUT)/revision32.log; exit 1; }
	grep '^ECO:' $(ECO_LAYOUT)/revision32.log
	rm $(ECO_LAYOUT)/revision31.odb
	for table in eco_changes.tsv eco_connections.tsv; do \
	  { head -1 $(ECO_LAYOUT)/revision31/$$table; tail -n +2 -q $(ECO_LAYOUT)/revision31/$$table $(ECO_LAYOUT)/revision32/$$table; } > $(ECO_LAYOUT)/$$table; \
	done
	sort -u $(ECO_LAYOUT)/revision31/eco_nets.txt $(ECO_LAYOUT)/revision32/eco_nets.txt > $(ECO_LAYOUT)/eco_nets.txt
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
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

# The spare cells that the ECO connected, its new nets and the clock gates
# (runs/eco-3.png), and revision 3.2's spares, new nets and the link side's
# synchronizer flops (runs/eco-4.png), for the run records.
.PHONY: eco-picture
eco-picture: $(ECO)/layout.done scripts/eco_picture.tcl
	BLFF_DEF=$(ECO_FINAL)/blff.def BLFF_CONNECTIONS=$(ECO_CONNECTIONS) BLFF_IMAGE=$(ECO_FINAL)/blff_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit scripts/eco_picture.tcl > $(ECO_LAYOUT)/eco_picture.log 2>&1 || { tail -5 $(ECO_LAYOUT)/eco_picture.log; exit 1; }
	grep '^ECO picture' $(ECO_LAYOUT)/eco_picture.log
	BLFF_DEF=$(ECO_FINAL)/blff.def BLFF_CONNECTIONS=$(ECO_LAYOUT)/revision32/eco_connections.tsv BLFF_IMAGE=$(ECO_FINAL)/blff_link_reset.png \
	  BLFF_MARKS='u_link_*.u_tl_reset_sync.stage?$$_DFF_PN0_' BLFF_MARK_COUNT=4 BLFF_NETS='eco_rst_tl_n* eco_u_link_*' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit scripts/eco_picture.tcl > $(ECO_LAYOUT)/link_reset_picture.log 2>&1 || { tail -5 $(ECO_LAYOUT)/link_reset_picture.log; exit 1; }
	grep '^ECO picture' $(ECO_LAYOUT)/link_reset_picture.log

# THE BASE LAYOUT'S CHECKS AND VIEWS ON THE ECO LAYOUT
# The base layout's rules run again on the ECO layout, with its
# configurations and folders under build/eco32. The layouts are made before,
# and never inside this make, whose overrides would send the base layout's
# final stage to the ECO's folders. The RTL stays the frozen 3.0 RTL: the
# rules that read it (the workload's window) run with scan_en low and no
# reset after power-up, where the patches change nothing, and the netlist
# proof of the revision is eco-equiv.
ECO_VIEWS = $(MAKE) --no-print-directory -o build/flow/finish.done \
            LAYOUT_OUT=$(ECO) LAYOUT_DONE=$(ECO)/layout.done \
            FINAL_DB=$(ECO_DB) FINAL_DIR=$(ECO_FINAL) FINAL_NETLIST=$(ECO_NETLIST) SCAN_CHAIN_LIST=$(ECO_CHAIN_LIST) \
            LAYOUT_CONFIG=signoff/blff_eco32.toml 'SIGNOFF_CONFIG=signoff/$$(GRADE)_eco32.toml' \
            POWER_SYNTH=$(ECO)/synth/blff.v 'HANDOFF_DOC=doc/generated/eco32$$(if $$(GRADE_SUFFIX),/$$(GRADE))'

# eco-GRADE-TARGET runs a base layout's target of that grade on the ECO
# layout, for example make eco-blff_150-handoff.
eco-blff-%: $(ECO)/layout.done $(ECO)/synth/blff.v
	$(ECO_VIEWS) GRADE=blff $*

eco-blff_150-%: $(ECO)/layout.done $(ECO)/synth/blff.v
	$(ECO_VIEWS) GRADE=blff_150 $*

# CHECKS OF THE BASE LAYOUT THAT RUN AGAIN
# The layout's own checks and views, less those of the RTL and the bench,
# which sign-off's function checks run on the patched RTL, and less the
# floorplan check, which the revision adapts (eco-check-floorplan).
ECO_LAYOUT_CHECKS = check-slices-final check-output-registers check-output-registers-fault check-macro-drc \
                    check-exceptions check-exceptions-fault check-lef check-lef-fault check-handoff-netlist-fault \
                    check-input-antenna check-input-antenna-fault check-pins-kept check-pins-kept-fault \
                    check-whole-run-power check-whole-run-power-fault

# FUNCTIONAL OPERATION UNCHANGED
# The ECO layout's netlist against the base layout's, with scan_en and
# test_mode both low and both reset pins high: out of reset, the change may
# touch test mode only. The reset pins are held because the link side's
# synchronizer flops now sample the joined reset, where the base layout's
# sampled a constant, and the proof pairs their data pins even while the flops
# are cleared; eco-equiv proves the resets against the patched RTL. The fault
# target turns the first two-input NAND of a copy into a NOR and must see the
# proof fail. With the resets held, the proof finds that NOR only under a
# pairing of registers that their names do not give, and ends with no answer,
# which fails it as a difference does.
.PHONY: eco-equiv-base eco-equiv-base-fault
BASE_CONSTANTS = , rst_core_n: 1, rst_tl_n: 1
eco-equiv-base: $(ECO)/equiv_base/PASS
eco-equiv-base-fault: $(ECO)/equiv_base/fault/CAUGHT

$(ECO)/equiv_base/PASS: $(ECO)/layout.done tools/equiv.mk
	$(call prove_netlists,$(ECO_NETLIST),$(RELEASE30_NETLIST),$(realpath build)/eco32/equiv_base/proof,0,$(BASE_CONSTANTS))
	touch $@

$(ECO)/equiv_base/fault/CAUGHT: $(ECO)/layout.done tools/equiv.mk tests/faults/nand_to_nor.sh
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/faults/nand_to_nor.sh $(ECO_NETLIST) $(@D)/nor.v
	$(call prove_netlists,$(@D)/nor.v,$(RELEASE30_NETLIST),$(realpath build)/eco32/equiv_base/fault/proof,x,$(BASE_CONSTANTS))
	rm $(@D)/nor.v
	touch $@

# THE NETLIST AGAINST THE PATCHED RTL
# As for the base layout, with scan_en low and test_mode free.
.PHONY: eco-equiv
eco-equiv: $(ECO)/equiv/PASS

$(ECO)/final_no_scan_out.v: $(ECO)/layout.done
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(ECO_NETLIST) > $@

$(ECO)/equiv/PASS: $(ECO)/final_no_scan_out.v $(ECO_SRC)/done tools/equiv.mk
	$(call prove_equal,$<,$(realpath build)/eco32/equiv/netlist,0,$(ECO_RTL))
	touch $@

.PHONY: eco-recheck-equiv
eco-recheck-equiv: EQ_THREADS = 4
eco-recheck-equiv:
	@mkdir -p $(ECO)/equiv
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(ECO_NETLIST) > $(ECO)/equiv/recheck.v
	$(call prove_equal,$(ECO)/equiv/recheck.v,$(realpath build)/eco32/equiv/recheck,0,$(ECO_RTL))

# CAPTURE
# One capture edge of each clock after loading the chains, on the ECO
# layout's netlist, against the patched RTL. The fault target puts one clock
# gate's test enable back on test_mode in a copy and must see it fail.
CAPTURE_FILES = $(sort $(wildcard tests/capture/*)) tests/faults/gate_on_test_mode.sh tools/simulate.sh

.PHONY: eco-check-capture eco-check-capture-fault
eco-check-capture: $(ECO_CHECKS)/capture/PASS
eco-check-capture-fault: $(ECO_CHECKS)/capture_fault/CAUGHT

$(ECO_CHECKS)/capture/PASS: $(ECO)/layout.done $(ECO_SRC)/done $(CAPTURE_FILES)
	bash tests/capture/run.sh $(ECO_NETLIST) $(ECO_CHAIN_LIST) $(ECO_SRC)/rtl $(@D)
	touch $@

$(ECO_CHECKS)/capture_fault/CAUGHT: $(ECO)/layout.done $(ECO_SRC)/done $(CAPTURE_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/faults/gate_on_test_mode.sh $(ECO_NETLIST) $(@D)/gate_on_test_mode.v
	! bash tests/capture/run.sh $(@D)/gate_on_test_mode.v $(ECO_CHAIN_LIST) $(ECO_SRC)/rtl $(@D)/run > $(@D)/run.log 2>&1
	grep -q "^capture: 0 passed, 1 failed" $(@D)/run.log
	rm $(@D)/gate_on_test_mode.v
	touch $@

# LINK SIDE'S RESET
# The link blocks' reset test drops rst_core_n across the whole clk_tl period
# with rst_tl_n high, on the patched RTL, and the link FIFO test runs in the
# patched copy of the sources, which the patches bring to the mended blocks.
# The fault target runs both on revision 3.1's RTL, before the mend, and
# must see both fail on the outputs changing between clk_tl edges.
LINK_RESET_FILES = tests/fifo/blff_link_reset_tb.sv tests/fifo/link_reset.sh tools/simulate.sh
REVISION31 = $(ECO)/src31

.PHONY: check-link-reset check-link-reset-fault eco-check-fifo
check-link-reset: $(ECO_CHECKS)/link_reset/PASS
check-link-reset-fault: $(ECO_CHECKS)/link_reset_fault/CAUGHT
eco-check-fifo: $(ECO_CHECKS)/fifo/PASS

$(ECO_CHECKS)/link_reset/PASS: $(ECO_SRC)/done $(LINK_RESET_FILES)
	bash tests/fifo/link_reset.sh $(ECO_SRC)/rtl $(@D)
	touch $@

$(ECO_CHECKS)/fifo/PASS: $(ECO_SRC)/done
	mkdir -p $(@D)
	bash $(ECO_SRC)/tests/fifo/run.sh all
	touch $@

$(REVISION31)/done: $(ECO_SRC)/done
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_COPIED) $(@D)/
	patch -s -d $(@D) -p1 < eco/rtl.patch
	patch -s -d $(@D) -p1 < eco/tests_link_reset.patch
	touch $@

$(ECO_CHECKS)/link_reset_fault/CAUGHT: $(REVISION31)/done $(LINK_RESET_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	! bash tests/fifo/link_reset.sh $(REVISION31)/rtl $(@D)/link_reset > $(@D)/link_reset.log 2>&1
	grep -m 1 "changed .* after a clk_tl edge" $(@D)/link_reset/link_reset_seed1.log
	grep "^link reset: 0 passed, 2 failed" $(@D)/link_reset.log
	! bash $(REVISION31)/tests/fifo/run.sh four-state > $(@D)/fifo.log 2>&1
	grep -m 1 "changed between the fall of rst_core_n and the next clk_tl edge" $(REVISION31)/build/fifo/four_state_seed1.log
	grep "^fifo: 0 passed, 8 failed" $(@D)/fifo.log
	touch $@

# TEST-MODE MUTANTS
# The mutants that sign-off's draw on the patched RTL left alive in test-mode
# logic, each in a copy of the patched RTL that the capture test then takes
# as its reference. The fault target's one mutant changes a comment only, so
# the capture test passes and the check must fail.
CAPTURE_MUTANT_FILES = $(CAPTURE_FILES) tests/capture/mutants.sh tests/capture/mutants.txt

.PHONY: eco-check-capture-mutants eco-check-capture-mutants-fault
eco-check-capture-mutants: $(ECO_CHECKS)/capture_mutants/PASS
eco-check-capture-mutants-fault: $(ECO_CHECKS)/capture_mutants_fault/CAUGHT

$(ECO_CHECKS)/capture_mutants/PASS: $(ECO)/layout.done $(ECO_SRC)/done $(CAPTURE_MUTANT_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/capture/mutants.sh $(ECO_NETLIST) $(ECO_CHAIN_LIST) $(ECO_SRC)/rtl $(@D)
	touch $@

$(ECO_CHECKS)/capture_mutants_fault/CAUGHT: $(ECO)/layout.done $(ECO_SRC)/done $(CAPTURE_MUTANT_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	echo "comment_only|blff_reset_sync.sv|s/  \/\/ asserted at once/  \/\/ asserted at once here/" > $(@D)/mutants.txt
	! bash tests/capture/mutants.sh $(ECO_NETLIST) $(ECO_CHAIN_LIST) $(ECO_SRC)/rtl $(@D)/run $(@D)/mutants.txt > $(@D)/run.log 2>&1
	grep "^mutant comment_only: SURVIVED" $(@D)/run.log
	grep "^capture mutants: 0 caught, 1 survived" $(@D)/run.log
	touch $@

# FOUR-STATE RESET
# The reset test on the ECO layout's netlist.
.PHONY: eco-check-reset-x
eco-check-reset-x: $(ECO_CHECKS)/reset_x/PASS

$(ECO_CHECKS)/reset_x/PASS: $(ECO)/layout.done $(RESET_X_FILES)
	bash tests/reset_x/run.sh $(@D) --netlist $(ECO_NETLIST)
	touch $@

# TIMING OF THE REVISION
# Setup and hold of each mode at the slow and fast corners at the layout's
# grade, as for the base layout, and at each grade the paths through the new
# connections on the ECO layout and the same enable nets on the base layout's,
# at the slow, typical and fast corners. The flow has no typical extraction,
# so the typical corner takes the nominal one. Last, the link side's reset at
# tl_in_ready and tl_out_valid, through the clear arcs, against their budget
# after the clk_tl edge that samples it, the window before an edge in which a
# fall of rst_core_n is taken one edge later, and both reset pins' bounds into
# the link side's synchronizers.
ECO_PATH_CORNERS = slow typ fast

.PHONY: eco-timing
eco-timing: $(ECO)/timing.done

$(ECO)/timing.done: $(ECO)/layout.done flow/mode_timing.tcl scripts/eco_paths.tcl scripts/link_clears.tcl
	rm -rf $(ECO)/timing && mkdir -p $(ECO)/timing
	awk -F'\t' 'NR > 1 {print $$4}' $(ECO_LAYOUT)/revision31/eco_memory_enables.tsv > $(ECO)/timing/enable_nets.txt
	test $$(wc -l < $(ECO)/timing/enable_nets.txt) -eq 15
	pids=""; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    BLFF_DB=$(ECO_DB) BLFF_SPEF=$(ECO_RESULTS)/6_final_$$corner.spef BLFF_MODE=$$mode BLFF_CORNER=$$corner \
	      BLFF_REPORT=$(ECO)/timing/$${mode}_$$corner.rpt $(PNR_EXE) -threads 1 -exit flow/mode_timing.tcl \
	      > $(ECO)/timing/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for corner in $(ECO_PATH_CORNERS); do \
	    for grade in $(GRADES); do \
	      for layout in eco32 release30; do \
	        while [ $$(jobs -rp | wc -l) -ge $(ECO_THREADS) ]; do sleep 1; done; \
	        if [ $$layout = eco32 ]; then db=$(ECO_DB); results=$(ECO_RESULTS); else db=$(RELEASE30_DB); results=$(FLOW_RESULTS); fi; \
	        spef=$$results/6_final_$$corner.spef; test $$corner != typ || spef=$$results/6_final.spef; \
	        BLFF_PERIOD_SDC=constraints/$${grade}_period.sdc BLFF_DB=$$db BLFF_SPEF=$$spef \
	          BLFF_MODE=$$mode BLFF_CORNER=$$corner BLFF_NETS=$(ECO_LAYOUT)/eco_nets.txt BLFF_ENABLE_NETS=$(ECO)/timing/enable_nets.txt \
	          $(PNR_EXE) -threads 1 -exit scripts/eco_paths.tcl > $(ECO)/timing/paths_$${layout}_$${grade}_$${mode}_$$corner.log 2>&1 & \
	        pids="$$pids $$!"; \
	      done; \
	    done; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    grep -E "^$$mode $$corner: setup" $(ECO)/timing/$${mode}_$$corner.log || { echo "no timing of $$mode at $$corner"; exit 1; }; \
	  done; \
	  for corner in $(ECO_PATH_CORNERS); do \
	    for grade in $(GRADES); do \
	      grep -qE "^$$mode $$corner: enable" $(ECO)/timing/paths_eco32_$${grade}_$${mode}_$$corner.log || \
	        { echo "no timing of the new paths of $$mode at $$corner, $$grade"; exit 1; }; \
	    done; \
	  done; \
	done
	grep -hE "scan_en (to|through)|test_mode to" $(ECO)/timing/paths_eco32_blff_shift_*.log
	for grade in $(GRADES); do \
	  for corner in $(TIMING_CORNERS); do \
	    log=$(ECO)/timing/link_clears_$${grade}_$$corner.log; \
	    BLFF_PERIOD_SDC=constraints/$${grade}_period.sdc BLFF_CORNER=$$corner BLFF_DB=$(ECO_DB) BLFF_SPEF=$(ECO_RESULTS)/6_final_$$corner.spef \
	      $(PNR_EXE) -threads 1 -exit scripts/link_clears.tcl > $$log 2>&1 || { grep 'Link clears' $$log; exit 1; }; \
	    echo "$$grade: $$(grep 'Link clears: .* corner' $$log)"; \
	  done; \
	done
	touch $@

# COMPARISON WITH THE BASE LAYOUT
# The GDS layers whose shapes differ, and the differences of the abstract and
# the pin table, for the release notes.
.PHONY: eco-compare
eco-compare: $(ECO)/compare/done

$(ECO)/compare/done: $(ECO)/layout.done build/handoff/done scripts/compare_gds_layers.py
	$(ECO_VIEWS) GRADE=blff $(ECO)/handoff/done
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(RELEASE30_FINAL)/blff.gds $(ECO_FINAL)/blff.gds $(@D)/gds_layers.csv
	for view in blff.lef blff_pins.csv; do \
	  diff build/handoff/$$view $(ECO)/handoff/$$view > $(@D)/$$view.diff; \
	  test $$? -le 1 || exit 1; \
	  echo "$$view: $$(grep -c '^[<>]' $(@D)/$$view.diff) lines differ from the base layout's"; \
	done
	touch $@

# FLOORPLAN
# The revision's copy of the floorplan check, which accepts the spare cells
# that the ECO connected as its connection table lists them, on the ECO
# database. Its faults are those of the base layout, planted in copies.
ECO_SCRIPTS = $(ECO_SRC)/scripts
ECO_CONNECTIONS = $(ECO_LAYOUT)/eco_connections.tsv
ECO_FLOORPLAN = BLFF_ECO_CONNECTIONS=$(ECO_CONNECTIONS) $(PNR_EXE) -exit $(ECO_SCRIPTS)/check_floorplan.tcl

.PHONY: eco-check-floorplan eco-check-floorplan-fault
eco-check-floorplan: $(ECO)/layout.done $(ECO_SRC)/done
	BLFF_DB=$(ECO_DB) $(ECO_FLOORPLAN)

# eco_catch(fault, message) plants tests/faults/FAULT.tcl in a copy of the ECO
# database and passes only when the floorplan check fails on it with the
# message.
define eco_catch
@mkdir -p $(ECO_CHECKS)/faults
BLFF_DB=$(ECO_DB) BLFF_FAULT_DB=$(ECO_CHECKS)/faults/$(1).odb $(PNR_EXE) -exit tests/faults/$(1).tcl \
  > $(ECO_CHECKS)/faults/$(1)_plant.log 2>&1 || { cat $(ECO_CHECKS)/faults/$(1)_plant.log; exit 1; }
grep '^fault:' $(ECO_CHECKS)/faults/$(1)_plant.log
! BLFF_DB=$(ECO_CHECKS)/faults/$(1).odb $(ECO_FLOORPLAN) > $(ECO_CHECKS)/faults/$(1).log 2>&1
grep "$(2)" $(ECO_CHECKS)/faults/$(1).log
rm -f $(ECO_CHECKS)/faults/$(1).odb
endef

eco-check-floorplan-fault: $(ECO)/layout.done $(ECO_SRC)/done
	$(call eco_catch,turn_macro,is R180)
	$(call eco_catch,swap_pins,bit order: res_in_data)
	$(call eco_catch,invert_test_mode,chain 4 does not reach scan_out)
	$(call eco_catch,clock_spare,pin CLK is not tied)

# CHECKS ON THE FILES AS THEY STAND
# As recheck-NAME for the base layout: one check on the ECO layout's files,
# remaking nothing, for sign-off's faults. eco-recheck-NAME runs the base
# layout's recheck-NAME on them.
.PHONY: eco-recheck-floorplan eco-recheck-scan-enables eco-recheck-capture eco-recheck-link-reset

eco-plant-%: FORCE
	@test -n "$(FAULT_DB)" || { echo "eco-plant-$*: FAULT_DB must name the database to damage"; exit 1; }
	BLFF_DB=$(FAULT_DB) BLFF_FAULT_DB=$(FAULT_DB) $(PNR_EXE) -exit tests/faults/$*.tcl

eco-recheck-floorplan:
	BLFF_DB=$(ECO_DB) $(ECO_FLOORPLAN)

eco-recheck-scan-enables:
	bash tests/scan/run.sh $(ECO_NETLIST) $(ECO_CHAIN_LIST) $(ECO_CHECKS)/scan_recheck --memory-enables

eco-recheck-capture:
	bash tests/capture/run.sh $(ECO_NETLIST) $(ECO_CHAIN_LIST) $(ECO_SRC)/rtl $(ECO_CHECKS)/capture_recheck

eco-recheck-link-reset:
	bash tests/fifo/link_reset.sh $(ECO_SRC)/rtl $(ECO_CHECKS)/link_reset_recheck

eco-recheck-%: FORCE
	$(ECO_VIEWS) GRADE=blff recheck-$*

# ==== OWN CHECKS OF THE REVISION IN MAKE SIGNOFF ====
# make signoff applies the ECO to the rebuilt base layout, runs the checks
# above and the base layout's on the ECO layout at both grades, writes the
# hand-off views of the ECO layout at both grades, and then runs sign-off on both ECO
# configurations.
ECO_CONFIGS = blff_eco32 blff_150_eco32
ECO_OWN_CHECKS = eco-layout eco-synth eco-check-floorplan eco-check-floorplan-fault \
                 eco-equiv eco-equiv-base eco-equiv-base-fault \
                 check-scan-eco check-scan-eco-fault eco-check-capture eco-check-capture-fault eco-check-reset-x \
                 check-link-reset check-link-reset-fault eco-check-fifo eco-check-capture-mutants eco-check-capture-mutants-fault \
                 eco-timing eco-compare $(addprefix eco-blff-,$(ECO_LAYOUT_CHECKS) $(GRADE_CHECKS) handoff)
ECO_150_CHECKS = $(addprefix eco-blff_150-,$(GRADE_CHECKS) setup-margin setup-margin-fault handoff)
ECO_SIGNOFF_TARGETS = $(call own_targets,blff_eco32,,$(ECO_OWN_CHECKS)); $(call own_targets,blff_150_eco32,,$(ECO_150_CHECKS));

.PHONY: eco-own-checks
eco-own-checks:
	failed=""; \
	$(ECO_SIGNOFF_TARGETS) \
	test -z "$$failed" || { echo "eco-own-checks FAILED:$$failed"; exit 1; }

# SPARE TABLE WITH 3.1 AND 3.2
spare-table: $(ECO)/layout.done
spare-table: SPARE_USE = 3.1 $(ECO_LAYOUT)/revision31/eco_connections.tsv 3.2 $(ECO_LAYOUT)/revision32/eco_connections.tsv
# ==== SHIFT WITH THE MEMORY ENABLES ====
# The shift simulation of the revision's routed netlist also holds every
# macro memory enable low while scan_en is high. The fault target requires
# that check to fail on the base layout's netlist, whose enables are not
# gated, and on a copy of the revision's netlist with one enable's gating
# undone. The chains are those of the base layout, which a metal-only change
# keeps.
ECO_FINAL_NETLIST = $(ECO_NETLIST)
ECO_SCAN_CHAIN_LIST = $(ECO_CHAIN_LIST)
ECO_SCAN = $(ECO)/scan
UNGATE_FAULT = tests/faults/ungate_memory_enable.py

.PHONY: check-scan-eco check-scan-eco-fault
check-scan-eco: $(ECO_SCAN)/PASS
check-scan-eco-fault: $(ECO_SCAN)/fault/CAUGHT

$(ECO_SCAN)/PASS: $(ECO)/layout.done $(SCAN_FILES)
	bash tests/scan/run.sh $(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAIN_LIST) $(ECO_SCAN)/final --memory-enables
	touch $@

$(ECO_SCAN)/fault/CAUGHT: $(ECO_SCAN)/PASS $(LAYOUT_DONE) $(SCAN_FILES) $(UNGATE_FAULT)
	rm -rf $(@D) && mkdir -p $(@D)
	! bash tests/scan/run.sh $(RELEASE30_NETLIST) $(RELEASE30_CHAIN_LIST) $(@D)/release30 --memory-enables
	grep -q "^chains: 8 passed, 0 failed" $(@D)/release30/shift.log
	grep "^memory enables: 0 passed, 15 failed" $(@D)/release30/shift.log
	! python3 $(UNGATE_FAULT) $(RELEASE30_NETLIST) $(@D)/release30.v > $(@D)/release30.log
	grep "no memory enable of .* is gated by scan_en" $(@D)/release30.log
	python3 $(UNGATE_FAULT) $(ECO_FINAL_NETLIST) $(@D)/ungated.v > $(@D)/ungate.log
	tail -1 $(@D)/ungate.log
	! bash tests/scan/run.sh $(@D)/ungated.v $(ECO_SCAN_CHAIN_LIST) $(@D)/ungated --memory-enables
	grep "^memory enables: 14 passed, 1 failed" $(@D)/ungated/shift.log
	touch $@

# ==== POWER IN SHIFT ====
# An estimate with no goal: the shift simulation dumps its activity on a
# routed netlist, and the timer reads it into that layout's database with the
# typical Liberty and parasitics. The base layout and the ECO layout are
# estimated alike, and the fault target feeds the script a dump whose nets are all
# renamed and one in another time unit.
SHIFT_POWER = build/shift-power
SHIFT_POWER_FILES = $(SCAN_FILES) scripts/shift_power.tcl
ECO_FINAL_DB = $(ECO_DB)
ECO_FINAL_SPEF = $(ECO_RESULTS)/6_final.spef

# shift_power(database, parasitics, dump, folder)
shift_power = BLFF_DB=$(1) BLFF_SPEF=$(2) BLFF_VCD=$(3) BLFF_POWER=$(4) \
              $(PNR_EXE) -threads $(POWER_THREADS) -exit scripts/shift_power.tcl

.PHONY: shift-power shift-power-fault
shift-power: $(SHIFT_POWER)/release30/report.txt $(SHIFT_POWER)/revision32/report.txt
	head -5 $(SHIFT_POWER)/release30/report.txt $(SHIFT_POWER)/revision32/report.txt

$(SHIFT_POWER)/release30/report.txt: $(LAYOUT_DONE) $(SHIFT_POWER_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/scan/run.sh $(RELEASE30_NETLIST) $(RELEASE30_CHAIN_LIST) $(@D) --vcd $(@D)/shift.vcd
	$(call shift_power,$(RELEASE30_DB),$(FLOW_RESULTS)/6_final.spef,$(@D)/shift.vcd,$(@D)) > $(@D)/power.log 2>&1 || \
	  { grep -v '^\[INFO' $(@D)/power.log | tail -5; exit 1; }

$(SHIFT_POWER)/revision32/report.txt: $(ECO)/layout.done $(SHIFT_POWER_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/scan/run.sh $(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAIN_LIST) $(@D) --memory-enables --vcd $(@D)/shift.vcd
	$(call shift_power,$(ECO_FINAL_DB),$(ECO_FINAL_SPEF),$(@D)/shift.vcd,$(@D)) > $(@D)/power.log 2>&1 || \
	  { grep -v '^\[INFO' $(@D)/power.log | tail -5; exit 1; }

shift-power-fault: $(SHIFT_POWER)/release30/report.txt
	rm -rf $(SHIFT_POWER)/fault && mkdir -p $(SHIFT_POWER)/fault
	sed 's/^\($$var wire [0-9]* [^ ]* \)/\1renamed_/' $(SHIFT_POWER)/release30/shift.vcd > $(SHIFT_POWER)/fault/renamed.vcd
	! $(call shift_power,$(RELEASE30_DB),$(FLOW_RESULTS)/6_final.spef,$(SHIFT_POWER)/fault/renamed.vcd,$(SHIFT_POWER)/fault/renamed) \
	  > $(SHIFT_POWER)/fault/renamed.log 2>&1
	grep 'SHIFT POWER FAIL: the dump annotates [0-9]* of' $(SHIFT_POWER)/fault/renamed.log
	sed '0,/^\$$timescale 1 ps/s//$$timescale 10 ps/' $(SHIFT_POWER)/release30/shift.vcd > $(SHIFT_POWER)/fault/unit.vcd
	! $(call shift_power,$(RELEASE30_DB),$(FLOW_RESULTS)/6_final.spef,$(SHIFT_POWER)/fault/unit.vcd,$(SHIFT_POWER)/fault/unit) \
	  > $(SHIFT_POWER)/fault/unit.log 2>&1
	grep 'SHIFT POWER FAIL: clk_core in the dump' $(SHIFT_POWER)/fault/unit.log
