#!/bin/bash
# PLACEMENT DRAWS
#   tools/placement_draws.sh LABEL "PLACEMENT OPTIONS" SEED...
# Builds the layout to global route once for each seed of laypnr's global
# placement (-random_seed; the flow's draw is seed 1, the default), and
# writes a line a draw to build/draws/LABEL.txt: the tracks and gcell edges
# over the adjusted capacity after the last repair, and the flow's setup and
# hold at global route. The options replace the flow's GLOBAL_PLACEMENT_ARGS
# for these runs: pass "" for the placer's defaults, or the flow's own value
# to judge it. Each draw empties build/flow first, so run it in a scratch
# checkout, never in one whose build is wanted. Each draw's folder keeps its
# placed DEF, route guides, overflow picture and congestion report, for the
# passage analysis (scripts/passage_demand.py). Used by runs groute-8 and
# groute-9.
set -u
if [ $# -lt 3 ]; then
  echo "usage: tools/placement_draws.sh LABEL \"PLACEMENT OPTIONS\" SEED..." >&2
  exit 2
fi
label=$1; options=$2; shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
reports=build/flow/reports/ihp-sg13g2/blff/base
mkdir -p build/draws
out=build/draws/$label.txt
: > "$out"
status=0
for seed in "$@"; do
  rm -rf build/flow
  log=build/draws/$label-$seed.log
  if ! make groute GLOBAL_PLACEMENT_ARGS="$options -random_seed $seed" > "$log" 2>&1; then
    echo "$label seed $seed: the build failed, see $log" | tee -a "$out"
    status=1
    continue
  fi
  # The stage removes old reports, and the router writes one only for a route
  # that ends with overflow; the last repair's route is recover_power.
  report=$reports/congestion_post_recover_power.rpt
  if [ -f "$report" ]; then
    edges=$(grep -c '^violation type' "$report")
    tracks=$(grep -o 'congestion:[0-9]*' "$report" | cut -d: -f2 | paste -sd+ | bc)
  else
    grep -q '^Overflow picture: 0 overflowing edges' build/flow/overflow_picture.log || {
      echo "$label seed $seed: no congestion report and no zero overflow in the picture log" | tee -a "$out"
      status=1
      continue
    }
    edges=0; tracks=0
  fi
  timing=$(grep -h '^5_grt: ' build/flow/groute.log | sed 's/^5_grt: //' | paste -sd'|')
  mkdir -p build/draws/$label-$seed
  cp build/flow/groute_overflow.png build/flow/groute.def build/flow/results/ihp-sg13g2/blff/base/route.guide \
    build/draws/$label-$seed/ 2>/dev/null
  [ -f "$report" ] && cp "$report" build/draws/$label-$seed/
  printf '%s seed %s: %s tracks on %s edges | %s\n' "$label" "$seed" "$tracks" "$edges" "$timing" | tee -a "$out"
done
exit $status
