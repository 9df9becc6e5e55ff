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
  mkdir -p "$run"
  rm -f "$run/workload.log" "$run/busy.vcd" "$run/idle.vcd"
  bench="$bench_binary +test=workload +seed=1 +period_ns=0.625 +verilator+rand+reset+2"
  $bench > "$run/workload.log" 2>&1 || true
  figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' \
      "$run/workload.log" || { echo "FAIL idle clocks: no FIGURE $1 in $run/workload.log" >&2; exit 1; }
  }
  idle_start=$(figure idle_start_ns)
  idle_end=$(figure idle_end_ns)
  busy_start=$(figure busy_start_ns)
  busy_end=$(figure busy_end_ns)
  $bench +dump_from_ns=$busy_start +dump_to_ns=$busy_end +dump_file="$run/busy.vcd" > "$run/busy.log" 2>&1 &
  busy_pid=$!
  $bench +dump_from_ns=$idle_start +dump_to_ns=$idle_end +dump_file="$run/idle.vcd" > "$run/idle.log" 2>&1 &
  idle_pid=$!
  wait $busy_pid || { tail -5 "$run/busy.log"; echo "FAIL idle clocks: busy window run"; exit 1; }
  wait $idle_pid || { tail -5 "$run/idle.log"; echo "FAIL idle clocks: idle window run"; exit 1; }
fi

python3 checks/idle_clocks.py "$netlist" "$run"
