#!/usr/bin/env bash
# The checks that run on every landing. Each step prints PASS or FAIL; the
# last line counts them.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-6}
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name"
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

expect_failure() {
  ! "$@"
}

signoff_step() {
  local out=$1
  shift
  signoff run signoff/flm.toml -j "$threads" --out "build/signoff/$out" "$@" > "build/signoff-$out.log" 2>&1
  local status=$?
  tail -25 "build/signoff-$out.log"
  return $status
}

mkdir -p build

step function signoff_step ci-function --only lock,design,bench,coverage,mutants,faults
step synthesis make synth THREADS="$threads"
step placement make place THREADS="$threads"
step equivalence make equiv THREADS="$threads"
step early_signoff signoff_step ci-early --early build/flm/3_place.def
step macros_grid signoff_step ci-layout -D stage=3_place --only macros,grid
step routed_layout make final THREADS="$threads"
step routed_signoff signoff_step ci-routed --only routing,slack
step final_equivalence make equiv_final THREADS="$threads"
step target_checks make targets THREADS="$threads"
step floorplan_check make check_floorplan THREADS="$threads"
step floorplan_check_bad_case expect_failure env CHECK_SETUP=tests/cases/floorplan_top_layer_m8.tcl \
  CHECK_DEF=build/flm/3_place.def openroad -threads "$threads" -exit -no_init flow/check_floorplan.tcl
step closure_report make closure_report THREADS="$threads"
step closure_report_bad_case expect_failure make closure_report THREADS="$threads" \
  CASE=tests/cases/closure_report_hold_subset.tcl
step views make views THREADS="$threads"
step view_checks make check_views THREADS="$threads"
step view_sdc_bad_case expect_failure make check_handoff_sdc THREADS="$threads" \
  CASE=tests/cases/views_sdc_shifted_budget.py
step view_model_bad_case expect_failure make check_models THREADS="$threads" \
  CASE=tests/cases/views_model_shifted_arc.py
step view_abstract_bad_case expect_failure make check_abstract THREADS="$threads" \
  CASE=tests/cases/views_abstract_moved_pin.py

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
