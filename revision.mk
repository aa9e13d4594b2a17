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

# ==== POWER IN SHIFT ====
# An estimate with no goal: the shift simulation dumps its activity on a
# routed netlist, and the timer reads it into that layout's database with the
# typical Liberty and parasitics. Release 3.0 and revision 3.1 are estimated
# alike, and the fault target feeds the script a dump whose nets are all
# renamed and one in another time unit.
SHIFT_POWER = build/shift-power
SHIFT_POWER_FILES = $(SCAN_FILES) scripts/shift_power.tcl
ECO_FINAL_DB = $(ECO)/final/blff.odb
ECO_FINAL_SPEF = $(ECO)/final/blff.spef

# shift_power(database, parasitics, dump, folder)
shift_power = BLFF_DB=$(1) BLFF_SPEF=$(2) BLFF_VCD=$(3) BLFF_POWER=$(4) \
              $(PNR_EXE) -threads $(POWER_THREADS) -exit scripts/shift_power.tcl

.PHONY: shift-power shift-power-fault
shift-power: $(SHIFT_POWER)/release30/report.txt $(SHIFT_POWER)/revision31/report.txt
	head -5 $(SHIFT_POWER)/release30/report.txt $(SHIFT_POWER)/revision31/report.txt

$(SHIFT_POWER)/release30/report.txt: $(LAYOUT_DONE) $(SHIFT_POWER_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/scan/run.sh $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) $(@D) --vcd $(@D)/shift.vcd
	$(call shift_power,$(FINAL_DB),$(FLOW_RESULTS)/6_final.spef,$(@D)/shift.vcd,$(@D)) > $(@D)/power.log 2>&1 || \
	  { grep -v '^\[INFO' $(@D)/power.log | tail -5; exit 1; }

$(SHIFT_POWER)/revision31/report.txt: $(ECO_FINAL_NETLIST) $(ECO_FINAL_DB) $(ECO_FINAL_SPEF) $(SHIFT_POWER_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	bash tests/scan/run.sh $(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAIN_LIST) $(@D) --memory-enables --vcd $(@D)/shift.vcd
	$(call shift_power,$(ECO_FINAL_DB),$(ECO_FINAL_SPEF),$(@D)/shift.vcd,$(@D)) > $(@D)/power.log 2>&1 || \
	  { grep -v '^\[INFO' $(@D)/power.log | tail -5; exit 1; }

shift-power-fault: $(SHIFT_POWER)/release30/report.txt
	rm -rf $(SHIFT_POWER)/fault && mkdir -p $(SHIFT_POWER)/fault
	sed 's/^\($$var wire [0-9]* [^ ]* \)/\1renamed_/' $(SHIFT_POWER)/release30/shift.vcd > $(SHIFT_POWER)/fault/renamed.vcd
	! $(call shift_power,$(FINAL_DB),$(FLOW_RESULTS)/6_final.spef,$(SHIFT_POWER)/fault/renamed.vcd,$(SHIFT_POWER)/fault/renamed) \
	  > $(SHIFT_POWER)/fault/renamed.log 2>&1
	grep 'SHIFT POWER FAIL: the dump annotates [0-9]* of' $(SHIFT_POWER)/fault/renamed.log
	sed '0,/^\$$timescale 1 ps/s//$$timescale 10 ps/' $(SHIFT_POWER)/release30/shift.vcd > $(SHIFT_POWER)/fault/unit.vcd
	! $(call shift_power,$(FINAL_DB),$(FLOW_RESULTS)/6_final.spef,$(SHIFT_POWER)/fault/unit.vcd,$(SHIFT_POWER)/fault/unit) \
	  > $(SHIFT_POWER)/fault/unit.log 2>&1
	grep 'SHIFT POWER FAIL: clk_core in the dump' $(SHIFT_POWER)/fault/unit.log
