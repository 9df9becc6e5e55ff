#!/usr/bin/env bash
# The checks that run on every landing, side by side where they can
set -u
cd "$(dirname "$0")/.."

# The flow's own thread count is part of every stage signature, and a run
# repeats exactly only at the same count, so it stays at 6 unless told.
threads=${THREADS:-6}
signoff_jobs=${SIGNOFF_JOBS:-4}
side_threads=${SIDE_THREADS:-2}
dry=${CI_DRY:-}

ci_dir=build/ci
rm -rf "$ci_dir"
mkdir -p "$ci_dir"
steps=()

# Step runner
# Every step starts at once in the background and waits for the steps that
# it needs, which must pass. A step that can't start fails, and a bad case
# passes only when its command fails.
step() {
  declare_step "$1" "$2"
  run_step pass "$@" &
}

bad_case() {
  declare_step "$1" "$2"
  run_step bad "$@" &
}

declare_step() {
  local need
  for need in ${2//[-,]/ }; do
    [[ " ${steps[*]} " == *" $need "* ]] || { echo "ci: $1 needs $need, which is not declared before it"; exit 2; }
  done
  steps+=("$1")
}

run_step() {
  local kind=$1 name=$2 needs=$3
  shift 3
  local log=$ci_dir/$name.log need status problem

  for need in ${needs//[-,]/ }; do
    until [ -e "$ci_dir/$need.result" ]; do sleep 2; done
    if ! grep -q "^PASS" "$ci_dir/$need.result"; then
      echo "not run, $need failed" > "$log"
      record "$name" FAIL 0 "not run, $need failed"
      return
    fi
  done

  local start=$SECONDS
  if problem=$(cannot_start "$@"); then
    echo "$problem" > "$log"
    record "$name" FAIL 0 "$problem"
    return
  fi
  "$@" > "$log" 2>&1
  status=$?

  if [ "$kind" = bad ]; then
    if [ $status -ne 0 ]; then status=0; else status=1; fi
  fi
  if [ $status -eq 0 ]; then
    record "$name" PASS $((SECONDS - start))
  else
    record "$name" FAIL $((SECONDS - start))
  fi
}

record() {
  local name=$1 result=$2 seconds=$3 note=${4:-}
  echo "$result $(minutes "$seconds") $note" > "$ci_dir/$name.result.new"
  mv "$ci_dir/$name.result.new" "$ci_dir/$name.result"
  printf '%-4s  %-26s %5s min, done at %s min  %s\n' "$result" "$name" "$(minutes "$seconds")" \
    "$(minutes "$SECONDS")" "$note"
}

minutes() {
  echo "$(($1 / 60)).$(($1 % 60 * 10 / 60))"
}

# A make goal must have a rule, and every NAME=PATH argument must name a
# file, or a bad case would pass on a missing input. In a dry run the build
# folder is empty, so its files are not asked for.
cannot_start() {
  local target="" argument path
  case $1 in
    make) target=$2 ;;
    side_make) target=$3 ;;
  esac
  if [ -n "$target" ] && ! has_target "$target"; then
    echo "cannot start: no make target $target"
    return 0
  fi
  for argument in "$@"; do
    [[ $argument =~ ^[A-Z_]+=(.*/.*)$ ]] || continue
    path=${BASH_REMATCH[1]}
    [[ -n $dry && $path == build/* ]] && continue
    [ -e "$path" ] || { echo "cannot start: no file $path"; return 0; }
  done
  return 1
}

has_target() {
  command make -pq FORCE 2> /dev/null | awk -v target="$1:" '
    index($0, target) == 1 { found = 1; if (length($0) > length(target)) usable = 1; next }
    found && /^#  recipe to execute/ { usable = 1 }
    found && /^$/ { found = 0 }
    END { exit !usable }'
}

# Dry run
# CI_DRY=1 replaces make, signoff and env by a short wait, so that the
# runner's order, waits and sign-off slots can be watched in seconds. The
# steps named in CI_DRY_FAIL then fail, a bad case by letting its bad input
# through. The step's kind and name come from run_step.
dry_command() {
  echo "$*"
  sleep $((RANDOM % 3 + 1))
  if [[ " ${CI_DRY_FAIL:-} " == *" $name "* ]]; then
    [ "$kind" = bad ]
  else
    [ "$kind" = pass ]
  fi
}

if [ -n "$dry" ]; then
  make() { dry_command make "$@"; }
  signoff() { dry_command signoff "$@"; }
  env() { dry_command env "$@"; }
fi

# Sign-off runs
# Two at most run at once, because the routing check alone takes many GB.
# With --config FILE first, the run judges that configuration.
signoff_run() {
  local config=signoff/flm_1600.toml
  if [ "$1" = --config ]; then
    config=$2
    shift 2
  fi
  local out=$1 slot status
  shift
  while true; do
    for slot in 1 2; do
      if mkdir "$ci_dir/signoff_slot$slot" 2> /dev/null; then
        signoff run "$config" -j "$signoff_jobs" --out "build/signoff/$out" "$@"
        status=$?
        rmdir "$ci_dir/signoff_slot$slot"
        return $status
      fi
    done
    sleep 10
  done
}

# Make beside the flow
# Make re-signs every stage on its way to a goal, and flow/signature.sh
# writes one fixed temporary file a stage, so two such calls at once can
# clash and rerun the flow. A goal that runs beside the flow therefore takes
# the stages already built in this run as they are (-o), in both layout
# folders, and only the flow's own steps below use plain make.
side_make() {
  local count=$1 target=$2 file stages=()
  shift 2
  for file in build/flm/synth.v build/flm/*.odb build/flm/*.gds build/flm_compact/*.odb build/flm_compact/*.gds; do
    [ -e "$file" ] && stages+=(-o "$file")
  done
  make "${stages[@]}" "$target" THREADS="$count" "$@"
}

# Frozen check of the trial case layout, with the spare buffer moved a site. It
# counts as caught only when the command failed on the frozen check alone,
# with base_layers failing on one moved cell and nothing added or removed.
metal_frozen_case() {
  local report=build/signoff/ci-metal-frozen-case/report.json
  if [ -n "$dry" ]; then
    dry_command metal_frozen_case
    return
  fi
  signoff_run --config signoff/flm_metal_trial.toml ci-metal-frozen-case --only frozen -D trial=build/flm_metal_case
  [ $? -eq 1 ] || return 0
  python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
failed = [name for name, check in report["checks"].items() if check["status"] == "fail"]
items = {item["name"]: item["status"] for item in report["checks"]["frozen"]["items"]}
figures = report["figures"]
print("failed checks:", failed, "items:", items, "moved, added, removed:",
      figures.get("cells_moved"), figures.get("cells_added"), figures.get("cells_removed"))
caught = (failed == ["frozen"] and items.get("base_layers") == "fail" and items.get("pins") == "pass"
          and items.get("outline") == "pass" and figures.get("cells_moved") == 1
          and figures.get("cells_added") == 0 and figures.get("cells_removed") == 0)
sys.exit(0 if caught else 1)' $report || return 0
  return 1
}

# Floorplan check of one configuration's floorplan DEF against the other's
# settings. It counts as caught only when the core size and utilization
# lines fail, because the die line holds the aspect ratio alone, which both
# outlines share, and a placed DEF gives its utilization for information only.
outline_case() {
  local output status
  if [ -n "$dry" ]; then
    dry_command outline_case "$@"
    return
  fi
  output=$(env "$@" openroad -threads 1 -exit -no_init flow/check_floorplan.tcl 2>&1)
  status=$?
  echo "$output"
  [ $status -ne 0 ] || return 0
  grep -q "^FAIL  core" <<< "$output" || return 0
  grep -q "^FAIL  utilization" <<< "$output" || return 0
  grep -q "^floorplan check: [0-9]* failed" <<< "$output" || return 0
  return 1
}

echo "ci: flow at $threads threads, sign-off at $signoff_jobs jobs, other steps at $side_threads threads${dry:+, dry run}"

# Function, proofs and flow from the start
step function - signoff_run ci-function --only lock,design,bench,coverage,mutants,faults
step counter_proof - side_make "$side_threads" prove_counters
bad_case counter_proof_bad_case counter_proof side_make "$side_threads" prove_counters \
  CASE=tests/cases/formal_counters_broken_carry.patch
step mutant17_proof - side_make "$side_threads" prove_mutant17
bad_case mutant17_proof_bad_case mutant17_proof side_make "$side_threads" prove_mutant17 \
  CASE=tests/mutant17/reordered_enable.patch
step synthesis - make synth THREADS="$threads"
step equivalence synthesis side_make "$side_threads" equiv

# Placed layout
step placement synthesis make place THREADS="$threads"
step early_signoff placement signoff_run ci-early --early build/flm/3_place.def
step macros_grid placement signoff_run ci-layout -D stage=3_place --only macros,grid

# Compact layout beside the grade's
# Its make takes the synthesis and kit signatures as built, so that it never
# re-signs them at the same time as the grade's make.
synthesis_built=(-o build/flm/kit.sig -o build/flm/synth.sig -o build/flm/synth.v)
step placement_compact synthesis make place CONFIG=flm_compact THREADS="$threads" "${synthesis_built[@]}"
step early_signoff_compact placement_compact signoff_run --config signoff/flm_compact.toml ci-early-compact \
  --early build/flm_compact/3_place.def
step routed_layout_compact placement_compact make gds CONFIG=flm_compact THREADS="$threads" "${synthesis_built[@]}"
step floorplan_check_compact routed_layout_compact side_make 1 check_floorplan CONFIG=flm_compact
bad_case compact_outline_bad_case floorplan_check_compact outline_case FLOW_SETUP=flow/flm_compact/setup.tcl \
  CHECK_SETUP=flow/flm/setup.tcl CHECK_DEF=build/flm_compact/2_floorplan.def

# Routed layout and its GDS, which the views copy
step routed_layout placement make gds THREADS="$threads"
step routed_signoff routed_layout signoff_run ci-routed --only routing,slack
step final_equivalence routed_layout side_make "$side_threads" equiv_final
step target_checks routed_layout side_make "$side_threads" targets
bad_case scan_shift_bad_case target_checks side_make 1 check_scan_shift CASE=tests/cases/checks_scan_enable.sed
bad_case clock_feed_bad_case target_checks side_make "$side_threads" check_clock_trees \
  CASE=tests/cases/checks_clock_feed.tcl
step floorplan_check routed_layout side_make 1 check_floorplan
bad_case floorplan_check_bad_case floorplan_check env FLOW_SETUP=flow/flm/setup.tcl \
  CHECK_SETUP=tests/cases/floorplan_top_layer_m8.tcl CHECK_DEF=build/flm/3_place.def \
  openroad -threads 1 -exit -no_init flow/check_floorplan.tcl
bad_case floorplan_spare_bad_case floorplan_check env FLOW_SETUP=flow/flm/setup.tcl \
  CHECK_CASE=tests/cases/floorplan_spare_group_removed.tcl CHECK_DEF=build/flm/3_place.def \
  openroad -threads 1 -exit -no_init flow/check_floorplan.tcl
bad_case floorplan_outline_bad_case floorplan_check outline_case FLOW_SETUP=flow/flm/setup.tcl \
  CHECK_SETUP=flow/flm_compact/setup.tcl CHECK_DEF=build/flm/2_floorplan.def
step closure_report routed_layout side_make "$side_threads" closure_report
bad_case closure_report_bad_case closure_report side_make "$side_threads" closure_report \
  CASE=tests/cases/closure_report_hold_subset.tcl
step revision_check routed_layout side_make "$side_threads" check_revision
bad_case revision_check_bad_case revision_check side_make "$side_threads" check_revision \
  CASE=tests/cases/revision_bit_rewired.tcl

# Metal-only trial on a copy of the routed layout: revision bit 1 and one
# spare buffer rewired, its frozen layers and routing in the sign-off command,
# its masks and its revision field. A copy with the spare buffer moved a site
# must fail the frozen and mask checks.
step metal_trial routed_layout side_make "$side_threads" metal_trial
step metal_case_layout routed_layout side_make "$side_threads" metal_trial \
  CASE=tests/cases/metal_trial_moved_cell.tcl
step metal_trial_signoff metal_trial signoff_run --config signoff/flm_metal_trial.toml ci-metal \
  --only frozen,routing
bad_case metal_frozen_bad_case metal_case_layout metal_frozen_case
step metal_trial_masks metal_trial side_make 1 metal_trial_masks
bad_case metal_masks_bad_case metal_case_layout side_make 1 metal_trial_masks \
  CASE=tests/cases/metal_trial_moved_cell.tcl
step metal_trial_revision metal_trial side_make 1 metal_trial_revision
bad_case metal_trial_revision_bad_case metal_trial side_make 1 check_revision BUILD_DIR=build/flm_metal \
  -o build/flm_metal/6_final.odb

# Hand-off views
# The bad cases write over the func_ss logs of the view checks, so they
# follow those checks.
step views routed_layout make views THREADS="$threads"
step view_checks views side_make "$side_threads" check_views
bad_case view_sdc_bad_case view_checks side_make "$side_threads" check_handoff_sdc \
  CASE=tests/cases/views_sdc_shifted_budget.py
bad_case view_model_bad_case view_checks side_make "$side_threads" check_models \
  CASE=tests/cases/views_model_shifted_arc.py
bad_case view_abstract_bad_case view_checks side_make "$side_threads" check_abstract \
  CASE=tests/cases/views_abstract_moved_pin.py
bad_case view_abstract_use_bad_case view_abstract_bad_case side_make "$side_threads" check_abstract \
  CASE=tests/cases/views_abstract_clock_use.py

wait

# Summary
echo
passed=0
failed=()
for name in "${steps[@]}"; do
  [ -e "$ci_dir/$name.result" ] || echo "FAIL 0 no result" > "$ci_dir/$name.result"
  read -r result duration note < "$ci_dir/$name.result"
  printf '%-4s  %-26s %5s min  %s\n' "$result" "$name" "$duration" "$note"
  if [ "$result" = PASS ]; then passed=$((passed + 1)); else failed+=("$name"); fi
done
for name in "${failed[@]}"; do
  echo
  echo "--- $name, last lines of $ci_dir/$name.log"
  tail -25 "$ci_dir/$name.log"
done
echo "ci: $passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
