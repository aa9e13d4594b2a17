#!/usr/bin/env bash
# Usage: tests/reset_x/mutants.sh BUILD_DIR [MUTANT_LIST]
# Each mutant leaves a register out of the core reset in a copy of the RTL,
# and the four-state reset test must fail on every one. These are mutants
# that sign-off's draw left alive against the bench.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
list=${2:-$root/tests/reset_x/mutants.txt}
mkdir -p "$build"
if [ ! -s "$list" ]; then
  echo "reset mutants: no mutant list at $list"
  exit 1
fi

caught=0
survived=0
while IFS='|' read -r name file expression; do
  [ -z "$name" ] && continue
  case $name in \#*) continue ;; esac
  folder=$build/$name
  rm -rf "$folder" && mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/"
  sed -i -e "$expression" "$folder/rtl/$file"
  if cmp -s "$root/rtl/$file" "$folder/rtl/$file"; then
    echo "mutant $name: the expression does not change $file"
    exit 1
  fi
  bash "$root/tests/reset_x/run.sh" "$folder/run" "$folder"/rtl/*.sv > "$folder/run.log" 2>&1
  if grep -q '^reset_x: [0-9]* passed, [1-9][0-9]* failed' "$folder/run.log"; then
    caught=$((caught + 1))
    echo "mutant $name: caught, $(grep -m1 '^unknown' "$folder/run.log")"
  elif grep -q '^reset_x: [0-9]* passed, 0 failed' "$folder/run.log"; then
    survived=$((survived + 1))
    echo "mutant $name: SURVIVED"
  else
    survived=$((survived + 1))
    echo "mutant $name: no verdict, see $folder/run.log"
  fi
done < "$list"

echo "reset mutants: $caught caught, $survived survived"
[ "$survived" -eq 0 ] && [ "$caught" -gt 0 ]
