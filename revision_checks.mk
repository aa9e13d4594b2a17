# ==== REVISION 1.1 CHECKS ====
# The own checks run on the ECO layout with the copies of the scripts and
# tests in build/eco/src, which the patches of eco/ adapt to revision 1.1.
# The copies have no tools folder, so the simulations are given the
# project's.
ECO_CHECKS = $(ECO)/checks
ECO_SCRIPTS = $(ECO_SRC)/scripts
ECO_TESTS = $(ECO_SRC)/tests
ECO_NETLIST = $(ECO_FINAL)/blff.v
ECO_CHAIN_LIST = $(ECO_LAYOUT)/scan_chains.txt
ECO_SIMULATE = BLFF_TOOLS=$(CURDIR)/tools
ECO_CHECK_FLOW_FILES = flow/config.mk flow/routing_layers.tcl flow/scan_rules.tcl flow/slice_sites.tcl

.PHONY: eco-check-floorplan eco-check-slices eco-check-scan eco-check-reset-x
.PHONY: eco-check-floorplan-fault eco-check-slices-fault eco-check-scan-fault eco-check-reset-x-fault
eco-check-floorplan: $(ECO_CHECKS)/floorplan.done
eco-check-slices: $(ECO_CHECKS)/slices.done
eco-check-scan: $(ECO_CHECKS)/scan.done
eco-check-reset-x: $(ECO_CHECKS)/reset_x.done
eco-check-floorplan-fault: $(ECO_CHECKS)/floorplan_fault.done
eco-check-slices-fault: $(ECO_CHECKS)/slices_fault.done
eco-check-scan-fault: $(ECO_CHECKS)/scan_fault.done
eco-check-reset-x-fault: $(ECO_CHECKS)/reset_x_fault.done

# LAYOUT CHECKS
$(ECO_CHECKS)/floorplan.done: $(ECO)/layout.done $(ECO_SRC)/done $(ECO_CHECK_FLOW_FILES)
	@mkdir -p $(@D)
	BLFF_DB=$(ECO_DB) $(PNR_EXE) -exit $(ECO_SCRIPTS)/check_floorplan.tcl
	touch $@

$(ECO_CHECKS)/slices.done: $(ECO)/layout.done $(ECO_SRC)/done $(ECO_CHECK_FLOW_FILES)
	@mkdir -p $(@D)
	BLFF_DB=$(ECO_DB) $(PNR_EXE) -exit $(ECO_SCRIPTS)/check_slices.tcl
	touch $@

# eco_catch(fault, check, message) plants the revision's copy of
# tests/faults/FAULT.tcl in a copy of the ECO database and passes only when
# the check fails on it with the message.
define eco_catch
@mkdir -p $(ECO_CHECKS)/faults
BLFF_DB=$(ECO_DB) BLFF_FAULT_DB=$(ECO_CHECKS)/faults/$(1).odb $(PNR_EXE) -exit $(ECO_TESTS)/faults/$(1).tcl \
  > $(ECO_CHECKS)/faults/$(1)_plant.log 2>&1 || { cat $(ECO_CHECKS)/faults/$(1)_plant.log; exit 1; }
grep '^fault:' $(ECO_CHECKS)/faults/$(1)_plant.log
! BLFF_DB=$(ECO_CHECKS)/faults/$(1).odb $(PNR_EXE) -exit $(ECO_SCRIPTS)/$(2).tcl > $(ECO_CHECKS)/faults/$(1).log 2>&1
grep "$(3)" $(ECO_CHECKS)/faults/$(1).log
rm -f $(ECO_CHECKS)/faults/$(1).odb
endef

$(ECO_CHECKS)/floorplan_fault.done: $(ECO)/layout.done $(ECO_SRC)/done $(ECO_CHECK_FLOW_FILES)
	$(call eco_catch,turn_macro,check_floorplan,is R180)
	$(call eco_catch,swap_pins,check_floorplan,bit order: res_in_data)
	$(call eco_catch,invert_test_mode,check_floorplan,chain 4 does not reach scan_out)
	$(call eco_catch,clock_spare,check_floorplan,pin CLK is not tied)
	touch $@

$(ECO_CHECKS)/slices_fault.done: $(ECO)/layout.done $(ECO_SRC)/done $(ECO_CHECK_FLOW_FILES)
	$(call eco_catch,move_register,check_slices,um from its site)
	touch $@

