#!/bin/sh
# Workload run of the final netlist, and its busy and idle windows dumped
# usage: checks/window_runs.sh CHECK_NAME BENCH RUN_DIR [WINDOWS]
set -e
name=$1
bench_binary=$2
run=$3
windows=$4
mkdir -p "$run"
if [ ! -x "$bench_binary" ]; then
  echo "FAIL $name: no netlist bench $bench_binary"
  exit 1
fi
bench="$bench_binary +test=workload +seed=1 +period_ns=0.625 +verilator+rand+reset+2"

# Workload and its windows
# The run must pass on the netlist, since its activity is only meaningful then.
$bench > "$run/workload.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$run/workload.log" || grep -q "BENCH FAIL" "$run/workload.log"; then
  grep "BENCH" "$run/workload.log" || tail -5 "$run/workload.log"
  echo "FAIL $name: the workload run does not pass on the netlist"
  exit 1
fi
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' \
    "${windows:-$run/workload.log}" || { echo "FAIL $name: no FIGURE $1" >&2; exit 1; }
}
busy_start=$(figure busy_start_ns)
busy_end=$(figure busy_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
echo "busy $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"
if ! awk -v a="$busy_start" -v b="$busy_end" -v c="$idle_start" -v d="$idle_end" \
    'BEGIN { exit !(a < b && b <= c && c < d) }'; then
  echo "FAIL $name: the windows overlap or are out of order"
  exit 1
fi

# Activity of each window
# The two runs are independent, so they go side by side.
rm -f "$run/busy.vcd" "$run/idle.vcd"
$bench +dump_from_ns=$busy_start +dump_to_ns=$busy_end +dump_file="$run/busy.vcd" > "$run/busy.log" 2>&1 &
busy_pid=$!
$bench +dump_from_ns=$idle_start +dump_to_ns=$idle_end +dump_file="$run/idle.vcd" > "$run/idle.log" 2>&1 &
idle_pid=$!
wait $busy_pid || { tail -5 "$run/busy.log"; echo "FAIL $name: busy window run"; exit 1; }
wait $idle_pid || { tail -5 "$run/idle.log"; echo "FAIL $name: idle window run"; exit 1; }
