# Every test of the bench on seeds that the sign-off run list does not hold,
# on each revision below (name:design description). It runs outside CI and
# make signoff. A revision of patched sources is one more entry, such as
# planted:build/regress-fault/design.json.
REGRESS = build/regress
REGRESS_REVISIONS = main:design.json
REGRESS_FIRST_SEED = 101
REGRESS_SEEDS = 25
REGRESS_THREADS = 2
REGRESS_JOBS = $(shell expr 8 / $(REGRESS_THREADS))
REGRESS_CPUS = 0-7
REGRESS_TIMEOUT = 300
REGRESS_RUN = bash tests/regress/run.sh --jobs $(REGRESS_JOBS) --threads $(REGRESS_THREADS) --cpus $(REGRESS_CPUS) \
              --timeout $(REGRESS_TIMEOUT) --first-seed $(REGRESS_FIRST_SEED)

.PHONY: regress regress-fault
regress: $(foreach revision,$(REGRESS_REVISIONS),$(lastword $(subst :, ,$(revision))))
	$(REGRESS_RUN) --seeds $(REGRESS_SEEDS) $(REGRESS) $(REGRESS_REVISIONS)

build/%/design.json: build/%/src/done ;

# PLANTED BUG
# A copy of the RTL whose ties always round up, run on two seeds of the
# arithmetic test and of a test name that the bench does not know. Every row
# must fail, with the bench's own message, and the run must exit non-zero.
REGRESS_FAULT = build/regress-fault

$(REGRESS_FAULT)/src/done: $(RTL_FILES) design.json tests/regress/round_ties_up.patch
	rm -rf $(REGRESS_FAULT) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -d $(@D) -p1 < tests/regress/round_ties_up.patch
	sed -E 's#"rtl/#"$(@D)/rtl/#' design.json > $(REGRESS_FAULT)/design.json
	touch $@

regress-fault: $(REGRESS_FAULT)/design.json
	! $(REGRESS_RUN) --seeds 2 --tests "arith nonesuch" $(REGRESS_FAULT)/runs planted:$< > $(REGRESS_FAULT)/run.log 2>&1
	test $$(grep -c -P '^arith\t\d+\tplanted\tFAIL\tERROR at ' $(REGRESS_FAULT)/runs/table.tsv) -eq 2
	test $$(grep -c -P '^nonesuch\t\d+\tplanted\tFAIL\tERROR at .*unknown test nonesuch' $(REGRESS_FAULT)/runs/table.tsv) -eq 2
	grep -x 'regress: 0 passed, 4 failed' $(REGRESS_FAULT)/runs/summary.txt
	cut -f1-5 $(REGRESS_FAULT)/runs/table.tsv
