#!/bin/sh
# Idle against busy standard-cell power of the final netlist in the workload run
# usage: checks/idle_power.sh BENCH CHECK_DIR [WINDOWS]
set -e
bench_binary=$1
work=$2
windows=$3
run=$work/power
mkdir -p "$run"
if [ ! -x "$bench_binary" ]; then
  echo "FAIL idle power: no netlist bench $bench_binary"
  exit 1
fi
bench="$bench_binary +test=workload +seed=1 +period_ns=0.625 +verilator+rand+reset+2"

# Workload and its windows
# The run must pass on the netlist, since its activity is only meaningful then.
$bench > "$run/workload.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$run/workload.log" || grep -q "BENCH FAIL" "$run/workload.log"; then
  grep "BENCH" "$run/workload.log" || tail -5 "$run/workload.log"
  echo "FAIL idle power: the workload run does not pass on the netlist"
  exit 1
fi
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' \
    "${windows:-$run/workload.log}" || { echo "FAIL idle power: no FIGURE $1" >&2; exit 1; }
}
busy_start=$(figure busy_start_ns)
busy_end=$(figure busy_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
echo "busy $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"
if ! awk -v a="$busy_start" -v b="$busy_end" -v c="$idle_start" -v d="$idle_end" \
    'BEGIN { exit !(a < b && b <= c && c < d) }'; then
  echo "FAIL idle power: the windows overlap or are out of order"
  exit 1
fi

# Activity of each window
# The two runs are independent, so they go side by side.
rm -f "$run/busy.vcd" "$run/idle.vcd"
$bench +dump_from_ns=$busy_start +dump_to_ns=$busy_end +dump_file="$run/busy.vcd" > "$run/busy.log" 2>&1 &
busy_pid=$!
$bench +dump_from_ns=$idle_start +dump_to_ns=$idle_end +dump_file="$run/idle.vcd" > "$run/idle.log" 2>&1 &
idle_pid=$!
wait $busy_pid || { tail -5 "$run/busy.log"; echo "FAIL idle power: busy window run"; exit 1; }
wait $idle_pid || { tail -5 "$run/idle.log"; echo "FAIL idle power: idle window run"; exit 1; }

# Power at the typical corner
status=0
BUILD=${BUILD:?} CHECK_DIR=$work CHECK_CORNER=tt CHECK_SCOPE=idle_power_tb/bench/dut \
  ${TIMER:-openroad} -threads 4 -exit checks/idle_power.tcl > "$run/power.log" 2>&1 || status=$?
grep -E "^(FIGURE|PASS|FAIL)|^(busy|idle) " "$run/power.log" || tail -5 "$run/power.log"
[ "$status" -eq 0 ] && grep -q "^PASS" "$run/power.log"
