"""Bad ECO check logs for eco/compare_targets.py: the core tree at SS 3 ps later.

    python3 tests/cases/eco_targets_late_tree.py ECO_CHECKS OUT
"""
import os
import re
import shutil
import sys

source, out = sys.argv[1:]
shutil.rmtree(out, ignore_errors=True)
os.makedirs(os.path.join(out, "power"))
shutil.copy(os.path.join(source, "power", "power.log"), os.path.join(out, "power"))
changed = 0
for name in os.listdir(source):
    if name.startswith("clock_trees_") and name.endswith(".log"):
        text = open(os.path.join(source, name)).read()
        if name.endswith("_ss.log"):
            text, count = re.subn(r"^(func ss core\s+sinks\s+\d+ insertion\s+)([\d.]+)",
                                  lambda m: m.group(1) + f"{float(m.group(2)) + 3.0:6.1f}", text, flags=re.M)
            changed += count
        open(os.path.join(out, name), "w").write(text)
if changed != 1:
    sys.exit(f"{changed} core lines changed, not 1")
