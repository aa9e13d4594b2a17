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
