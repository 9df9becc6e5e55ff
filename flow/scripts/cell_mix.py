#!/usr/bin/env python3
"""Threshold-voltage and drive-strength mix of the standard cells in a netlist.

Usage: cell_mix.py NETLIST.v [CELL.lef ...]
"""

import collections
import re
import sys

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"\s*\w+_ASAP7_75t_\w+\s")
INSTANCE = re.compile(r"\s*((\w+)_ASAP7_75t_(R|L|SL))\s+(\S+)\s*\(")
DRIVE = re.compile(r"x(p?\d+(?:p\d+)?)(?:f|DC|_\w+)?$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def drive_of(base):
    match = DRIVE.search(base)
    if not match:
        return None
    return "x" + match.group(1)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_mix.py NETLIST.v [CELL.lef ...]")
    areas = lef_areas(sys.argv[2:])
    by_flavour = collections.Counter()
    area_by_flavour = collections.Counter()
    by_drive = collections.Counter()
    spares = 0
    with open(sys.argv[1]) as netlist:
        for number, line in enumerate(netlist, 1):
            if not KIT_CELL.match(line):
                continue
            match = INSTANCE.match(line)
            if not match:
                sys.exit("cannot read line %d: %s" % (number, line.strip()))
            master, base, flavour, name = match.groups()
            if PHYSICAL.match(base):
                continue
            if name.lstrip("\\").startswith("spare_"):
                spares += 1
                continue
            drive = drive_of(base)
            if drive is None:
                sys.exit("no drive strength in %s (line %d)" % (master, number))
            by_flavour[FLAVOURS[flavour]] += 1
            by_drive[drive] += 1
            if areas:
                if master not in areas:
                    sys.exit("no LEF size for %s" % master)
                area_by_flavour[FLAVOURS[flavour]] += areas[master]
    total = sum(by_flavour.values())
    if total == 0:
        sys.exit("no standard cells in %s" % sys.argv[1])
    print("cells %d (spares %d left out)" % (total, spares))
    for flavour in ("LVT", "RVT", "SLVT"):
        line = "vt %-4s %6d %5.1f%%" % (flavour, by_flavour[flavour], 100.0 * by_flavour[flavour] / total)
        if areas:
            line += " area %9.1f um2" % area_by_flavour[flavour]
        print(line)
    for drive, count in sorted(by_drive.items(), key=lambda item: -item[1]):
        print("drive %-6s %6d %5.1f%%" % (drive, count, 100.0 * count / total))


if __name__ == "__main__":
    main()
