# CORE RESET ENDPOINT CLASSES
# Every endpoint that misses setup at func slow once the clear arcs are timed,
# put in its class, on the final layout with sign-off's parasitics. An
# endpoint that no rule of the specification covers must be listed in
# RESET_OTHERS with the fix that it waits for, or the check fails. The fault
# target slows the core reset's first net by 6 ns, which makes the clears of
# its own registers land after edge F + 3, and runs with an empty list.
# Each grade is checked at its own period (GRADE).
RESET_CLASSES = $(LAYOUT_OUT)/reset_classes$(GRADE_SUFFIX)
RESET_OTHERS = tests/cases/reset_others.tsv
RESET_CLASSES_FILES = scripts/reset_endpoint_classes.tcl $(RESET_OTHERS) $(GRADE_CONSTRAINTS)

# reset_classes(folder, list of others, extra variables)
define reset_classes
$(3) BLFF_MODE=func BLFF_CORNER=slow BLFF_DB=$(FINAL_DB) BLFF_SPEF=$(HANDOFF)/blff_slow_1p08V_125C.spef \
  BLFF_RESET_OTHERS=$(2) BLFF_REPORT=$(1)/func_slow.tsv \
  $(PNR_EXE) -threads 1 -exit scripts/reset_endpoint_classes.tcl > $(1)/func_slow.log 2>&1
endef

.PHONY: reset-classes reset-classes-fault
reset-classes: $(RESET_CLASSES)/PASS
reset-classes-fault: $(RESET_CLASSES)/fault/CAUGHT

$(RESET_CLASSES)/PASS: $(HANDOFF)/done $(RESET_CLASSES_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call reset_classes,$(@D),$(RESET_OTHERS),) || { grep -e '^Error' -e '^unlisted' $(@D)/func_slow.log; exit 1; }
	grep -h '^set core_period' $(PERIOD_SDC)
	grep 'func slow' $(@D)/func_slow.log
	touch $@

$(RESET_CLASSES)/fault/CAUGHT: $(HANDOFF)/done $(RESET_CLASSES_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	! $(call reset_classes,$(@D),/dev/null,BLFF_RESET_DELAY=6.0)
	grep 'func slow' $(@D)/func_slow.log
	grep -q 'endpoints fall in no class of the specification' $(@D)/func_slow.log
	touch $@

# RESET TREE SURVEY
# Sinks of the core reset tree by unit and place, and the window that the
# macros leave for the clear at the registers that drive them, at the slow and
# fast corners.
.PHONY: reset-tree-survey
reset-tree-survey: $(HANDOFF)/done scripts/reset_tree_survey.tcl
	rm -rf $(RESET_CLASSES)/survey && mkdir -p $(RESET_CLASSES)/survey
	for corner in slow fast; do \
	  spef=$$(test $$corner = slow && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	  BLFF_CORNER=$$corner BLFF_DB=$(FINAL_DB) BLFF_SPEF=$(HANDOFF)/blff_$$spef.spef BLFF_REPORT=$(RESET_CLASSES)/survey/$$corner.tsv \
	    $(PNR_EXE) -threads 1 -exit scripts/reset_tree_survey.tcl > $(RESET_CLASSES)/survey/$$corner.log 2>&1 || exit 1; \
	done
	cat $(RESET_CLASSES)/survey/slow.tsv $(RESET_CLASSES)/survey/slow_macros.tsv $(RESET_CLASSES)/survey/fast_macros.tsv
