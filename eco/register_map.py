"""Spare flip-flops of the ECO and the patched synthesis's names of their registers.

    python3 eco/register_map.py ECO_REPORT SYNTH_NETLIST
prints INSTANCE=NAME pairs for the equivalence run.
"""
import re
import sys

report, netlist = sys.argv[1:]
names = re.findall(r"^\s*\w+\s+\\(\S+)\s*\(", open(netlist).read(), re.M)
pairs = []
for line in open(report):
    found = re.match(r"(u_capture\d) trigger taken: register (\S+) on", line)
    if not found:
        continue
    matches = [name for name in names if name.startswith(f"{found.group(1)}.trigger_taken$")]
    if len(matches) != 1:
        sys.exit(f"register_map.py: {len(matches)} registers {found.group(1)}.trigger_taken in {netlist}")
    pairs.append(f"{found.group(2)}={matches[0]}")
if len(pairs) != 2:
    sys.exit(f"register_map.py: {len(pairs)} new registers in {report}, not 2")
print(" ".join(pairs))
