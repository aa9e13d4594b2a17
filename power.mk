# The power breakdown of a routed layout under the workload's activity, read
# from a sign-off output folder of the power check. It runs outside CI and
# make signoff. The defaults are this build's final layout and the power run
# of make handoff; a layout rebuilt in another clone is named by overriding
# POWER_LAYOUT, POWER_SYNTH and POWER_SIGNOFF. Each speed grade has its own
# folder, period and window (GRADE).
POWER = $(LAYOUT_OUT)/power$(GRADE_SUFFIX)
POWER_LAYOUT = $(FINAL_DIR)
POWER_SYNTH = build/synth/blff.v
POWER_SIGNOFF = $(HANDOFF_POWER)
POWER_THREADS = 4
POWER_SEED = 1
POWER_PERIOD_NS = $(shell sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' $(PERIOD_SDC))
POWER_FROM_NS = $(shell sed -n 's/^from_ns = \([0-9.]*\)$$/\1/p' $(SIGNOFF_CONFIG))
POWER_TO_NS = $(shell sed -n 's/^to_ns = \([0-9.]*\)$$/\1/p' $(SIGNOFF_CONFIG))

SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
              RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
STDCELL_TYP = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_PROBE_FILES = scripts/power_probe.sv scripts/power_clock_gate.sv
POWER_BENCH_FILES = tb/blff_model.sv tb/blff_tb.sv scripts/power_probe.sv
POWER_PLUSARGS = +test=workload +seed=$(POWER_SEED) +period_ns=$(POWER_PERIOD_NS)

.PHONY: power-window power-probe power-breakdown power-breakdown-fault

# ==== WINDOW OF THE WORKLOAD ====
# Sign-off takes the activity from a Verilator run of the bench, and the
# simulator seeds the bench's random stream differently (tools/README.rst),
# so its seed 1 is another case with another window. Both runs are printed,
# and the window is judged on the Verilator run. from_ns is the first pass
# start after the bench opens its window, and to_ns the edge at which it
# closes it, since the bench prints no figure there. The bench runs at the
# grade's period, from its period file, and the window is judged against the
# from_ns and to_ns of the grade's configuration.
POWER_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j $(POWER_THREADS) -O1 \
                  --top-module blff_tb -o bench --x-initial unique --x-assign unique
POWER_WINDOW_LINES = grep -E '^POWER (window|pass|next)'

power-window: $(POWER)/window/PASS

$(POWER)/window/sim.log: $(RTL_FILES) $(POWER_BENCH_FILES) tools/simulate.sh $(PERIOD_SDC)
	mkdir -p $(@D)
	tools/simulate.sh blff_tb $(POWER_SEED) --threads $(POWER_THREADS) \
	  $(RTL_FILES) $(POWER_BENCH_FILES) -f tb/kit.f $(POWER_PLUSARGS) > $@ 2>&1
	grep -qx 'BENCH PASS' $@

$(POWER)/window/obj/bench: $(RTL_FILES) $(POWER_BENCH_FILES) scripts/power_clock_gate.sv
	rm -rf $(@D) && mkdir -p $(@D)
	$(POWER_VERILATOR) --Mdir $(@D) $(SRAM_MODELS) scripts/power_clock_gate.sv $(RTL_FILES) \
	  $(POWER_BENCH_FILES) > $(POWER)/window/build.log 2>&1 || { tail -20 $(POWER)/window/build.log; exit 1; }

$(POWER)/window/window.log: $(POWER)/window/obj/bench $(PERIOD_SDC)
	$< +verilator+seed+$(POWER_SEED) $(POWER_PLUSARGS) > $@ 2>&1
	grep -qx 'BENCH PASS' $@

$(POWER)/window/PASS: $(POWER)/window/sim.log $(POWER)/window/window.log $(SIGNOFF_CONFIG) $(PERIOD_SDC)
	@test -n "$(POWER_PERIOD_NS)" || { echo "$(PERIOD_SDC) sets no period"; exit 1; }
	@test -n "$(POWER_FROM_NS)" -a -n "$(POWER_TO_NS)" || { echo "$(SIGNOFF_CONFIG) gives no power window"; exit 1; }
	@echo "$(GRADE): bench at $(POWER_PERIOD_NS) ns, window $(POWER_FROM_NS) to $(POWER_TO_NS) ns"
	@echo "simulator:"; $(POWER_WINDOW_LINES) $(POWER)/window/sim.log
	@echo "Verilator:"; $(POWER_WINDOW_LINES) $(POWER)/window/window.log
	grep -q '^POWER next pass start edge [0-9]* at $(POWER_FROM_NS) ns$$' $(POWER)/window/window.log || \
	  { echo "the window does not open at $(POWER_FROM_NS) ns"; exit 1; }
	grep -q '^POWER window closes at $(POWER_TO_NS) ns,' $(POWER)/window/window.log || \
	  { echo "the window does not close at $(POWER_TO_NS) ns"; exit 1; }
	touch $@

window_plusargs = +power_from_ns=$(POWER_FROM_NS) +power_to_ns=$(POWER_TO_NS)

# ==== COUNTS IN THE WINDOW ====
# SRAM accesses and lane charges on the RTL, and SRAM accesses and register
# loads on the layout's netlist, whose cells are modelled from the typical
# Liberty by the open synthesis tool. The clock gate has a model of its own.
power-probe: $(POWER)/window/counts.log $(POWER)/netlist/counts.log

$(POWER)/window/counts.log: $(POWER)/window/PASS
	$(POWER)/window/obj/bench +verilator+seed+$(POWER_SEED) $(POWER_PLUSARGS) \
	  $(window_plusargs) > $@ 2>&1
	grep -qx 'BENCH PASS' $@

$(POWER)/netlist/cells.v: $(STDCELL_TYP)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(POWER)/netlist/obj/bench: $(POWER)/netlist/cells.v $(POWER_LAYOUT)/blff.v $(POWER_BENCH_FILES) scripts/power_clock_gate.sv
	rm -rf $(@D) && mkdir -p $(@D)
	$(POWER_VERILATOR) --Mdir $(@D) -DPOWER_PROBE_NETLIST --output-split 20000 $(SRAM_MODELS) \
	  scripts/power_clock_gate.sv $(POWER)/netlist/cells.v $(POWER_LAYOUT)/blff.v $(POWER_BENCH_FILES) \
	  > $(POWER)/netlist/build.log 2>&1 || { tail -20 $(POWER)/netlist/build.log; exit 1; }

$(POWER)/netlist/counts.log: $(POWER)/netlist/obj/bench $(POWER)/window/PASS
	$< +verilator+seed+$(POWER_SEED) $(POWER_PLUSARGS) $(window_plusargs) > $@ 2>&1
	grep -qx 'BENCH PASS' $@
	diff <($(POWER_WINDOW_LINES) $(POWER)/window/window.log) <($(POWER_WINDOW_LINES) $@)

# ==== BREAKDOWN ====
# The timer session repeats sign-off's power figure from its own activity,
# parasitics and macro models, and must match it. The tables then take the
# counts of both runs.
POWER_BREAKDOWN = $(POWER)/breakdown
POWER_SCRIPTS = scripts/power_breakdown.tcl scripts/power_breakdown.py

# power_session(sign-off folder, output folder)
power_session = BLFF_DEF=$(POWER_LAYOUT)/blff.def BLFF_SIGNOFF=$(1) BLFF_POWER=$(2) \
                openroad -no_splash -threads $(POWER_THREADS) -exit scripts/power_breakdown.tcl

# power_tables(breakdown folder, sign-off folder)
power_tables = python3 scripts/power_breakdown.py --breakdown $(1) --signoff $(2) \
               --probe $(POWER)/netlist/counts.log --rtl-probe $(POWER)/window/counts.log --synth $(POWER_SYNTH) \
               --liberty $(2)/power/macro0.lib,$(2)/power/macro1.lib --cells $(STDCELL_TYP)

power-breakdown: $(POWER_BREAKDOWN)/report.txt
	head -4 $<

$(POWER_BREAKDOWN)/report.txt: $(POWER)/window/counts.log $(POWER)/netlist/counts.log $(POWER_SCRIPTS) \
                               $(POWER_SIGNOFF)/report.json $(POWER_SYNTH)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call power_session,$(POWER_SIGNOFF),$(@D)) > $(@D)/sta.log 2>&1 || { grep -v '^\[INFO' $(@D)/sta.log | tail -5; exit 1; }
	grep -E '^(Activity|Total|Group)' $(@D)/sta.log
	$(call power_tables,$(@D),$(POWER_SIGNOFF)) > $@.new
	mv $@.new $@

