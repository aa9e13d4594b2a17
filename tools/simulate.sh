#!/usr/bin/env bash
# Four-state simulation of a testbench.
# simulate.sh TOP SEED [--random-start MODULE] FILE... [+PLUSARG...]
set -u
top=$1
seed=$2
shift 2

start=()
if [ "${1:-}" = --random-start ]; then
  start=(--two-state=random:"$seed" --two-state-module "$2")
  shift 2
fi

exec poppy sim --timescale 1ns/1ps --top "$top" --seed "$seed" "${start[@]}" "$@"