# SCAN SHIFT
# The netlist of the ECO layout with the chain table that the ECO wrote.
$(ECO_CHECKS)/scan.done: $(ECO)/layout.done $(ECO_SRC)/done tools/simulate.sh
	$(ECO_SIMULATE) bash $(ECO_TESTS)/scan/run.sh $(ECO_NETLIST) $(ECO_CHAIN_LIST) $(ECO_CHECKS)/scan
	touch $@

$(ECO_CHECKS)/scan_fault.done: $(ECO)/layout.done $(ECO_SRC)/done tools/simulate.sh
	rm -rf $(ECO_CHECKS)/scan_fault && mkdir -p $(ECO_CHECKS)/scan_fault
	bash $(ECO_TESTS)/faults/swap_scan_data.sh $(ECO_NETLIST) $(ECO_CHECKS)/scan_fault/swapped.v
	! $(ECO_SIMULATE) bash $(ECO_TESTS)/scan/run.sh $(ECO_CHECKS)/scan_fault/swapped.v $(ECO_CHAIN_LIST) $(ECO_CHECKS)/scan_fault
	grep -q "^chain .*FAIL" $(ECO_CHECKS)/scan_fault/shift.log
	rm $(ECO_CHECKS)/scan_fault/swapped.v
	touch $@

# FOUR-STATE RESET
# The patched RTL and the netlist of the ECO layout. The fault leaves the
# flop of status bit 3 out of reset in a copy of that netlist.
$(ECO_CHECKS)/reset_x.done: $(ECO)/layout.done $(ECO_SRC)/done tools/simulate.sh
	$(ECO_SIMULATE) bash $(ECO_TESTS)/reset_x/run.sh $(ECO_CHECKS)/reset_x/rtl
	$(ECO_SIMULATE) bash $(ECO_TESTS)/reset_x/run.sh $(ECO_CHECKS)/reset_x/netlist --netlist $(ECO_NETLIST)
	touch $@

$(ECO_CHECKS)/reset_x_fault.done: $(ECO)/layout.done $(ECO_SRC)/done tools/simulate.sh
	rm -rf $(ECO_CHECKS)/reset_x_fault && mkdir -p $(ECO_CHECKS)/reset_x_fault
	bash $(ECO_TESTS)/faults/status_flag_reset.sh $(ECO_NETLIST) $(ECO_CHECKS)/reset_x_fault/unreset.v
	! $(ECO_SIMULATE) bash $(ECO_TESTS)/reset_x/run.sh $(ECO_CHECKS)/reset_x_fault --netlist $(ECO_CHECKS)/reset_x_fault/unreset.v
	grep -q "^unknown status" $(ECO_CHECKS)/reset_x_fault/seed1.log
	rm $(ECO_CHECKS)/reset_x_fault/unreset.v
	touch $@

# CHECKS ON THE FILES AS THEY STAND
# As recheck-NAME for 1.0: one check on the ECO layout's files in build/eco,
# and remakes nothing, for sign-off's faults. eco-plant-NAME writes the
# revision's copy of tests/faults/NAME.tcl into FAULT_DB in place.
.PHONY: eco-recheck-floorplan eco-recheck-slices eco-recheck-scan eco-recheck-reset-x

eco-plant-%: FORCE
	@test -n "$(FAULT_DB)" || { echo "eco-plant-$*: FAULT_DB must name the database to damage"; exit 1; }
	BLFF_DB=$(FAULT_DB) BLFF_FAULT_DB=$(FAULT_DB) $(PNR_EXE) -exit $(ECO_TESTS)/faults/$*.tcl

eco-recheck-floorplan:
	BLFF_DB=$(ECO_DB) $(PNR_EXE) -exit $(ECO_SCRIPTS)/check_floorplan.tcl

eco-recheck-slices:
	BLFF_DB=$(ECO_DB) $(PNR_EXE) -exit $(ECO_SCRIPTS)/check_slices.tcl

eco-recheck-scan:
	$(ECO_SIMULATE) bash $(ECO_TESTS)/scan/run.sh $(ECO_NETLIST) $(ECO_CHAIN_LIST) $(ECO_CHECKS)/scan_recheck

eco-recheck-reset-x:
	$(ECO_SIMULATE) bash $(ECO_TESTS)/reset_x/run.sh $(ECO_CHECKS)/reset_x_recheck --netlist $(ECO_NETLIST)
