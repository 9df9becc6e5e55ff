#!/usr/bin/env bash
# Equivalence of a netlist against the RTL: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR THREADS RTL_FILES...
# The checker refuses links and inputs in its working folder, so it runs in the
# real path of WORK_DIR with its inputs one folder below.
set -euo pipefail
netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
threads=$4
shift 4
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

libs=()
for vt in L R SL; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz | head -1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeregfile_64x64.lib")
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

gatesyn ref --top flm "${lib_args[@]}" --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"

# EQUIV_RENAME="INSTANCE=NAME ..." gives flip-flops of the netlist's copy the
# reference's register names, for those that an ECO took from spare cells.
for pair in ${EQUIV_RENAME:-}; do
  python3 - "$work/in/net.v" "${pair%%=*}" "${pair#*=}" <<'RENAME'
import re
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
text, count = re.subn(r"(?m)^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", lambda m: m.group(1) + "\\" + new + " " + m.group(2), text)
if count != 1:
    sys.exit(f"equiv.sh: {count} cells named {old} in the netlist")
open(path, "w").write(text)
RENAME
done
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'flm'
verilog_design2_top: 'flm'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'cfg_clk']
control_rule: off
constants: {test_mode: 0, scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
cd "$root"
exit $status
