#!/usr/bin/env bash
# Mutant 17 against the RTL over direction 1's gated scope, from reset
# usage: tests/mutant17/prove.sh PATCH WORK_DIR
# The saved input sequence is replayed on the miter of the two scopes, and
# the check passes only when it shows an output that differs. With
# SEARCH_SECONDS set, the prover also searches for a difference or a proof
# of equivalence for that long, and an undecided search fails.
set -euo pipefail
patch_file=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
reset_cycles=16

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work"/*

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
KIT_LIBS="$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(ls $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO}_RVT_SS_nldm_*.lib.gz | tr '\n' ' ')"
KIT_LIBS="$KIT_LIBS $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib"
RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export KIT_LIBS RTL_FILES

# Mutated top
patch -s -o "$work/flm_mutant.v" rtl/flm.v "$patch_file"

# Scope and single-clock model of each design
for design in gold mutant; do
  flm_v=rtl/flm.v
  [ $design = mutant ] && flm_v=$work/flm_mutant.v
  FLM_V=$flm_v SCOPE_JSON=$work/${design}_scope.json TMPDIR=/tmp timeout 600 \
    yosys -q -l "$work/${design}_scope.log" -c "$here/scope.tcl" > /dev/null 2>&1 \
    || { echo "FAIL scope of $design: $(grep -m1 ERROR "$work/${design}_scope.log")"; exit 1; }
  python3 "$here/proof_model.py" "$work/${design}_scope.json" "$work/${design}_model.json" $design $reset_cycles
done
cmp -s "$work/gold_model.init" "$work/mutant_model.init" \
  || { echo "FAIL the two scopes hold different registers"; exit 1; }

# Miter
(cd "$work" && TMPDIR=/tmp timeout 600 yosys -q -l miter.log -s "$here/miter.ys" > /dev/null 2>&1) \
  || { echo "FAIL miter: $(grep -m1 ERROR "$work/miter.log")"; exit 1; }
grep -E "^ +[0-9]+ +(cells|\\\$_FF_)" "$work/miter.stat" | sed 's/^ */miter: /'

# Replay of the saved input sequence
python3 "$here/counterexample.py" "$work/miter.ywa" "$work/trace.aiw"
(cd "$work" && timeout 300 yosys-witness aiw2yw trace.aiw miter.ywa trace.yw > witness.log 2>&1 \
  && TMPDIR=/tmp timeout 600 yosys -q -l replay.log -p "read_rtlil miter.il; sim -hdlname -r trace.yw -vcd trace.vcd" > /dev/null 2>&1) \
  || { echo "FAIL the replay did not run"; exit 1; }
python3 "$here/trace_report.py" "$work/trace.vcd" "$work/inputs.txt" | tee "$work/replay.txt"
grep -q "^first difference" "$work/replay.txt" || { echo "FAIL the saved sequence shows no difference"; exit 1; }

[ -n "${SEARCH_SECONDS:-}" ] || { echo "PASS the patched top differs from the RTL at the scope's ports"; exit 0; }

# Search by the prover
# Register correspondence first pairs the registers that the two designs
# share, then property-directed reachability runs on the rest.
start=$SECONDS
status=0
(cd "$work" && timeout $((SEARCH_SECONDS + 120)) yosys-abc -c \
  "read_aiger miter.aig; strash; &get; &scorr; &put; print_stats; pdr -T $SEARCH_SECONDS" > search.log 2>&1) || status=$?
elapsed=$((SECONDS - start))
if [ $status -eq 0 ] && grep -q "^Property proved" "$work/search.log"; then
  echo "FAIL the prover proves equivalence in ${elapsed} s, against the replay"
  exit 1
fi
frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$work/search.log" | head -1)
[ -n "$frame" ] || { echo "FAIL search undecided after ${elapsed} s: $(tail -1 "$work/search.log")"; exit 1; }
echo "PASS the prover finds a difference in frame $frame (${elapsed} s)"
