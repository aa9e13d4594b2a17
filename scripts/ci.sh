#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# SIGN-OFF ON THE SOURCES
step signoff_function signoff run signoff/blff.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci
step signoff_function_150 signoff run signoff/blff_150.toml --only lock,design,bench -j 8 --out build/signoff-ci-150
step grade_design make check-grade-design check-grade-design-fault
step fifo bash tests/fifo/run.sh all

# SYNTHESIS AND LAYOUT THROUGH PLACEMENT
step place make place
step floorplan_fault make check-floorplan-fault
step slices_fault make check-slices-fault
step equiv_place make equiv-place
step early make early
step early_150 make GRADE=blff_150 early
step passage_fault make check-passage-fault

# CLOCK TREE, ROUTING AND GDS
step finish make finish
step floorplan_final make check-floorplan-final
step slices_final make check-slices-final
step output_registers make check-output-registers check-output-registers-fault
step equiv_final make equiv-final
step scan_shift_final make check-scan-final
step signoff_layout signoff run signoff/blff.toml --only crossings,slack -j 8 --out build/signoff-ci-layout

# REVISIONS 3.1 AND 3.2 ON THE ROUTED LAYOUT
step eco_layout make eco-layout
step eco_floorplan make eco-check-floorplan eco-check-floorplan-fault
step eco_equiv_base make eco-equiv-base
step scan_shift_eco make check-scan-eco check-scan-eco-fault
step capture make eco-check-capture eco-check-capture-fault eco-check-capture-mutants eco-check-capture-mutants-fault
step link_reset make check-link-reset check-link-reset-fault eco-check-fifo

# THE PROJECT'S OWN SIMULATIONS
step scan_shift make check-scan
step scan_shift_fault make check-scan-fault
step reset_x make check-reset-x
step reset_x_fault make check-reset-x-fault
step torn_tap_fault make check-torn-tap-fault
step model make check-model check-model-fault

# MUTANTS OF THE SATURATION FLAG
step flag_mutants make check-flag-mutants check-flag-mutants-fault

# MUTANTS OF THE CORE RESET
step reset_mutants make check-reset-mutants check-reset-mutants-fault

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
