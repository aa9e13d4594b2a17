#!/usr/bin/env bash
# Usage: tests/scan/run.sh NETLIST CHAIN_LIST BUILD_DIR [--memory-enables] [--vcd FILE]
# CHAIN_LIST holds one line per chain, its number and its length, as the
# stitch writes it. --memory-enables also checks that no macro's memory
# enable is high while scan_en is, as revision 3.1 requires. --vcd dumps the
# block's nets once every flop holds a shifted bit.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
chain_list=$2
build=$3
shift 3
enable_check=()
dump=()
while [ $# -gt 0 ]; do
  case $1 in
    --memory-enables)
      enable_check=(+define+MEMORY_ENABLE_CHECK)
      shift
      ;;
    --vcd)
      dump=(+vcd="$(realpath -m "$2")")
      shift 2
      ;;
    *)
      echo "scan: unknown option $1"
      exit 1
      ;;
  esac
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# CHAIN LENGTHS
for file in "$netlist" "$chain_list"; do
  if [ ! -s "$file" ]; then
    echo "scan: $file is missing or empty"
    exit 1
  fi
done

lengths=()
total=0
while read -r chain length; do
  lengths+=(+length"$chain"="$length")
  total=$((total + length))
done < "$chain_list"
if [ ${#lengths[@]} -ne 8 ]; then
  echo "scan: $chain_list lists ${#lengths[@]} chains, not 8"
  exit 1
fi

# A chain list from another run of the stitch would not cover every flop.
# The spare flops, whose pins are tied, are on no chain.
flops=$(grep -E '^ *sg13g2_sdf[a-z0-9_]+ ' "$netlist" | grep -cv ' spare_')
if [ "$flops" -ne "$total" ]; then
  echo "scan: the chains hold $total flip-flops, the netlist $flops"
  exit 1
fi

# SHIFT
log=$build/shift.log
start=$SECONDS
"$root/tools/simulate.sh" blff_scan_tb 1 --netlist --threads 2 \
  "$root/tests/scan/blff_scan_tb.sv" "$netlist" \
  +define+FUNCTIONAL "${enable_check[@]}" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "${lengths[@]}" +seed=1 "${dump[@]}" > "$log" 2>&1
status=$?

grep -E "^(chain [0-7]|enable .*_MEN|memory enables|dump):" "$log"
echo "simulated $flops flip-flops in $((SECONDS - start)) s, exit $status"
enables_passed=true
if [ ${#enable_check[@]} -gt 0 ] && ! grep -q "^memory enables: 15 passed, 0 failed" "$log"; then
  enables_passed=false
fi
if [ ${#dump[@]} -gt 0 ] && ! grep -q "^dump: [1-9]" "$log"; then
  echo "scan: no dump written"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^chains: 8 passed, 0 failed" "$log" || ! $enables_passed; then
  grep -iE "error|fatal" "$log" | head -8
  echo "scan: 0 passed, 1 failed (see $log)"
  exit 1
fi
echo "scan: 1 passed, 0 failed"
