# ==== REVISION 3.1 ====
# Revision 3.1 moves every clock gate's test enable to scan_en and holds the
# macros' memory enables low while the chains shift, by a metal-only change
# of the 3.0 layout. The frozen sources stay as they are, so make still
# builds 3.0: the patches in eco/ are applied to a copy in build/eco31/src,
# whose design description names the copied files.
ECO = build/eco31
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tests scripts design.json design_150.json
ECO_SOURCES = $(ECO_PATCHES) design.json design_150.json $(RTL_FILES) $(sort $(wildcard tb/* tests/*/* scripts/*))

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

# ==== SHIFT WITH THE MEMORY ENABLES ====
# The shift simulation of the revision's routed netlist also holds every
# macro memory enable low while scan_en is high. The fault target requires
# that check to fail on release 3.0's netlist, whose enables are not gated,
# and on a copy of the revision's netlist with one enable's gating undone.
# The chains are those of 3.0, which a metal-only change keeps.
ECO_FINAL_NETLIST = $(ECO)/final/blff.v
ECO_SCAN_CHAIN_LIST = $(SCAN_CHAIN_LIST)
ECO_SCAN = $(ECO)/scan
UNGATE_FAULT = tests/faults/ungate_memory_enable.py

.PHONY: check-scan-eco check-scan-eco-fault
check-scan-eco: $(ECO_SCAN)/PASS
check-scan-eco-fault: $(ECO_SCAN)/fault/CAUGHT

$(ECO_SCAN)/PASS: $(ECO_FINAL_NETLIST) $(SCAN_FILES)
	bash tests/scan/run.sh $(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAIN_LIST) $(ECO_SCAN)/final --memory-enables
	touch $@

$(ECO_SCAN)/fault/CAUGHT: $(ECO_SCAN)/PASS $(LAYOUT_DONE) $(SCAN_FILES) $(UNGATE_FAULT)
	rm -rf $(@D) && mkdir -p $(@D)
	! bash tests/scan/run.sh $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) $(@D)/release30 --memory-enables
	grep -q "^chains: 8 passed, 0 failed" $(@D)/release30/shift.log
	grep "^memory enables: 0 passed, 15 failed" $(@D)/release30/shift.log
	! python3 $(UNGATE_FAULT) $(FINAL_NETLIST) $(@D)/release30.v > $(@D)/release30.log
	grep "no memory enable of .* is gated by scan_en" $(@D)/release30.log
	python3 $(UNGATE_FAULT) $(ECO_FINAL_NETLIST) $(@D)/ungated.v > $(@D)/ungate.log
	tail -1 $(@D)/ungate.log
	! bash tests/scan/run.sh $(@D)/ungated.v $(ECO_SCAN_CHAIN_LIST) $(@D)/ungated --memory-enables
	grep "^memory enables: 14 passed, 1 failed" $(@D)/ungated/shift.log
	touch $@
