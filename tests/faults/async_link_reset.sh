#!/usr/bin/env bash
# Usage: tests/faults/async_link_reset.sh SYNCHRONIZER OUTPUT
# OUTPUT may be SYNCHRONIZER itself.
set -eu
source=$1
output=$2
if [ ! -s "$source" ]; then
  echo "fault: no synchronizer at $source"
  exit 1
fi
changed=$(mktemp "$output.XXXXXX")
trap 'rm -f "$changed"' EXIT

# The sampled reset clears both stages at once again, as the link reset does,
# which is how 3.0 and 3.1 took the core reset into the link side.
sed -e 's/always_ff @(posedge clk or negedge async_rst_n)/always_ff @(posedge clk or negedge async_rst_n or negedge sampled_rst_n)/' \
    -e 's/if (!async_rst_n) begin/if (!async_rst_n || !sampled_rst_n) begin/' "$source" > "$changed"

if [ "$(diff "$source" "$changed" | grep -c '^>')" -ne 2 ]; then
  echo "fault: $source has no sampled reset to make asynchronous"
  exit 1
fi
mv "$changed" "$output"
echo "fault: the sampled reset of $output clears the synchronizer at once"
