#!/usr/bin/env python3
"""Hold the block's LEF abstract to its final DEF and its pins to the committed assignment."""

import os
import re
import sys

TOLERANCE = 0.001
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
GRID_LAYERS = ["M8", "M9"]
SAMPLE_PITCH = 2.0
MIN_COVER = 0.99
FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
PIN_TABLE = os.path.join(FLOW_DIR, "flm", "pins.txt")
sys.path.insert(0, FLOW_DIR)
from pin_table import read_table  # noqa: E402


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"no MACRO {macro} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        fail(f"ORIGIN {origin.group(1)} {origin.group(2)} in {path}; the check expects 0 0")

    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"\bUSE\s+(\S+)\s*;", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": shapes(pin_body, 1.0, path, name),
        }

    obstructions = []
    for block in re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        obstructions += shapes(block.group(1), 1.0, path, "OBS")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(text, scale, path, owner):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 5:
                fail(f"cannot read a shape of {owner} in {path}: {line.strip()}")
            x1, y1, x2, y2 = (float(word) * scale for word in words[-4:])
            found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"{words[0]} in {owner} of {path}, which the check does not read")
    return found


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orientation]


def read_def(path):
    units = None
    die = None
    pins = {}
    layers = set()
    section = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4 or numbers[0] != 0 or numbers[1] != 0:
                    fail(f"the check expects a rectangular die from the origin: {line.strip()}")
                die = (numbers[2] / units, numbers[3] / units)
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "NETS", "SPECIALNETS"):
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"direction": None, "ports": [], "shapes": []}
                    pins[words[1]] = pin
                    if "DIRECTION" in words:
                        pin["direction"] = words[words.index("DIRECTION") + 1]
                elif words[:2] == ["+", "PORT"]:
                    pin["ports"].append([])
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    pin["ports"][-1].append((words[2], numbers[-4:]))
                elif words[:2] in (["+", "PLACED"], ["+", "FIXED"]):
                    x, y = (float(word) for word in re.findall(r"-?\d+", line)[:2])
                    orientation = words[-2] if words[-1] == ";" else words[-1]
                    for layer, (x1, y1, x2, y2) in pin["ports"][-1]:
                        ax, ay = orient(x1, y1, orientation)
                        bx, by = orient(x2, y2, orientation)
                        pin["shapes"].append((layer, (min(ax, bx) + x) / units, (min(ay, by) + y) / units,
                                              (max(ax, bx) + x) / units, (max(ay, by) + y) / units))
            elif section in ("NETS", "SPECIALNETS"):
                for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", line):
                    layers.add(match.group(1))
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"pin {name} has no placed shape in {path}")
    return die, pins, layers


def read_assignment(path):
    rows, lines = read_table(path, fail)
    release = re.search(r"of release (\S+)", lines[0]) if lines else None
    if not release:
        fail(f"{path} does not begin with the line that names its release")
    pins = {}
    for name, direction, use, layer, x1, y1, x2, y2 in rows:
        pin = pins.setdefault(name, {"direction": direction.upper(), "use": use.upper(), "shapes": []})
        pin["shapes"].append((layer, x1, y1, x2, y2))
    if not pins:
        fail(f"no pins in {path}")
    return release.group(1), pins


def describe(shape):
    return f"{shape[0]} ({shape[1]:.3f} {shape[2]:.3f}) ({shape[3]:.3f} {shape[4]:.3f})"


