#!/bin/sh
# Scan shift of the final netlist in the simulator
# usage: tools/scan_shift.sh NETLIST CELL_MODELS SCAN_CHAINS WORK_DIR [NETLIST_EDIT]
set -e
netlist=$1
cells=$2
chains=$3
work=$4
edit=$5
mkdir -p "$work"

# Bad case on a copy of the netlist
if [ -n "$edit" ]; then
  sed -f "$edit" "$netlist" > "$work/netlist_edit.v"
  if cmp -s "$netlist" "$work/netlist_edit.v"; then
    echo "FAIL $edit leaves the netlist unchanged"
    exit 1
  fi
  netlist=$work/netlist_edit.v
fi

# Flops outside the chains, forced by the testbench
awk -f checks/plain_flops.awk "$netlist" > "$work/plain_flops.svh"

poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify --timescale 1ns/1ps --top scan_shift_tb \
  +incdir+"$work" "$cells" macros/fakeram_256x128.v macros/fakeregfile_64x64.v "$netlist" \
  checks/scan_shift_tb.sv +chains="$chains" > "$work/scan_shift.log" 2>&1 || status=$?
grep -E "^(FIGURE|PASS|FAIL)|^(chain|plain flop) " "$work/scan_shift.log" || true
if [ "${status:-0}" -ne 0 ] || ! grep -q "^PASS" "$work/scan_shift.log"; then
  tail -5 "$work/scan_shift.log"
  exit 1
fi
