#!/usr/bin/env bash
# Four-state simulation of a testbench.
# simulate.sh TOP SEED [--random-start MODULE] [--netlist] [--threads N] FILE... [+PLUSARG...]
# --netlist runs the cell models without their specify blocks, and --threads
# caps both the build and the run.
set -u
top=$1
seed=$2
shift 2

options=()
while [ $# -gt 0 ]; do
  case $1 in
    --random-start)
      options+=(--two-state=random:"$seed" --two-state-module "$2")
      shift 2
      ;;
    --netlist)
      options+=(-nospecify)
      shift
      ;;
    --threads)
      options+=(--threads "$2" --build-threads "$2")
      shift 2
      ;;
    *)
      break
      ;;
  esac
done

exec poppy sim --timescale 1ns/1ps --top "$top" --seed "$seed" "${options[@]}" "$@"
