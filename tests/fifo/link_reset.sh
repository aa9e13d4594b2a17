#!/usr/bin/env bash
# Runs the link reset testbench in the simulator on the link blocks of one
# source folder, with clk_core at its rated period and at 6.6667 ns.
# Usage: tests/fifo/link_reset.sh RTL_FOLDER BUILD_FOLDER
set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 RTL_FOLDER BUILD_FOLDER"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$1
build=$2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# SOURCES
files=("$root/tests/fifo/blff_link_reset_tb.sv")
for module in blff_link_in blff_link_out blff_async_fifo blff_reset_sync \
    blff_core_reset_sync blff_clock_gate blff_sync; do
  if [ ! -f "$rtl/$module.sv" ]; then
    echo "link reset: no $module.sv in $rtl"
    echo "link reset: 0 passed, 1 failed"
    exit 1
  fi
  files+=("$rtl/$module.sv")
done
files+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")

# RUNS
# seed, clk_core period
runs=(
  "1 7.2727"
  "2 6.6667"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  set -- $run
  log=$build/link_reset_seed$1.log
  start=$SECONDS
  "$root/tools/simulate.sh" blff_link_reset_tb "$1" "${files[@]}" \
    +seed="$1" +tl_period=16.0 +core_period="$2" > "$log" 2>&1
  status=$?
  summary=$(grep -a "link reset bench \(PASSED\|FAILED\)" "$log" | head -n 1)
  label="seed $1, clk_tl 16 ns, clk_core $2 ns, $((SECONDS - start)) s"
  if [ "$status" -eq 0 ] && grep -q "link reset bench PASSED" "$log"; then
    passed=$((passed + 1))
    echo "PASS $label: $summary"
  else
    failed=$((failed + 1))
    echo "FAIL $label, exit $status: ${summary:-no summary line} (see $log)"
  fi
done

echo "link reset: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