def side(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    sides = []
    if abs(x1) <= TOLERANCE:
        sides.append("west")
    if abs(x2 - width) <= TOLERANCE:
        sides.append("east")
    if abs(y1) <= TOLERANCE:
        sides.append("south")
    if abs(y2 - height) <= TOLERANCE:
        sides.append("north")
    return "+".join(sides) if sides else "inside"


def same_shape(first, second):
    return first[0] == second[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(first[1:], second[1:]))


def cover(rectangles, width, height):
    columns = int(width / SAMPLE_PITCH)
    rows = int(height / SAMPLE_PITCH)
    buckets = {}
    for x1, y1, x2, y2 in rectangles:
        for row in range(max(0, int(y1 / SAMPLE_PITCH) - 1), min(rows, int(y2 / SAMPLE_PITCH) + 1) + 1):
            buckets.setdefault(row, []).append((x1, y1, x2, y2))
    inside = 0
    for row in range(rows):
        y = (row + 0.5) * SAMPLE_PITCH
        candidates = [rect for rect in buckets.get(row, []) if rect[1] <= y <= rect[3]]
        for column in range(columns):
            x = (column + 0.5) * SAMPLE_PITCH
            if any(rect[0] <= x <= rect[2] for rect in candidates):
                inside += 1
    return inside / (columns * rows)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: abstract_check.py LEF DEF [PIN_TABLE]")
    lef_path, def_path = sys.argv[1:3]
    table_path = sys.argv[3] if len(sys.argv) == 4 else PIN_TABLE
    size, lef_pins, obstructions = read_lef(lef_path, "flm")
    die, def_pins, def_layers = read_def(def_path)
    release, assigned = read_assignment(table_path)
    failed = []

    # Outline
    width, height = die
    line = f"outline: LEF SIZE {size[0]:.3f} BY {size[1]:.3f}, DEF DIEAREA {width:.3f} BY {height:.3f}"
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        failed.append(line)
    print(line)

    # Pins
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    for name in missing[:5]:
        failed.append(f"pin {name} of the DEF is not in the LEF")
    for name in extra[:5]:
        failed.append(f"pin {name} of the LEF is not in the DEF")
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = def_pins[name]
        found = lef_pins[name]
        if expected["direction"] != found["direction"]:
            failed.append(f"pin {name}: direction {found['direction']} in the LEF, {expected['direction']} in the DEF")
        unmatched = [shape for shape in expected["shapes"] if not any(same_shape(shape, other) for other in found["shapes"])]
        surplus = [shape for shape in found["shapes"] if not any(same_shape(shape, other) for other in expected["shapes"])]
        if unmatched or surplus:
            shape = (unmatched or surplus)[0]
            where = "DEF shape without a LEF twin" if unmatched else "LEF shape without a DEF twin"
            failed.append(f"pin {name}: {where}, {shape[0]} ({shape[1]:.3f} {shape[2]:.3f}) ({shape[3]:.3f} {shape[4]:.3f})")
        for shape in expected["shapes"]:
            key = (side(shape, width, height), shape[0], expected["direction"])
            sides[key] = sides.get(key, 0) + 1
    for (edge, layer, direction), count in sorted(sides.items()):
        print(f"pin shapes: {count:5d} {direction:6s} on {layer}, {edge} edge")
    print(f"pins: {len(def_pins)} in the DEF, {len(lef_pins)} in the LEF, {len(missing)} missing, {len(extra)} extra")

    # Pin assignment
    # The pins are frozen at the released abstract, so every pin of the LEF,
    # power straps included, must match its rows in the table shape for shape.
    unassigned = sorted(set(lef_pins) - set(assigned))
    absent = sorted(set(assigned) - set(lef_pins))
    moved = []
    for name in sorted(set(lef_pins) & set(assigned)):
        expected = assigned[name]
        found = lef_pins[name]
        if (found["direction"] or "").upper() != expected["direction"]:
            failed.append(f"pin {name}: direction {found['direction']} in the LEF, {expected['direction']} in release {release}")
        if (found["use"] or "").upper() != expected["use"]:
            failed.append(f"pin {name}: use {found['use']} in the LEF, {expected['use']} in release {release}")
        unmatched = [shape for shape in expected["shapes"] if not any(same_shape(shape, other) for other in found["shapes"])]
        surplus = [shape for shape in found["shapes"] if not any(same_shape(shape, other) for other in expected["shapes"])]
        if unmatched or surplus or len(found["shapes"]) != len(expected["shapes"]):
            moved.append(name)
            if len(moved) <= 10 and unmatched and surplus:
                failed.append(f"pin {name} moved from release {release}: {describe(unmatched[0])} there, "
                              f"{describe(surplus[0])} in the LEF")
            elif len(moved) <= 10:
                failed.append(f"pin {name} has {len(found['shapes'])} shapes in the LEF, "
                              f"{len(expected['shapes'])} in release {release}")
    if len(moved) > 10:
        failed.append(f"{len(moved) - 10} further pins moved from release {release}")
    for name in unassigned[:5]:
        failed.append(f"pin {name} of the LEF has no row in {table_path}")
    for name in absent[:5]:
        failed.append(f"pin {name} of release {release} is not in the LEF")
    print(f"pin assignment of release {release}: {len(assigned)} pins, {len(moved)} moved, "
          f"{len(absent)} missing from the LEF, {len(unassigned)} not assigned")

    # Obstructions
    used = sorted(set(SIGNAL_LAYERS) | (def_layers & set(GRID_LAYERS)), key=lambda name: int(name[1:]))
    pin_shapes = [shape for pin in lef_pins.values() for shape in pin["shapes"]]
    for layer in used:
        rectangles = [shape[1:] for shape in obstructions + pin_shapes if shape[0] == layer]
        share = cover(rectangles, width, height) if rectangles else 0.0
        line = f"obstruction: {layer} covers {100 * share:.1f}% of the outline with the pin shapes"
        print(line)
        if share < MIN_COVER:
            failed.append(line)
    print(f"routing layers in the DEF: {' '.join(sorted(def_layers, key=lambda name: int(name[1:])))}")

    for line in failed:
        print(f"FAIL {line}")
    if failed:
        print(f"FAIL abstract: {len(failed)} differences from the DEF or the pin assignment")
        sys.exit(1)
    print(f"PASS abstract: outline, pins and obstructions match the DEF, pins match release {release}")


if __name__ == "__main__":
    main()
