#!/usr/bin/env bash
# Usage: tests/faults/raise_input_antenna.sh LEF OUTPUT
# Deliberate test bug: the first input's cumulative antenna ratio is raised
# to 190, within 10% of the plain limit of 200.
set -eu
lef=$1
output=$2
if [ ! -s "$lef" ]; then
  echo "fault: no LEF at $lef"
  exit 1
fi
awk '/^  PIN / { pin = $2 }
     /DIRECTION INPUT/ { input = 1 }
     /^  END / { input = 0 }
     input && !done && /ANTENNAMAXAREACAR/ { sub(/ANTENNAMAXAREACAR [0-9.]+/, "ANTENNAMAXAREACAR 190.000000"); done = 1; raised = pin }
     { print }
     END { if (!done) exit 1; print "fault: " raised " raised to 190" > "/dev/stderr" }' "$lef" > "$output.tmp" || {
  rm -f "$output.tmp"
  echo "fault: no input with a ratio in $lef"
  exit 1
}
mv "$output.tmp" "$output"
