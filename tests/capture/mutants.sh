#!/usr/bin/env bash
# Usage: tests/capture/mutants.sh NETLIST CHAIN_LIST PATCHED_RTL_DIR BUILD_DIR [MUTANT_LIST]
# Each mutant changes test-mode logic in a copy of the patched RTL, and the
# capture test, which takes that RTL as its reference, must fail on every
# one. These are mutants that sign-off's draw left alive against the bench,
# which holds test_mode low.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
chain_list=$2
rtl=$3
build=$4
list=${5:-$root/tests/capture/mutants.txt}
mkdir -p "$build"
if [ ! -s "$list" ]; then
  echo "capture mutants: no mutant list at $list"
  exit 1
fi

caught=0
survived=0
while IFS='|' read -r name file expression; do
  [ -z "$name" ] && continue
  case $name in \#*) continue ;; esac
  folder=$build/$name
  rm -rf "$folder" && mkdir -p "$folder"
  cp -r "$rtl" "$folder/rtl"
  sed -i -e "$expression" "$folder/rtl/$file"
  if cmp -s "$rtl/$file" "$folder/rtl/$file"; then
    echo "mutant $name: the expression does not change $file"
    exit 1
  fi
  bash "$root/tests/capture/run.sh" "$netlist" "$chain_list" "$folder/rtl" "$folder/run" > "$folder/run.log" 2>&1
  # A mutant is caught when the test runs its patterns and then fails, by a
  # mismatch or because the mutated reference can't open a gate.
  if grep -q '^capture: [0-9]* random patterns' "$folder/run.log" && grep -q '^capture: 0 passed, 1 failed' "$folder/run.log"; then
    caught=$((caught + 1))
    reason=$(grep '^capture: ' "$folder/run.log" | grep -v -e 'random patterns' -e 'passed, 1 failed' | head -1)
    if [ -s "$folder/run/report.txt" ] && grep -q '^mismatches: [1-9]' "$folder/run/report.txt"; then
      reason=$(grep -m1 '^mismatches' "$folder/run/report.txt")
    fi
    echo "mutant $name: caught, $reason"
  elif grep -q '^capture: 1 passed, 0 failed' "$folder/run.log"; then
    survived=$((survived + 1))
    echo "mutant $name: SURVIVED"
  else
    survived=$((survived + 1))
    echo "mutant $name: no verdict, see $folder/run.log"
  fi
done < "$list"

echo "capture mutants: $caught caught, $survived survived"
[ "$survived" -eq 0 ] && [ "$caught" -gt 0 ]
