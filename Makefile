SHELL = /bin/bash
.DEFAULT_GOAL = place
.PHONY: FORCE

RTL_FILES = $(sort $(wildcard rtl/*.sv))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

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
.PHONY: synth eqcheck-synth
synth: build/synth/blff.v
eqcheck-synth: build/synth/eqcheck/PASS

# ==== FLOORPLAN TO PLACEMENT ====
# The flow runs from the netlist through global placement, resizing and
# detailed placement, with the project's hooks, and writes the placed DEF and
# a picture of it. Any change of its inputs reruns it from the start.
FLOW_THREADS = 8
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/blff/base
FLOW_INPUTS = build/synth/blff.v $(CONSTRAINTS) $(sort $(wildcard flow/*)) tools/tools.mk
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

# Both checks must fail on a database with one fault planted.
check-slices-fault: build/flow/place.done
	printf '%s\n' 'read_db $$::env(BLFF_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {![string match *u_passthru.stage1_data* [$$inst getName]]} continue' \
	  '  $$inst setPlacementStatus PLACED' \
	  '  $$inst setLocation {*}[lmap value [$$inst getLocation] {expr {$$value + 20000}}]' \
	  '  puts "moved [$$inst getName] by 20 um in x and y"' \
	  '  break' \
	  '}' \
	  'write_db $$::env(BLFF_FAULT_DB)' > build/flow/move_register.tcl
	BLFF_DB=$(PLACED_DB) BLFF_FAULT_DB=build/flow/moved_register.odb $(PNR_EXE) -exit build/flow/move_register.tcl | grep moved
	! BLFF_DB=build/flow/moved_register.odb $(PNR_EXE) -exit scripts/check_slices.tcl

check-floorplan-fault: build/flow/place.done
	printf '%s\n' 'read_db $$::env(BLFF_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {![[$$inst getMaster] isBlock]} continue' \
	  '  $$inst setPlacementStatus PLACED' \
	  '  $$inst setOrient R180' \
	  '  puts "turned [$$inst getName] to R180"' \
	  '  break' \
	  '}' \
	  'write_db $$::env(BLFF_FAULT_DB)' > build/flow/bad_floorplan.tcl
	BLFF_DB=$(PLACED_DB) BLFF_FAULT_DB=build/flow/bad_floorplan.odb $(PNR_EXE) -exit build/flow/bad_floorplan.tcl | grep turned
	! BLFF_DB=build/flow/bad_floorplan.odb $(PNR_EXE) -exit scripts/check_floorplan.tcl

early: build/flow/place.done
	signoff run signoff/blff.toml --early $(PLACED_DEF)
