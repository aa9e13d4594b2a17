#!/usr/bin/env bash
# Usage: tests/faults/status_flag_reset.sh NETLIST OUTPUT
# OUTPUT may be NETLIST itself.
set -eu
netlist=$1
output=$2
if [ ! -s "$netlist" ]; then
  echo "fault: no netlist at $netlist"
  exit 1
fi
unreset=$(mktemp "$output.XXXXXX")
trap 'rm -f "$unreset"' EXIT

# The flop that drives status bit 3 takes a constant high on its reset pin.
awk '/^ *sg13g2_sdf[a-z0-9_]+ / { cell = 1; text = "" }
     cell { text = text $0 "\n"; if ($0 !~ /\);$/) next
            if (text ~ /\.Q\(\\u_control\.status\[3\] \)/ && !done) {
              sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)", text)
              done = 1
            }
            printf "%s", text; cell = 0; next }
     { print }
     END { if (!done) exit 1 }' "$netlist" > "$unreset" || {
  echo "fault: no flop drives status bit 3 in $netlist"
  exit 1
}

mv "$unreset" "$output"
echo "fault: the flop of status bit 3 in $netlist is never reset"
