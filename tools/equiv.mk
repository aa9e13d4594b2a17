# EQUIVALENCE OF LAYOUT NETLISTS
# prove_equal(netlist, folder, status[, sources]) proves a netlist of the
# layout against a fresh reference of the RTL (rtl/ unless sources are
# given), and passes only when eqcheck exits with the given status
# (0 equivalent, 1 not equivalent). Scan enable is held
# low. The scan outputs are gated by test_mode in the layout and tied low in
# the RTL, so they are taken off the reference here and off the netlist copy
# by the caller. The other test_mode logic stays compared. The outcome is
# printed again in plain words, which the fault entries of the sign-off
# configuration match, so the line that prints it is not echoed.
EQ_THREADS = 8
PLACED_LIBS = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

define prove_equal
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTH) ref --top blff $(addprefix --lib ,$(PLACED_LIBS)) --remove-port scan_out \
  --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(or $(4),$(RTL_FILES)) > $(2)/reference.log 2>&1
cp $(1) $(2)/in/netlist.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: 'blff'" \
  "verilog_design2_top: 'blff'" \
  "liberty_files: [$$(printf "'%s', " $(PLACED_LIBS) | sed 's/, $$//')]" \
  "mode: replace" \
  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/reference.findings && echo dont_care || echo free)" \
  "coarse_cells: true" \
  "clock: ['clk_core', 'clk_tl']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: 600" \
  "report_json: 'report.json'" \
  > $(2)/job.yaml
@cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  grep -h "Verdict" eqcheck.log; \
  case $$status in \
    0) echo "equivalence: the netlist equals the RTL" ;; \
    1) echo "equivalence: the netlist differs from the RTL" ;; \
    *) echo "equivalence: no answer, eqcheck exited with $$status" ;; \
  esac; \
  if [ $$status -ne $(3) ]; then echo "eqcheck exited with $$status, expected $(3)"; exit 1; fi
endef

# prove_netlists(netlist, reference netlist, folder, status[, constants])
# proves one layout netlist against another with scan_en and test_mode both
# held low, that is in functional operation, and any further inputs held as
# the constants give them (", rst_core_n: 1" for example), and passes only
# when eqcheck exits with the given status, or with any status but 0 where
# the status is given as x. Both netlists keep their scan outputs, which
# test_mode holds low.
define prove_netlists
rm -rf $(3) && mkdir -p $(3)/in
cp $(2) $(3)/in/reference.v
cp $(1) $(3)/in/netlist.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v']" \
  "  - ['in/netlist.v']" \
  "verilog_design1_top: 'blff'" \
  "verilog_design2_top: 'blff'" \
  "liberty_files: [$$(printf "'%s', " $(PLACED_LIBS) | sed 's/, $$//')]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk_core', 'clk_tl']" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0$(5)}" \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: 900" \
  "report_json: 'report.json'" \
  > $(3)/job.yaml
@cd $(3) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  grep -h "Verdict" eqcheck.log; \
  case $$status in \
    0) echo "equivalence: the netlist equals the reference netlist" ;; \
    1) echo "equivalence: the netlist differs from the reference netlist" ;; \
    *) echo "equivalence: no answer, eqcheck exited with $$status" ;; \
  esac; \
  if [ "$(4)" = x ]; then \
    if [ $$status -eq 0 ]; then echo "eqcheck exited with 0, expected a difference or no answer"; exit 1; fi; \
  elif [ $$status -ne $(4) ]; then echo "eqcheck exited with $$status, expected $(4)"; exit 1; fi
endef
