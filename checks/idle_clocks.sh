#!/bin/sh
# Macro clock edges of the final netlist in the workload's idle window
# usage: checks/idle_clocks.sh NETLIST RUN_DIR [BENCH]
set -e
netlist=$1
run=$2
bench_binary=$3

# Workload and window dumps of a bad case's own bench
# Without a bench, the idle power check's run is read as it stands.
if [ -n "$bench_binary" ]; then
  checks/window_runs.sh "idle clocks" "$bench_binary" "$run"
fi

python3 checks/idle_clocks.py "$netlist" "$run"
