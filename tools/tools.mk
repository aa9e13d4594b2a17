# TOOLS
SYNTH = gatesyn
PNR_EXE = /usr/local/bin/laypnr
EQCHECK = eqcheck
TOOL_VERSIONS = $(SYNTH) --version; $(PNR_EXE) -version; $(EQCHECK) --version

# SYNTHESIS
# gatesyn writes the netlist, the stages that guide the equivalence check and
# the reference of the RTL in one run.
SYNTH_SCRIPT = tools/synth.tcl tools/synth_report.tcl

build/synth/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(SYNTH) --version)

build/synth/blff.v: build/synth/inputs.sha
	rm -rf build/synth/stages build/synth/hierarchy
	$(SYNTH) tools/synth.tcl build/synth $(RTL_FILES) > build/synth/synth.log 2>&1
	BLFF_SYNTH_HIERARCHY=1 $(SYNTH) tools/synth.tcl build/synth/hierarchy $(RTL_FILES) > build/synth/hierarchy.log 2>&1
	tclsh tools/synth_report.tcl build/synth > build/synth/REPORT.txt
	cat build/synth/REPORT.txt

# EQUIVALENCE
# eqcheck refuses inputs behind a symbolic link or in its own folder, so it
# runs in the real build folder with copies of its inputs one level down. Two
# clocks need control_rule off, which leaves glitches and crossings unchecked
# here. Where the reference holds x, as a read past the end of an array does,
# the findings say so and any value of the netlist passes there.
EQ_DIR = $(realpath build)/synth/equiv
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref

build/synth/equiv/PASS: build/synth/blff.v tools/tools.mk
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp build/synth/blff.v build/synth/reference.v build/synth/reference.v.boxes $(EQ_DIR)/in/
	cp -r build/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/blff.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'blff'" \
	  "verilog_design2_top: 'blff'" \
	  "liberty_files: ['$(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib', '$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib']" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' build/synth/reference.findings && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_tl']" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: 8" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log; exit $$status
	touch $@

# TOOLS PRESENT
SIMULATOR = poppy
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR_EXE) $(EQCHECK) $(SIMULATOR); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
