"""The ECO's own targets against the layout it started from, from both layouts' check logs.

    python3 eco/compare_targets.py START_CHECKS ECO_CHECKS
"""
import glob
import os
import re
import sys

CLOCK_MARGIN_PS = 2.0
POWER_SHARE = 0.005


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clock_lines(folder):
    figures = {}
    for path in sorted(glob.glob(os.path.join(folder, "clock_trees_*.log"))):
        for line in open(path):
            found = re.match(r"(func|shift) (ss|tt|ff) (\S+)\s+sinks\s+(\d+) insertion\s+([\d.]+) skew\s+([\d.]+)", line)
            if found:
                mode, corner, clock, sinks, insertion, skew = found.groups()
                figures[(mode, corner, clock)] = (int(sinks), float(insertion), float(skew))
    if not figures:
        fail(f"no clock tree figures in {folder}")
    return figures


def figure(folder, name):
    path = os.path.join(folder, "power", "power.log")
    if not os.path.exists(path):
        fail(f"no idle power log {path}")
    values = [float(line.split()[2]) for line in open(path) if line.startswith(f"FIGURE {name} ")]
    if len(values) != 1:
        fail(f"{len(values)} figures {name} in {path}")
    return values[0]


start_folder, eco_folder = sys.argv[1:]
start = clock_lines(start_folder)
eco = clock_lines(eco_folder)
if set(start) != set(eco):
    fail(f"the logs hold other clocks or corners: {sorted(set(start) ^ set(eco))}")

failed = 0
print(f"{'mode corner clock':22} {'sinks':>13} {'insertion (ps)':>18} {'skew (ps)':>16}")
for key in sorted(start):
    (start_sinks, start_insertion, start_skew), (eco_sinks, eco_insertion, eco_skew) = start[key], eco[key]
    worse = eco_insertion > start_insertion + CLOCK_MARGIN_PS or eco_skew > start_skew + CLOCK_MARGIN_PS
    failed += worse
    print(f"{' '.join(key):22} {start_sinks:6} {eco_sinks:6} {start_insertion:8.1f} {eco_insertion:8.1f} "
          f"{start_skew:7.1f} {eco_skew:7.1f}  {'OVER' if worse else 'ok'}")

start_share = figure(start_folder, "idle_power_pct")
eco_share = figure(eco_folder, "idle_power_pct")
share_over = abs(eco_share - start_share) > POWER_SHARE * start_share
failed += share_over
print(f"idle share {start_share:.2f}% and {eco_share:.2f}% ({'OVER' if share_over else 'within'} "
      f"{100 * POWER_SHARE:.1f}% of the start's)")

if failed:
    fail(f"{failed} figures of the ECO past their target against the start")
print(f"PASS every clock within {CLOCK_MARGIN_PS} ps of the start's insertion and skew, idle share within "
      f"{100 * POWER_SHARE:.1f}%")
