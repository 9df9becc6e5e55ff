"""Bad ECO netlist for eco/compare_cones.py: direction 0's read gate of
CAP_STATUS[25] takes direction 1's trigger-taken bit.

    python3 tests/cases/eco_cones_crossed_read.py ECO_NETLIST ECO_REPORT OUT
"""
import re
import sys

netlist, report, out = sys.argv[1:]
gates = {}
for line in open(report):
    found = re.match(r"(u_capture\d) trigger taken: register \S+ on \S+, gates ([^,]+(?:, [^,]+)*?), reset", line)
    if found:
        gates[found.group(1)] = found.group(2).split(", ")
read_gate = gates["u_capture0"][-1]
text = open(netlist).read()
pattern = re.compile(r"(\b" + re.escape(read_gate) + r"\s*\(.*?\.A2\()u_capture0_trigger_taken_n(\))", re.S)
text, count = pattern.subn(r"\1u_capture1_trigger_taken_n\2", text)
if count != 1:
    sys.exit(f"read gate {read_gate} not found with its A2 pin")
open(out, "w").write(text)
