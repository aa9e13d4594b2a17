#!/usr/bin/env bash
# Usage: tests/faults/nand_to_nor.sh NETLIST OUTPUT
# OUTPUT may be NETLIST itself.
set -eu
netlist=$1
output=$2
if [ ! -s "$netlist" ]; then
  echo "fault: no netlist at $netlist"
  exit 1
fi
changed=$(mktemp "$output.XXXXXX")
trap 'rm -f "$changed"' EXIT

# The first two-input NAND whose output drives a net becomes a NOR. An
# unconnected output, as a spare cell may have, would leave the proof passing.
driving=' sg13g2_nand2_1 [^ ]* (\.Y([^)]'
sed -e "0,/$driving/{/$driving/s/ sg13g2_nand2_1 / sg13g2_nor2_1 /}" "$netlist" > "$changed"

if cmp -s "$netlist" "$changed"; then
  echo "fault: no two-input NAND that drives a net in $netlist"
  exit 1
fi
mv "$changed" "$output"
echo "fault: made a NOR of the first two-input NAND that drives a net in $netlist"
