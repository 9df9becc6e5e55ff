#!/usr/bin/env python3
"""Write a layout configuration's pin table from its outline.

  python3 flow/pin_table.py flow/flm/pins.txt flow/flm_compact/setup.tcl flow/flm_compact/pins.txt
"""

import argparse
import re
import sys

# M5 tracks run every 0.096 um, so pins move by whole tracks only.
TRACK_PITCH = 0.096

# The M9 straps of the core grid: 1.6 um wide on a 5.4 um pitch, VSS first,
# each with its centre inside the core.
STRAP_WIDTH = 1.6
STRAP_PITCH = 5.4
STRAP_START = {"VSS": 0.2, "VDD": 2.9}
STRAP_OVERHANG = 0.009


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(path, names, settings=None):
    """Values of plain 'set NAME NUMBER' lines, following 'source' of other settings."""
    settings = {} if settings is None else settings
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        source = re.match(r"^source\s+(\S+)\s*$", line)
        if source and source.group(1).startswith("flow/"):
            read_settings(source.group(1), names, settings)
            continue
        match = re.match(r"^set\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match and match.group(1) in names:
            settings[match.group(1)] = float(match.group(2))
    return settings


def outline(settings):
    core_width = settings["core_sites"] * settings["site_width"]
    core_height = settings["core_rows"] * settings["row_height"]
    margin = settings["core_margin"]
    return core_width + 2 * margin, core_height + 2 * margin, margin


def read_table(path, fail=fail):
    """Rows of a pin table as [name, direction, use, layer, x1, y1, x2, y2], and its lines."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 8:
            fail(f"cannot read line {number} of {path}: {line}")
        name, direction, use, layer = words[:4]
        try:
            x1, y1, x2, y2 = (float(word) for word in words[4:])
        except ValueError:
            fail(f"cannot read line {number} of {path}: {line}")
        rows.append([name, direction, use, layer, x1, y1, x2, y2])
    return rows, lines


def module_of(name):
    match = re.match(r"^(?:phy|rx_clk|rx_rst_n)([0-3])", name)
    return int(match.group(1)) if match else None


def shift_to_tracks(distance):
    return round(distance / TRACK_PITCH) * TRACK_PITCH


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("grade_table", help="pin table of the grade, which gives the order along each edge")
    parser.add_argument("settings", help="settings of the configuration, which give its outline")
    parser.add_argument("table", help="pin table written")
    parser.add_argument("--release", default="1.6")
    arguments = parser.parse_args()

    names = ("core_sites", "core_rows", "site_width", "row_height", "core_margin")
    grade = read_settings("flow/flm/setup.tcl", names)
    target = read_settings(arguments.settings, names)
    for settings, path in ((grade, "flow/flm/setup.tcl"), (target, arguments.settings)):
        missing = [name for name in names if name not in settings]
        if missing:
            fail(f"{path} sets no {' '.join(missing)}")
    grade_width, grade_height, _ = outline(grade)
    width, height, margin = outline(target)
    grade_slice = (grade_width - 2 * margin) / 4
    slice_width = (width - 2 * margin) / 4

    rows, _ = read_table(arguments.grade_table)
    written = []

    # Signal pins
    # South pins keep their place against their module's slice centre, north
    # pins against the die centre, each moved by whole tracks, so that the
    # order and spacing along each edge stay the grade's.
    for name, direction, use, layer, x1, y1, x2, y2 in rows:
        if use in ("power", "ground"):
            continue
        module = module_of(name)
        if module is not None:
            if y1 > 1.0:
                fail(f"{name} of module {module} is not on the south edge of {arguments.grade_table}")
            shift = shift_to_tracks((module + 0.5) * (slice_width - grade_slice))
            slice_x0 = margin + module * slice_width
            new_x1, new_x2 = x1 + shift, x2 + shift
            if new_x1 < slice_x0 or new_x2 > slice_x0 + slice_width:
                fail(f"{name} at {new_x1:.3f} lies outside module {module}'s slice")
            new_y1, new_y2 = y1, y2
        else:
            if y2 < grade_height - 1.0:
                fail(f"{name} is not on the north edge of {arguments.grade_table}")
            shift = shift_to_tracks((width - grade_width) / 2)
            new_x1, new_x2 = x1 + shift, x2 + shift
            new_y1, new_y2 = y1 + height - grade_height, y2 + height - grade_height
            if new_x1 < margin or new_x2 > width - margin:
                fail(f"{name} at {new_x1:.3f} lies outside the core's width")
        written.append([name, direction, use, layer, new_x1, new_y1, new_x2, new_y2])

    # Order along each edge
    for edge in ("south", "north"):
        on_edge = [row for row in written if (row[5] < 1.0) == (edge == "south")]
        before = [row[0] for row in sorted(rows, key=lambda row: row[4]) if any(row[0] == other[0] for other in on_edge)]
        after = [row[0] for row in sorted(on_edge, key=lambda row: row[4])]
        if before != after:
            fail(f"the order of the {edge} pins changed")
        positions = sorted(row[4] for row in on_edge)
        grade_positions = sorted(row[4] for row in rows if row[0] in after)
        closest = min(second - first for first, second in zip(grade_positions, grade_positions[1:]))
        if any(second - first < closest - 1e-6 for first, second in zip(positions, positions[1:])):
            fail(f"two {edge} pins stand closer than the grade's {closest:.3f} um")

    # Power straps
    core_x0, core_x1 = margin, width - margin
    for net, use in (("VDD", "power"), ("VSS", "ground")):
        x = core_x0 + STRAP_START[net]
        while x + STRAP_WIDTH / 2 <= core_x1:
            written.append([net, "inout", use, "M9", x, margin - STRAP_OVERHANG, x + STRAP_WIDTH,
                            height - margin + STRAP_OVERHANG])
            x += STRAP_PITCH

    signals = sum(1 for row in written if row[2] == "signal")
    with open(arguments.table, "w") as table:
        table.write(f"# Generated by python3 flow/pin_table.py {arguments.grade_table} {arguments.settings} "
                    f"{arguments.table} for the outline of release {arguments.release}; do not edit\n")
        table.write(f"# {signals} pins, one row a shape: name direction use layer x1 y1 x2 y2 (um)\n")
        for name, direction, use, layer, x1, y1, x2, y2 in written:
            table.write(f"{name} {direction} {use} {layer} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}\n")
    print(f"{arguments.table}: {signals} signal pins, {len(written) - signals} strap rows, "
          f"die {width:.3f} x {height:.3f} um")


if __name__ == "__main__":
    main()