# ==== FAULTS ====
# Each one must stop the breakdown with its own message: a sign-off folder
# without its activity, one whose activity is cut short, and an instance
# table cut short in the middle of a line.
POWER_FAULT = $(POWER)/fault

power-breakdown-fault: $(POWER_BREAKDOWN)/report.txt
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/signoff/power $(POWER_FAULT)/signoff/parasitics $(POWER_FAULT)/tables
	cp $(POWER_SIGNOFF)/power/macro*.lib $(POWER_FAULT)/signoff/power/
	cp $(POWER_SIGNOFF)/report.json $(POWER_FAULT)/signoff/
	ln -s $(abspath $(POWER_SIGNOFF))/parasitics/typ_1p20V_25C.spef $(POWER_FAULT)/signoff/parasitics/
	! $(call power_session,$(POWER_FAULT)/signoff,$(POWER_FAULT)/out) > $(POWER_FAULT)/missing.log 2>&1
	grep 'POWER BREAKDOWN FAIL: missing or empty input .*activity.tcl' $(POWER_FAULT)/missing.log
	mkdir -p $(POWER_FAULT)/signoff/activity
	head -40000 $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_FAULT)/signoff/activity/activity.tcl
	! $(call power_session,$(POWER_FAULT)/signoff,$(POWER_FAULT)/out) > $(POWER_FAULT)/short.log 2>&1
	grep 'POWER BREAKDOWN FAIL: .*activity.tcl gives 40000 activities for [0-9]* pins' $(POWER_FAULT)/short.log
	cp $(POWER_BREAKDOWN)/nets.tsv $(POWER_FAULT)/tables/
	head -1000 $(POWER_BREAKDOWN)/instances.tsv | sed '$$s/\t[^\t]*$$//' > $(POWER_FAULT)/tables/instances.tsv
	! $(call power_tables,$(POWER_FAULT)/tables,$(POWER_SIGNOFF)) > $(POWER_FAULT)/tables.log 2>&1
	grep 'POWER BREAKDOWN FAIL: .*instances.tsv:1000: 7 fields, not 8' $(POWER_FAULT)/tables.log
