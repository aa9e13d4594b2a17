#!/usr/bin/env bash
# Usage: tests/faults/torn_tap.sh BUILD_DIR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seeds=(6 16 1 2)
mkdir -p "$build"

# PATCHED COPY
rm -rf "$build/torn"
mkdir -p "$build/torn"
cp -r "$root/rtl" "$build/torn/"
if ! patch -s -d "$build/torn" -p1 < "$root/tests/faults/torn_tap.patch"; then
  echo "torn_tap: the patch does not apply to rtl/"
  exit 1
fi

kit_files=(
  +define+FUNCTIONAL
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# The bench on one copy of the RTL, one seed. Prints the log's name.
run_bench() {
  local label=$1 rtl=$2 seed=$3
  local log=$build/${label}_seed$seed.log
  "$root/tools/simulate.sh" blff_tb "$seed" --threads 2 \
    "$root/tb/blff_model.sv" "$root/tb/blff_tb.sv" "$rtl"/*.sv "${kit_files[@]}" \
    +test=reset_core +seed="$seed" > "$log" 2>&1
  echo "$log"
}

# CLEAN RTL
# Every seed must pass on rtl/ first, or a failure on the copy proves nothing.
clean_failed=0
for seed in "${seeds[@]}"; do
  log=$(run_bench clean "$root/rtl" "$seed")
  if grep -q "^BENCH PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "clean seed $seed: BENCH PASS"
  else
    clean_failed=$((clean_failed + 1))
    echo "clean seed $seed: no pass, see $log"
    grep -m 3 -E "^ERROR|rror" "$log"
  fi
done

# TORN TAP
# A torn tap shows as one half that took the new value at the position where
# the other kept the old one, or as a READ_TAP answer that the model rejects.
expected='^ERROR at .*(cut by .* took the new value after position|READ_TAP [0-9a-f]+ returned|response a[0-9a-f]{7}, expected a)'
caught=0
for seed in "${seeds[@]}"; do
  log=$(run_bench torn "$build/torn/rtl" "$seed")
  if grep -q "^BENCH FAIL" "$log" && grep -q -E "$expected" "$log"; then
    caught=$((caught + 1))
    echo "torn seed $seed: caught"
    grep -m 1 -E "$expected" "$log"
  elif grep -q "^BENCH PASS" "$log"; then
    echo "torn seed $seed: BENCH PASS, not caught"
  else
    echo "torn seed $seed: failed without the expected message, see $log"
    grep -m 3 -E "^ERROR|rror" "$log"
  fi
done

echo "torn_tap: clean runs ${#seeds[@]} with $clean_failed failed, torn tap caught by $caught of ${#seeds[@]} seeds"
[ "$clean_failed" -eq 0 ] && [ "$caught" -gt 0 ]
