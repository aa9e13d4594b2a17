#!/usr/bin/env bash
# Usage: tests/regress/run.sh [--jobs N] [--threads N] [--cpus LIST] [--timeout S]
#          [--first-seed N] [--seeds N] [--tests "NAME..."] OUT NAME:DESIGN_JSON...
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

jobs=4
threads=2
cpus=0-7
limit=300
first_seed=101
seeds=25
tests=
while [ $# -gt 0 ]; do
  case $1 in
    --jobs) jobs=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --cpus) cpus=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --first-seed) first_seed=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "regress: an output folder and at least one revision are needed"
  exit 1
fi
out=$1
shift
start=$SECONDS

# PLAN
rm -rf "$out" && mkdir -p "$out"
revisions=()
for revision in "$@"; do
  name=${revision%%:*}
  description=${revision#*:}
  if [ "$name" = "$revision" ] || [ ! -s "$description" ]; then
    echo "regress: revision $revision has no design description"
    exit 1
  fi
  revisions+=("$name")
  mkdir -p "$out/$name"
  tclsh tests/regress/plan.tcl "$name" "$description" "$first_seed" "$seeds" "$out/$name/files.f" "$tests" \
    >> "$out/runs.txt" || exit 1
done
total=$(wc -l < "$out/runs.txt")
echo "regress: $total runs on ${revisions[*]}, $jobs jobs of $threads threads on CPUs $cpus"

# RUNS
run() {
  local name=$1 top=$2 test=$3 seed=$4
  local log=$out/$name/${test}_$seed.log
  local files began=$SECONDS
  mapfile -t files < "$out/$name/files.f"
  taskset -c "$cpus" timeout --kill-after=10 "$limit" \
    tools/simulate.sh "$top" "$seed" --threads "$threads" "${files[@]}" +test="$test" +seed="$seed" \
    < /dev/null > "$log" 2>&1
  echo "$? $((SECONDS - began))" > "$log.exit"
}

while read -r name top test seed; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run "$name" "$top" "$test" "$seed" &
done < "$out/runs.txt"
wait

# VERDICTS
# A run passes only with the bench's pass line, no ERROR line and exit 0.
# The timeout command gives 124, or 137 where the simulator ignored the
# first signal and had to be killed.
verdict() {
  local log=$1 status elapsed error
  if [ ! -s "$log" ]; then
    echo "FAIL	no log"
    return
  fi
  if [ ! -s "$log.exit" ]; then
    echo "FAIL	no exit status"
    return
  fi
  read -r status elapsed < "$log.exit"
  error=$(grep -m1 'ERROR' "$log" | tr '\t' ' ')
  if [ "$status" -eq 124 ] || { [ "$status" -eq 137 ] && [ "$elapsed" -ge "$limit" ]; }; then
    echo "FAIL	time-out after $limit s"
  elif [ -n "$error" ]; then
    echo "FAIL	$error"
  elif [ "$status" -ge 128 ]; then
    echo "FAIL	crash, signal $((status - 128))"
  elif ! grep -q '^BENCH PASS$' "$log"; then
    echo "FAIL	no BENCH PASS line, exit $status"
  elif [ "$status" -ne 0 ]; then
    echo "FAIL	exit $status after BENCH PASS"
  else
    echo "PASS	"
  fi
}

# TABLE
table=$out/table.tsv
printf 'test\tseed\trevision\tverdict\treason\n' > "$table"
while read -r name top test seed; do
  printf '%s\t%s\t%s\t%s\n' "$test" "$seed" "$name" "$(verdict "$out/$name/${test}_$seed.log")" >> "$table"
done < "$out/runs.txt"

# SUMMARY
awk -F '\t' -v revisions="${revisions[*]}" -v seconds=$((SECONDS - start)) '
  NR == 1 { next }
  !($1 in seen) { seen[$1] = 1; order[++tests] = $1 }
  { runs[$1, $3]++; if ($4 == "PASS") { passed[$1, $3]++; all_passed++ } else all_failed++ }
  END {
    count = split(revisions, revision, " ")
    printf "Seed regression, %d runs in %d s\n\n", all_passed + all_failed, seconds
    printf "%-12s", "test"
    for (r = 1; r <= count; r++) printf "  %9s", revision[r]
    printf "\n"
    for (t = 1; t <= tests; t++) {
      printf "%-12s", order[t]
      for (r = 1; r <= count; r++) {
        key = order[t] SUBSEP revision[r]
        printf "  %9s", (key in runs) ? sprintf("%d/%d", passed[key] + 0, runs[key]) : "-"
      }
      printf "\n"
    }
    printf "\nregress: %d passed, %d failed\n", all_passed, all_failed
  }' "$table" > "$out/summary.txt"
cat "$out/summary.txt"

failed=$(awk -F '\t' 'NR > 1 && $4 != "PASS"' "$table" | wc -l)
passed=$(awk -F '\t' 'NR > 1 && $4 == "PASS"' "$table" | wc -l)
[ "$failed" -eq 0 ] && [ "$passed" -eq "$total" ] && [ "$total" -gt 0 ]
