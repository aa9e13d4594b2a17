# CORE RESET ENDPOINT CLASSES
# Every endpoint that misses setup at func slow once the clear arcs are timed,
# put in its class, on the 1.0 and the 1.1 layout. The fault target runs 1.1
# without the list of endpoints that wait for 2.0 and must see the check fail.
RESET_CLASSES = build/reset_classes
RESET_OTHERS = tests/cases/reset_others.tsv
RESET_CLASSES_FILES = scripts/reset_endpoint_classes.tcl $(RESET_OTHERS) $(CONSTRAINTS)

# reset_classes(database, parasitics, folder, list of others)
define reset_classes
BLFF_MODE=func BLFF_CORNER=slow BLFF_DB=$(1) BLFF_SPEF=$(2) BLFF_RESET_OTHERS=$(4) BLFF_REPORT=$(3)/func_slow.tsv \
  $(PNR_EXE) -threads 1 -exit scripts/reset_endpoint_classes.tcl > $(3)/func_slow.log 2>&1
endef

.PHONY: reset-classes reset-classes-fault
reset-classes: $(RESET_CLASSES)/1.0/PASS $(RESET_CLASSES)/1.1/PASS
reset-classes-fault: $(RESET_CLASSES)/fault/CAUGHT

$(RESET_CLASSES)/1.0/PASS: $(HANDOFF)/done $(RESET_CLASSES_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call reset_classes,$(FINAL_DB),$(HANDOFF)/blff_slow_1p08V_125C.spef,$(@D),$(RESET_OTHERS)) || \
	  { grep -e '^Error' -e '^unlisted' $(@D)/func_slow.log; exit 1; }
	grep 'func slow' $(@D)/func_slow.log
	touch $@

$(RESET_CLASSES)/1.1/PASS: $(ECO)/handoff/done $(RESET_CLASSES_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call reset_classes,$(ECO_DB),$(ECO)/handoff/blff_slow_1p08V_125C.spef,$(@D),$(RESET_OTHERS)) || \
	  { grep -e '^Error' -e '^unlisted' $(@D)/func_slow.log; exit 1; }
	grep 'func slow' $(@D)/func_slow.log
	touch $@

$(RESET_CLASSES)/fault/CAUGHT: $(ECO)/handoff/done $(RESET_CLASSES_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	! $(call reset_classes,$(ECO_DB),$(ECO)/handoff/blff_slow_1p08V_125C.spef,$(@D),/dev/null)
	grep -q 'endpoints fall in no class of the specification' $(@D)/func_slow.log
	grep 'func slow' $(@D)/func_slow.log
	touch $@

# RESET TREE SURVEY
# Sinks of the core reset tree by unit and place, and the window that the
# macros leave for the clear at the registers that drive them, on 1.1 at the
# slow and fast corners.
.PHONY: reset-tree-survey
reset-tree-survey: $(ECO)/handoff/done scripts/reset_tree_survey.tcl
	rm -rf $(RESET_CLASSES)/survey && mkdir -p $(RESET_CLASSES)/survey
	for corner in slow fast; do \
	  spef=$$(test $$corner = slow && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	  BLFF_CORNER=$$corner BLFF_DB=$(ECO_DB) BLFF_SPEF=$(ECO)/handoff/blff_$$spef.spef BLFF_REPORT=$(RESET_CLASSES)/survey/$$corner.tsv \
	    $(PNR_EXE) -threads 1 -exit scripts/reset_tree_survey.tcl > $(RESET_CLASSES)/survey/$$corner.log 2>&1 || exit 1; \
	done
	cat $(RESET_CLASSES)/survey/slow.tsv $(RESET_CLASSES)/survey/slow_macros.tsv $(RESET_CLASSES)/survey/fast_macros.tsv
