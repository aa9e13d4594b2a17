#!/usr/bin/env bash
# Runs the link FIFO testbench in the simulator and in Verilator over a few
# seeds, clock pairs, synchronizer models and start states.
# Usage: tests/fifo/run.sh [four-state|verilator|all]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/fifo
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
which=${1:-all}
mkdir -p "$build"

# The jitter model resolves each synchronizer sample a cycle late at random,
# so a flushed word may be popped one clk_core edge later.
sync_plain=$root/rtl/blff_sync.sv
sync_jitter=$root/tests/fifo/blff_sync_jitter.sv

sources() {
  echo "$root/tests/fifo/blff_async_fifo_tb.sv"
  echo "$root/rtl/blff_link_in.sv"
  echo "$root/rtl/blff_link_out.sv"
  echo "$root/rtl/blff_async_fifo.sv"
  echo "$root/rtl/blff_reset_sync.sv"
  echo "$root/rtl/blff_core_reset_sync.sv"
  echo "$root/rtl/blff_clock_gate.sv"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  if [ "$1" = jitter ]; then
    echo "$sync_jitter"
  else
    echo "$sync_plain"
  fi
}

# seed, clk_tl period, clk_core period, synchronizer model
runs=(
  "1 16.0 7.2727 plain"
  "2 16.0 7.2727 plain"
  "3 40.0 40.0 plain"
  "4 6.1 13.7 plain"
  "5 16.0 7.2727 jitter"
  "6 16.0 7.2727 jitter"
  "7 6.1 13.7 jitter"
)

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ] && grep -q "fifo bench PASSED" "$2"; then
    passed=$((passed + 1))
    echo "PASS $3"
  else
    failed=$((failed + 1))
    echo "FAIL $3 (see $2)"
  fi
}

stale_of() {
  if [ "$1" = jitter ]; then echo 3; else echo 2; fi
}

if [ "$which" = all ] || [ "$which" = four-state ]; then
  for run in "${runs[@]}"; do
    set -- $run
    log=$build/four_state_seed$1.log
    mapfile -t files < <(sources "$4")
    "$root/tools/simulate.sh" blff_async_fifo_tb "$1" "${files[@]}" \
      +seed="$1" +tl_period="$2" +core_period="$3" +stale="$(stale_of "$4")" > "$log" 2>&1
    record $? "$log" "four-state seed $1, clk_tl $2 ns, clk_core $3 ns, $4 synchronizers"
  done

  # the FIFOs from a random two-state start instead of unknowns
  log=$build/four_state_random_start.log
  mapfile -t files < <(sources plain)
  "$root/tools/simulate.sh" blff_async_fifo_tb 8 --random-start blff_async_fifo \
    "${files[@]}" +seed=8 > "$log" 2>&1
  record $? "$log" "four-state seed 8 from a random start state"
fi

if [ "$which" = all ] || [ "$which" = verilator ]; then
  for model in plain jitter; do
    obj=$build/verilator_$model
    log=$build/verilator_build_$model.log
    mapfile -t files < <(sources "$model")
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module blff_async_fifo_tb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
        --x-assign unique --x-initial unique -Mdir "$obj" -o blff_async_fifo_tb \
        "${files[@]}" > "$log" 2>&1; then
      failed=$((failed + 1))
      echo "FAIL verilator build with $model synchronizers (see $log)"
      continue
    fi
    for run in "${runs[@]}"; do
      set -- $run
      [ "$4" = "$model" ] || continue
      log=$build/verilator_seed$1.log
      "$obj/blff_async_fifo_tb" +verilator+seed+"$1" +verilator+rand+reset+2 \
        +seed="$1" +tl_period="$2" +core_period="$3" +stale="$(stale_of "$4")" > "$log" 2>&1
      record $? "$log" "verilator seed $1, clk_tl $2 ns, clk_core $3 ns, $4 synchronizers"
    done
  done
fi

echo "fifo: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
