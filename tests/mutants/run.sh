#!/usr/bin/env bash
# Usage: tests/mutants/run.sh BUILD_DIR [MUTANT_LIST]
# Each mutant changes one line of the saturation flag's logic in a copy of
# the RTL, and the saturation test must fail on every one. The sign-off
# command's own draw of mutants did not land in those lines.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
tools=$root/tools
build=$1
list=${2:-$root/tests/mutants/mutants.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
if [ ! -s "$list" ]; then
  echo "mutants: no mutant list at $list"
  exit 1
fi

caught=0
survived=0
while IFS='|' read -r name file expression; do
  [ -z "$name" ] && continue
  case $name in \#*) continue ;; esac
  folder=$build/$name
  rm -rf "$folder" && mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/"
  sed -i -e "$expression" "$folder/rtl/$file"
  if cmp -s "$root/rtl/$file" "$folder/rtl/$file"; then
    echo "mutant $name: the expression does not change $file"
    exit 1
  fi

  # The saturation test alone, in the simulator.
  "$tools/simulate.sh" blff_tb 9 --threads 2 \
    "$root/tb/blff_model.sv" "$root/tb/blff_tb.sv" "$folder"/rtl/*.sv \
    +define+FUNCTIONAL \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    +test=saturation +seed=9 > "$folder/sim.log" 2>&1
  if grep -q '^BENCH FAIL' "$folder/sim.log"; then
    caught=$((caught + 1))
    echo "mutant $name: caught, $(grep -m1 '^ERROR' "$folder/sim.log")"
  elif grep -q '^BENCH PASS' "$folder/sim.log"; then
    survived=$((survived + 1))
    echo "mutant $name: SURVIVED"
  else
    survived=$((survived + 1))
    echo "mutant $name: no verdict, see $folder/sim.log"
  fi
done < "$list"

echo "mutants: $caught caught, $survived survived"
[ "$survived" -eq 0 ] && [ "$caught" -gt 0 ]
