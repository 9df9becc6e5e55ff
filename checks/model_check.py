#!/usr/bin/env python3
"""Compare a timing model's port figures with the block's own, as model_check.tcl wrote them."""

import bisect
import re
import sys

# A figure passes within 2% of the block's own or 5 ps, whichever is larger.
SHARE = 0.02
FLOOR = 5.0

# Capture period of each port group (ps). The resets carry no input delay
# and are bounded by their 500 ps set_max_delay instead.
PERIODS = {
    "func": {"phy0": 1000, "phy1": 1000, "phy2": 1000, "phy3": 1000, "evt": 625, "reg": 10000,
             "scan": 625, "reset": 500},
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def group(port):
    if port.startswith("phy"):
        return port[:4]
    if port.startswith("evt_"):
        return "evt"
    if port.startswith("reg_"):
        return "reg"
    if "rst_n" in port:
        return "reset"
    if port.startswith("scan_in") or port.startswith("scan_out"):
        return "scan"
    if port in ("scan_en", "test_mode"):
        return "test"
    if re.fullmatch(r"rx_clk\d|core_clk|cfg_clk", port):
        return "clock_pins"
    fail(f"port {port} belongs to no group")


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 3:
            fail(f"cannot read {path}: {line}")
        port, kind, value = words
        if value == "INF":
            figures[(port, kind)] = None
            continue
        try:
            number = float(value)
        except ValueError:
            fail(f"cannot read {path}: {line}")
        figures[(port, kind)] = number if abs(number) < 1e20 else None
    if not figures:
        fail(f"no figures in {path}")
    return figures


def read_clock_trees(path):
    """{(port, min|max): (index, values)} of the rising clock tree arcs."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    trees = {}
    for pin in re.finditer(r'\n    pin\("(\w+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", body)
            table = re.search(r'cell_rise\((\w+)\)\s*\{(.*?)\}', body, re.S)
            if not kind or not table:
                continue
            own_index = re.search(r'index_1\("([^"]*)"\)', table.group(2))
            if own_index:
                index = [float(value) for value in own_index.group(1).split(",")]
            elif table.group(1) in templates:
                index = templates[table.group(1)]
            else:
                fail(f"no index for the clock tree table of {pin.group(1)} in {path}")
            values = re.search(r'values\("([^"]*)"\)', table.group(2))
            if not values:
                fail(f"cannot read the clock tree table of {pin.group(1)} in {path}")
            trees[(pin.group(1), kind.group(1))] = (index, [float(value) for value in values.group(1).split(",")])
    return trees


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    y0, y1 = values[at - 1], values[at]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def main():
    if len(sys.argv) != 6:
        fail("usage: model_check.py MODE CORNER BLOCK_FIGURES MODEL_FIGURES MODEL_LIB")
    mode, corner, block_path, model_path, lib_path = sys.argv[1:]
    block = read_figures(block_path)
    model = read_figures(model_path)
    trees = read_clock_trees(lib_path)
    name = f"flm_{mode}_{corner}"
    worst = {}
    problems = []

    def record(key, difference, basis, text):
        tolerance = max(SHARE * abs(basis), FLOOR)
        excess = abs(difference) - tolerance
        if key not in worst or excess > worst[key][0]:
            worst[key] = (excess, difference, tolerance, text)

    # Port figures
    for (port, kind), expected in sorted(block.items()):
        if kind.startswith("insertion") or kind == "port_slew":
            continue
        label = group(port)
        if (port, kind) not in model:
            problems.append(f"{name}: no {kind} figure of {port} from the model")
            continue
        found = model[(port, kind)]
        if expected is None and found is None:
            worst.setdefault((label, kind), (-FLOOR, 0.0, FLOOR, "untimed in both"))
            continue
        if expected is None or found is None:
            side = "model" if expected is None else "block"
            problems.append(f"{name}: {port} {kind} is timed only in the {side}")
            record((label, kind), float("inf"), 0.0, f"{port} timed only in the {side}")
            continue
        period = 5000 if mode == "shift" else PERIODS[mode].get(label, 0)
        basis = period - expected if kind == "required_setup" else expected
        record((label, kind), found - expected, basis, f"{port} model {found:.1f} block {expected:.1f}")

    # Clock insertion
    for (port, kind), expected in sorted(block.items()):
        if not kind.startswith("insertion"):
            continue
        side = kind.split("_")[1]
        slew = model.get((port, "clock_slew"))
        arrival = model.get((port, "clock_arrival"))
        if (port, side) not in trees or slew is None or arrival is None:
            problems.append(f"{name}: no {side}_clock_tree_path of {port} in the model")
            record((f"insertion {port}", side), float("inf"), 0.0, "no clock tree arc")
            continue
        if expected is None:
            problems.append(f"{name}: no clock arrival at the registers of {port} in the block")
            continue
        found = arrival + interpolate(*trees[(port, side)], slew)
        record((f"insertion {port}", side), found - expected, expected,
               f"model {found:.1f} block {expected:.1f}, clock slew {slew:.1f} ps at the model's pin "
               f"and {block.get((port, 'port_slew')) or 0:.1f} ps at the block's")

    failed = bool(problems)
    for (label, kind), (excess, difference, tolerance, text) in sorted(worst.items()):
        verdict = "over" if excess > 0 else "ok"
        failed = failed or excess > 0
        print(f"{name} {label:16s} {kind:15s} worst difference {difference:8.1f} ps, tolerance {tolerance:5.1f}: {verdict} ({text})")
    for problem in problems[:10]:
        print(f"FAIL {problem}")
    if failed:
        print(f"FAIL model {name}: figures over the tolerance of max({100 * SHARE:.0f}%, {FLOOR:.0f} ps)")
        sys.exit(1)
    print(f"PASS model {name}: every port group within max({100 * SHARE:.0f}%, {FLOOR:.0f} ps) of the block")


if __name__ == "__main__":
    main()
