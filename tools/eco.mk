# REVISION SYNTHESIS
# The patched RTL is synthesized with the same script as the frozen one. Its
# netlist is the reference that sign-off compares the ECO layout with.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

$(ECO)/synth/blff.v: $(ECO_SRC)/done tools/synth.tcl tools/synth_report.tcl
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(SYNTH) tools/synth.tcl $(ECO)/synth $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	tclsh tools/synth_report.tcl $(ECO)/synth > $(ECO)/synth/REPORT.txt
	test -s $@
