#!/usr/bin/env bash
# Usage: tests/reset_x/run.sh BUILD_DIR [--netlist NETLIST] [RTL_FILE...]
# Without RTL files the sources in rtl/ are simulated.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
shift
netlist=
if [ "${1:-}" = --netlist ]; then
  netlist=$2
  shift 2
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# SOURCES
if [ -n "$netlist" ]; then
  if [ ! -s "$netlist" ]; then
    echo "reset_x: no netlist at $netlist"
    exit 1
  fi
  design=("$netlist")
  seeds=(1 2 3)
  mode=(--netlist)
elif [ $# -gt 0 ]; then
  design=("$@")
  seeds=(1 2 3)
  mode=()
else
  design=("$root"/rtl/*.sv)
  seeds=(1 2 3)
  mode=()
fi

files=(
  "$root/tests/reset_x/blff_reset_x_tb.sv"
  "${design[@]}"
  +define+FUNCTIONAL
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# RUNS
passed=0
failed=0
for seed in "${seeds[@]}"; do
  log=$build/seed$seed.log
  start=$SECONDS
  "$root/tools/simulate.sh" blff_reset_x_tb "$seed" "${mode[@]}" --threads 2 "${files[@]}" +seed="$seed" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^reset_x: 1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS seed $seed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL seed $seed, exit $status ($((SECONDS - start)) s), see $log"
    grep -E "^unknown|rror" "$log" | head -8
  fi
  grep -E "^(seed|asserted)" "$log"
done

echo "reset_x: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
