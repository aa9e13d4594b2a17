#!/bin/bash
# DRC AROUND THE MACROS
#   scripts/macro_drc.sh BLOCK.gds FOLDER KIT_FOLDER [MARGIN_UM] [PARALLEL]
#   scripts/macro_drc.sh --kit MACRO.gds KIT_FOLDER [THREADS]
# The first form cuts a window round every SRAM macro of BLOCK.gds
# (scripts/macro_windows.py), runs the kit's main and extra rule decks on each
# window, PARALLEL runs of one thread at a time, and judges the markers against those of the kit's macros alone
# (scripts/macro_markers.py), which KIT_FOLDER must hold. The second form
# makes those: both decks side by side on one macro of the kit, placed in R0
# and in MX 100 um apart (scripts/sram_pair.py), as
# KIT_FOLDER/MASTER.main.lyrdb and .extra.lyrdb. Either form fails when a
# deck does not finish or writes no report; the first also on any marker of
# the block. FOLDER/verdict.log keeps the verdict.
set -u
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc
main_deck=$decks/ihp-sg13g2.drc
extra_deck=$decks/rule_decks/sg13g2_maximal.drc
root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-python3}

# deck NAME GDS TOP REPORT_PREFIX THREADS
deck() {
  local name=$1 gds=$2 top=$3 prefix=$4 threads=$5 file
  case $name in
    main) file=$main_deck ;;
    extra) file=$extra_deck ;;
  esac
  test -f "$file" || { echo "macro DRC: the kit's $name rules are missing ($file)"; return 1; }
  rm -f "$prefix.lyrdb"
  if ! klayout -b -r "$file" -rd input="$gds" -rd topcell="$top" -rd report="$prefix.lyrdb" \
       -rd log="$prefix.log" -rd threads="$threads" -rd run_mode=deep > "$prefix.out" 2>&1; then
    tail -5 "$prefix.out"
    echo "macro DRC: the kit's $name rules did not finish on $gds"
    return 1
  fi
  test -s "$prefix.lyrdb" || { echo "macro DRC: the kit's $name rules wrote no report for $gds"; return 1; }
  echo "macro DRC: the kit's $name rules ran on $gds"
}

if [ "${1:-}" = --kit ]; then
  [ $# -ge 3 ] || { echo "usage: $0 --kit MACRO.gds KIT_FOLDER [THREADS]" >&2; exit 2; }
  gds=$(realpath "$2"); kit=$3; threads=${4:-4}
  master=$(basename "$gds" .gds)
  mkdir -p "$kit"
  kit=$(realpath "$kit")
  # The macro in R0 and in MX, 100 um apart: both orientations that the
  # block uses, with no neighbour within reach of any rule.
  "$python" "$root/scripts/sram_pair.py" "$gds" "$kit/$master.pair.gds" 100 || exit 1
  deck main "$kit/$master.pair.gds" sram_pair "$kit/$master.main" "$threads" & main=$!
  deck extra "$kit/$master.pair.gds" sram_pair "$kit/$master.extra" "$threads" & extra=$!
  status=0
  wait $main || status=1
  wait $extra || status=1
  exit $status
fi

[ $# -ge 3 ] || { echo "usage: $0 BLOCK.gds FOLDER KIT_FOLDER [MARGIN_UM] [PARALLEL]" >&2; exit 2; }
gds=$(realpath "$1"); folder=$2; kit=$(realpath "$3"); margin=${4:-12}; parallel=${5:-8}
rm -rf "$folder" && mkdir -p "$folder"
folder=$(realpath "$folder")
"$python" "$root/scripts/macro_windows.py" "$gds" "$folder" "$margin" > "$folder/windows.log" 2>&1 || { cat "$folder/windows.log"; exit 1; }
cat "$folder/windows.log"
# Each window and deck is a run of one thread, PARALLEL of them at a time.
jobs=()
for window in "$folder"/window_*.gds; do
  for name in main extra; do
    jobs+=("$name ${window%.gds}")
  done
done
[ ${#jobs[@]} -gt 0 ] || { echo "macro DRC: no window was written"; exit 1; }
export -f deck
export main_deck extra_deck
printf '%s\n' "${jobs[@]}" | xargs -P "$parallel" -L 1 bash -c \
  'deck "$0" "$1.gds" macro_windows "$1.$0" 1 > "$1.$0.status" 2>&1 || echo "FAILED" >> "$1.$0.status"'
status=0
for job in "${jobs[@]}"; do
  set -- $job
  cat "$2.$1.status"
  grep -q '^FAILED' "$2.$1.status" && status=1
done
[ $status -eq 0 ] || { echo "macro DRC: a deck did not finish"; exit 1; }
"$python" "$root/scripts/macro_markers.py" "$folder" "$kit" > "$folder/verdict.log" 2>&1
status=$?
cat "$folder/verdict.log"
exit $status
