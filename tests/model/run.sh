#!/usr/bin/env bash
# Usage: tests/model/run.sh BUILD_DIR [MODEL]
# Runs the reference model's unit check on tb/blff_model.sv, or on MODEL.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
model=${2:-$root/tb/blff_model.sv}
mkdir -p "$build"
if [ ! -s "$model" ]; then
  echo "model check: no model at $model"
  exit 1
fi

log=$build/model_check.log
"$root/tools/simulate.sh" blff_model_check 1 --threads 2 "$model" "$root/tb/blff_model_check.sv" > "$log" 2>&1
status=$?
grep '^MODEL CHECK' "$log"
if [ $status -ne 0 ] || grep -q '^MODEL CHECK FAIL' "$log" || ! grep -q '^MODEL CHECK PASS' "$log"; then
  echo "model check: failed, status $status, log $log"
  exit 1
fi
echo "model check: passed"
