#!/usr/bin/env python3
"""Report where the two designs of a miter trace differ, and save the trace's inputs.

usage: trace_report.py TRACE.vcd INPUTS.txt
"""
import re
import sys

vcd_path, inputs_path = sys.argv[1:3]

# VCD reading
codes = {}
scopes = []
values = {}
steps = []
for line in open(vcd_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scopes.append(words[2])
    elif words[0] == "$upscope":
        scopes.pop()
    elif words[0] == "$var":
        name = ".".join(scopes[1:] + [words[4]])
        codes.setdefault(words[3], []).append(name)
    elif words[0].startswith("#"):
        if values:
            steps.append(dict(values))
    elif words[0][0] == "b":
        values[words[1]] = words[0][1:]
    elif words[0][0] in "01xz":
        values[words[0][1:]] = words[0][0]
steps.append(dict(values))

# The replay writes each cycle twice, at the clock's rise and fall
steps = steps[::2]
names = {name: code for code, listed in codes.items() for name in listed}

# Output pairs, which the miter names gold_PORT and gate_PORT
pairs = []
for name in sorted(names):
    match = re.fullmatch(r"gold_(.*)", name)
    if match and f"gate_{match.group(1)}" in names:
        pairs.append((match.group(1), names[name], names[f"gate_{match.group(1)}"]))
if not pairs:
    sys.exit("trace_report: no output pairs in the trace")

for cycle, step in enumerate(steps):
    differing = [(port, step.get(gold), step.get(gate)) for port, gold, gate in pairs if step.get(gold) != step.get(gate)]
    if differing:
        print(f"first difference in cycle {cycle}:")
        for port, gold, gate in differing[:8]:
            print(f"  {port}: RTL {gold}, mutant {gate}")
        break
else:
    print("trace_report: the trace shows no difference")

# Inputs by cycle, the start state apart
inputs = sorted((name, code) for name, code in names.items()
                if re.fullmatch(r"in_[^.]*", name) and name != "in_proof_init")
with open(inputs_path, "w") as table:
    for cycle, step in enumerate(steps):
        table.write(f"cycle {cycle}\n")
        for name, code in inputs:
            value = step.get(code, "x")
            if cycle == 0 or value != steps[cycle - 1].get(code, "x"):
                table.write(f"  {name[3:]} = {value}\n")
print(f"inputs of {len(steps)} cycles in {inputs_path}")
