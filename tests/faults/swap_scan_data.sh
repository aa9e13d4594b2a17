#!/usr/bin/env bash
# Usage: tests/faults/swap_scan_data.sh NETLIST OUTPUT
# OUTPUT may be NETLIST itself.
set -eu
netlist=$1
output=$2
if [ ! -s "$netlist" ]; then
  echo "fault: no netlist at $netlist"
  exit 1
fi
if [ "$(grep -cE '^ *\.SCD\(' "$netlist")" -lt 2 ]; then
  echo "fault: no two scan data nets to swap in $netlist"
  exit 1
fi
swapped=$(mktemp "$output.XXXXXX")
trap 'rm -f "$swapped"' EXIT

# The first two SCD connections of the netlist trade their nets.
awk 'NR == FNR { if (/^ *\.SCD\(/ && count < 2) link[++count] = $0; next }
     /^ *\.SCD\(/ && done < 2 { done++; $0 = link[3 - done] }
     { print }' "$netlist" "$netlist" > "$swapped"

if cmp -s "$netlist" "$swapped"; then
  echo "fault: the first two scan data nets of $netlist are the same"
  exit 1
fi
mv "$swapped" "$output"
echo "fault: swapped the first two scan data nets of $netlist"
