#!/usr/bin/env bash
# Usage: tests/capture/run.sh NETLIST CHAIN_LIST PATCHED_RTL_DIR BUILD_DIR
# CAPTURE_PATTERNS (64) sets the number of random patterns, CAPTURE_SEED (1)
# their seed.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
chain_list=$2
rtl=$3
build=$4
count=${CAPTURE_PATTERNS:-64}
seed=${CAPTURE_SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
here=$root/tests/capture

stop() {
  echo "capture: $1"
  echo "capture: 0 passed, 1 failed"
  exit 1
}

# INPUTS
for file in "$netlist" "$chain_list"; do
  [ -s "$file" ] || stop "$file is missing or empty"
done
rtl_files=("$rtl"/*.sv)
[ -s "${rtl_files[0]}" ] || stop "no RTL in $rtl"
grep -q "test_enable" "$rtl/blff_clock_gate.sv" || stop "$rtl is not the patched RTL"
for file in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_{1P_256x32_c2_bm_bist,1P_core_behavioral_bm_bist,2P_256x32_c2_bm_bist,2P_core_behavioral_bm_bist_ideal}.v; do
  [ -s "$file" ] || stop "no cell model at $file"
done
for tool in yosys python3 timeout; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
rm -rf "$build" && mkdir -p "$build"
start=$SECONDS

macros=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
cells=(
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# ELABORATED RTL
# The clock gate cell and the macros stay boxes: the solver and the register
# table need only their pins.
cat > "$build/boxes.v" <<'EOF'
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOF
timeout 300 yosys -q -l "$build/elaborate.log" -p "read_verilog -lib $build/boxes.v; \
  read_verilog -lib -DFUNCTIONAL $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v; \
  read_slang ${rtl_files[*]} --top blff; hierarchy -top blff; proc; flatten; opt_clean; \
  write_json $build/design.json" > /dev/null 2>&1 || stop "the patched RTL does not elaborate (see $build/elaborate.log)"

# SCAN MAP
python3 "$here/scan_map.py" "$netlist" "$chain_list" "$build/design.json" "$build/map" || stop "the chains or registers do not map"

# REFERENCE RUN
reference() {
  local patterns=$1 bench=$2 result=$3 log=$4
  python3 "$here/capture.py" bench "$build/map" "$build/design.json" "$patterns" "$seed" "$bench" > /dev/null \
    || stop "no bench files for $patterns"
  timeout 600 "$root/tools/simulate.sh" blff_capture_ref_tb 1 --threads 4 \
    "$here/blff_capture_ref_tb.sv" +incdir+"$bench" +incdir+"$bench/rtl" "${rtl_files[@]}" \
    +define+FUNCTIONAL "${macros[@]}" "${cells[@]}" \
    +patterns="$patterns" +result="$result" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^capture reference: [0-9]* patterns" "$log" \
      || grep -qiE "error|fatal" "$log"; then
    grep -iE "error|fatal" "$log" | head -5
    stop "the reference run failed with exit $status (see $log)"
  fi
}

# PATTERNS
python3 "$here/capture.py" random "$build/map" "$count" "$seed" "$build/patterns.txt" || stop "no random patterns"
reference "$build/patterns.txt" "$build/bench_random" "$build/reference_random.txt" "$build/reference_random.log"
python3 "$here/capture.py" coverage "$build/map" "$build/patterns.txt" "$build/reference_random.txt" \
  "$build/coverage_random.tsv" || stop "no gate coverage from the random patterns"
python3 "$here/capture.py" directed "$build/map" "$build/design.json" "$build/coverage_random.tsv" \
  "$build/patterns.txt" "$seed" "$build/solve" || stop "no directed patterns"
reference "$build/patterns.txt" "$build/bench" "$build/reference.txt" "$build/reference.log"

# NETLIST RUN
log=$build/netlist.log
timeout 900 "$root/tools/simulate.sh" blff_capture_tb 1 --netlist --threads 4 \
  "$here/blff_capture_tb.sv" +incdir+"$build/bench/netlist" "$netlist" \
  +define+FUNCTIONAL "${macros[@]}" "${cells[@]}" \
  +load="$build/bench/load.txt" +unload="$build/unload.txt" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^capture: [0-9]* patterns unloaded" "$log" || grep -qiE "error|fatal" "$log"; then
  grep -iE "error|fatal" "$log" | head -5
  stop "the netlist run failed with exit $status (see $log)"
fi

# COMPARISON
python3 "$here/capture.py" compare "$build/map" "$build/patterns.txt" "$build/reference.txt" \
  "$build/unload.txt" "$build/report.txt"
status=$?
echo "report in $build/report.txt, $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  echo "capture: 0 passed, 1 failed"
  exit 1
fi
echo "capture: 1 passed, 0 failed"
