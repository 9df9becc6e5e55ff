#!/bin/sh
# Idle against busy standard-cell power of the final netlist in the workload run
# usage: checks/idle_power.sh BENCH CHECK_DIR [WINDOWS]
set -e
bench_binary=$1
work=$2
run=$work/power
checks/window_runs.sh "idle power" "$bench_binary" "$run" "$3"

# Power at the typical corner
status=0
BUILD=${BUILD:?} CHECK_DIR=$work CHECK_CORNER=tt CHECK_SCOPE=idle_power_tb/bench/dut \
  ${TIMER:-openroad} -threads 4 -exit checks/idle_power.tcl > "$run/power.log" 2>&1 || status=$?
grep -E "^(FIGURE|PASS|FAIL)|^(busy|idle) " "$run/power.log" || tail -5 "$run/power.log"
[ "$status" -eq 0 ] && grep -q "^PASS" "$run/power.log"
