#!/bin/bash
# Each bad input must stop the passage count with its own message.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/passage
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

draw() {
  mkdir -p "$work/$1"
  cp "$cases/tiny.def" "$work/$1/groute.def"
  cp "$cases/tiny.guide" "$work/$1/route.guide"
  cp "$cases/congestion.rpt" "$work/$1/congestion_post_recover_power.rpt"
}

check() {
  local name=$1 expect=$2 layers=$3 folder=$4
  local log=$work/$name.log
  python3 "$root/scripts/passage_demand.py" --layers "$layers" --out "$work/$name" "$folder" > "$log" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'capacity equal on 1 ' "$log" && grep -q "usage on 1 " "$log"; then
      passed=$((passed + 1)); echo "ok: $name"
    else
      failed=$((failed + 1)); echo "FAIL: $name"; cat "$log"
    fi
  elif [ $status -ne 0 ] && grep -q "$expect" "$log"; then
    passed=$((passed + 1)); echo "ok: $name ($(tail -1 "$log"))"
  else
    failed=$((failed + 1)); echo "FAIL: $name was not stopped by '$expect'"; cat "$log"
  fi
}

# GOOD INPUT
draw good
check good pass "$root/flow/routing_layers.tcl" "$work/good"

# TRUNCATED GUIDES
draw truncated
head -n -1 "$cases/tiny.guide" > "$work/truncated/route.guide"
check truncated-guide "the file is truncated" "$root/flow/routing_layers.tcl" "$work/truncated"

draw cut
head -n 3 "$cases/tiny.guide" > "$work/cut/route.guide"
printf '14400 14400' >> "$work/cut/route.guide"
check cut-guide-line "unread guide line" "$root/flow/routing_layers.tcl" "$work/cut"

draw empty
: > "$work/empty/route.guide"
check empty-guide "no guides on" "$root/flow/routing_layers.tcl" "$work/empty"

# NO ADJUSTMENTS
grep -v set_global_routing_layer_adjustment "$root/flow/routing_layers.tcl" > "$work/no_adjustments.tcl"
check no-adjustments "no set_global_routing_layer_adjustment" "$work/no_adjustments.tcl" "$work/good"

# UNREAD REPORT AND DEF
draw report
sed 's/capacity:17/capacity:seventeen/' "$cases/congestion.rpt" > "$work/report/congestion_post_recover_power.rpt"
check garbled-report "unread violation" "$root/flow/routing_layers.tcl" "$work/report"

draw grid
sed '/^SPECIALNETS/,/^END SPECIALNETS/d' "$cases/tiny.def" > "$work/grid/groute.def"
check def-without-grid "no SPECIALNETS section" "$root/flow/routing_layers.tcl" "$work/grid"

echo "passage: $passed passed, $failed failed"
[ $failed -eq 0 ]
