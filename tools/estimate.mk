# WIRE ESTIMATE
# The router's wire estimates with the platform's values and with the fitted
# ones (flow/wire_rc.tcl), against sign-off's extraction of the same layout,
# at the slow corner. ESTIMATE_BUILD names the build of the layout to judge.
ESTIMATE_BUILD ?= build
ESTIMATE_RESULTS = $(ESTIMATE_BUILD)/flow/results/ihp-sg13g2/blff/base
ESTIMATE_SPEF = $(ESTIMATE_BUILD)/signoff/blff/parasitics
ESTIMATE_DIR = build/estimate
ESTIMATE_SOURCE ?= the routed layout in $(ESTIMATE_BUILD)
PLATFORM_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

.PHONY: wire-rc estimate-check

wire-rc:
	mkdir -p $(ESTIMATE_DIR)
	python3 scripts/fit_wire_rc.py $(ESTIMATE_BUILD)/flow/final/blff.def $(ESTIMATE_SPEF)/typ_1p20V_25C.spef \
	  --output flow/wire_rc.tcl --report $(ESTIMATE_DIR)/fit.rpt --source "$(ESTIMATE_SOURCE)"

# Each estimate of func at 137.5 MHz also writes its SPEF, which the table
# compares net by net with the extraction.
estimate-check:
	rm -rf $(ESTIMATE_DIR)/check && mkdir -p $(ESTIMATE_DIR)/check
	set -e; for mode in func flow; do for grade in 137.5 150; do \
	  for estimate in global_routing placement; do \
	    for rc in platform fitted; do \
	      file=$$([ $$rc = platform ] && echo $(PLATFORM_RC) || echo flow/wire_rc.tcl); \
	      spef=$$([ $$mode$$grade = func137.5 ] && echo BLFF_ESTIMATE_SPEF=$(ESTIMATE_DIR)/check/$${estimate}_$$rc.spef || true); \
	      env BLFF_DB=$(ESTIMATE_RESULTS)/5_1_grt.odb BLFF_PARASITICS=$$estimate BLFF_RC=$$file BLFF_GRADE=$$grade \
	        BLFF_MODE=$$mode BLFF_REPORT=$(ESTIMATE_DIR)/check/$${mode}_$${grade}_$${estimate}_$$rc.rpt $$spef \
	        $(PNR_EXE) -threads 4 -exit scripts/estimate_check.tcl > $(ESTIMATE_DIR)/check/$${mode}_$${grade}_$${estimate}_$$rc.log 2>&1; \
	    done; \
	  done; \
	  BLFF_DB=$(ESTIMATE_RESULTS)/6_final.odb BLFF_PARASITICS=spef BLFF_SPEF=$(ESTIMATE_SPEF)/slow_1p08V_125C.spef \
	    BLFF_GRADE=$$grade BLFF_MODE=$$mode BLFF_REPORT=$(ESTIMATE_DIR)/check/$${mode}_$${grade}_extracted.rpt \
	    $(PNR_EXE) -threads 4 -exit scripts/estimate_check.tcl > $(ESTIMATE_DIR)/check/$${mode}_$${grade}_extracted.log 2>&1; \
	done; done
	python3 scripts/estimate_table.py $(ESTIMATE_DIR)/check $(ESTIMATE_BUILD) | tee $(ESTIMATE_DIR)/table.txt
