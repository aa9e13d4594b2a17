#!/usr/bin/env bash
# Usage: tests/faults/gate_on_test_mode.sh NETLIST OUTPUT [GATE]
# GATE is a clock gate instance, u_control.u_command_gate.u_cell by default.
set -eu
netlist=$1
output=$2
gate=${3:-u_control.u_command_gate.u_cell}
if [ ! -s "$netlist" ]; then
  echo "fault: no netlist at $netlist"
  exit 1
fi
if [ "$(grep -cF " \\$gate " "$netlist")" -ne 1 ]; then
  echo "fault: no single clock gate $gate in $netlist"
  exit 1
fi
moved=$(mktemp "$output.XXXXXX")
trap 'rm -f "$moved"' EXIT

# The gate's SCE pin leaves its net for the test_mode port.
awk -v gate="\\$gate" '
  $1 == "sg13g2_slgcp_1" && $2 == gate { inside = 1 }
  inside && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(test_mode)"); done = 1 }
  inside && /;[ \t]*$/ { inside = 0 }
  { print }
  END { if (!done) exit 1 }' "$netlist" > "$moved" || {
  echo "fault: $gate has no SCE pin in $netlist"
  exit 1
}

if cmp -s "$netlist" "$moved"; then
  echo "fault: the SCE pin of $gate is on test_mode already"
  exit 1
fi
mv "$moved" "$output"
echo "fault: the SCE pin of $gate is on test_mode"
