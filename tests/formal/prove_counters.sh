#!/usr/bin/env bash
# Usage: prove_counters.sh WORK_DIR [PATCH]
set -u

work=$1
patch_file=${2:-}
limit=${FORMAL_TIMEOUT:-300}
root=$(cd "$(dirname "$0")/../.." && pwd)

# The proof has three assertions and two covers for each of the 17 counters, and three of each
# for the holding register and the port.
assertions=54
covers=37

rm -rf "$work"
mkdir -p "$work/rtl"
work=$(cd "$work" && pwd)
cp "$root/rtl/flm_stats.v" "$root/rtl/flm_revision.v" "$work/rtl/"

if [ -n "$patch_file" ]; then
  case $patch_file in
    /*) ;;
    *) patch_file=$root/$patch_file ;;
  esac
  patch -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 || {
    cat "$work/patch.log"
    echo "FAIL counters: $patch_file does not apply"
    exit 1
  }
  echo "patched copy: $2"
fi

# Both tasks run side by side, one solver process each.
start=$(date +%s)
cd "$root/tests/formal"
STATS_RTL=$work/rtl timeout "$limit" sby -j 2 --prefix "$work/stats" stats_counters.sby prove cover \
  > "$work/sby.log" 2>&1
status=$?
echo "sby exit $status after $(($(date +%s) - start)) s"
if [ "$status" -eq 124 ]; then
  echo "FAIL counters: no result within $limit s"
  exit 1
fi

failed=0

check_task() {
  local task=$1 kind=$2 expected=$3
  local dir=$work/stats_$task
  local result count
  result=$(cut -d' ' -f1 "$dir/status" 2>/dev/null)
  count=$(grep -o "type=\"$kind\" location=\"[^\"]*\" id=\"[^\"]*\"" "$dir/stats_counters_$task.xml" 2>/dev/null \
    | sort -u | wc -l)
  grep "summary: *\(engine\|successful\|failed\|unreached\)" "$dir/logfile.txt" 2>/dev/null | sed 's/.*summary: /  /'
  echo "$task: ${result:-no status}, $count $kind properties of $expected"
  if [ "$result" != PASS ] || [ "$count" != "$expected" ]; then
    failed=1
  fi
}

check_task prove ASSERT "$assertions"
check_task cover COVER "$covers"

if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
  echo "FAIL counters (log in $work/sby.log)"
  exit 1
fi
echo "PASS counters"
