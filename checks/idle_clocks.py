#!/usr/bin/env python3
"""Rising edges at every macro clock pin in the workload's idle and busy windows"""

import os
import re
import sys

SCOPE = ("idle_power_tb", "bench", "dut")
CLOCK_PINS = {"fakeram_256x128": ("clk",), "fakeregfile_64x64": ("rclk", "wclk")}
MACRO_COUNT = {"fakeram_256x128": 24, "fakeregfile_64x64": 16}
GROUP_COUNT = 14
GROUP_PINS = 4
UNIT_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
TOLERANCE_NS = 0.001


class CheckError(Exception):
    pass


def group_of(instance, pin):
    match = re.match(r"u_mirror(\d+)\.g_bank\[(\d+)\]\.", instance)
    if match:
        return f"mirror{match[1]} bank{match[2]}"
    match = re.match(r"u_capture(\d+)\.", instance)
    if match:
        return f"capture{match[1]}"
    match = re.match(r"u_buffer(\d+)\.", instance)
    if match:
        return f"buffer{match[1]} " + ("read" if pin == "rclk" else "write")
    raise CheckError(f"macro {instance} is in none of the gated groups")


def macro_pins(netlist):
    pattern = re.compile(r"\s*(" + "|".join(CLOCK_PINS) + r")\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    found = {cell: 0 for cell in CLOCK_PINS}
    pins = []
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if not match:
                continue
            cell, instance = match.groups()
            instance = instance.lstrip("\\")
            found[cell] += 1
            for pin in CLOCK_PINS[cell]:
                pins.append((group_of(instance, pin), instance, pin))

    for cell, count in MACRO_COUNT.items():
        if found[cell] != count:
            raise CheckError(f"{found[cell]} instances of {cell} in {netlist}, expected {count}")
    groups = {}
    for group, _, _ in pins:
        groups[group] = groups.get(group, 0) + 1
    if len(groups) != GROUP_COUNT or any(size != GROUP_PINS for size in groups.values()):
        raise CheckError(f"macro groups {groups}, expected {GROUP_COUNT} of {GROUP_PINS} pins")
    return pins


def windows(log):
    figures = {}
    passed = failed = False
    with open(log) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = float(fields[2])
            passed |= line.startswith("BENCH PASS")
            failed |= "BENCH FAIL" in line
    if not passed or failed:
        raise CheckError(f"the workload run in {log} does not pass")
    result = {}
    for window in ("idle", "busy"):
        try:
            result[window] = (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"])
        except KeyError:
            raise CheckError(f"no {window} window in {log}")
        if result[window][0] >= result[window][1]:
            raise CheckError(f"the {window} window in {log} is empty")
    return result


def rising_edges(vcd, pins, start_ns, end_ns):
    """Edges per pin, after the values dumped at the window's start"""
    with open(vcd) as text:
        # Header
        stack = []
        codes = {}
        timescale = []
        keyword = None
        header_lines = 0
        for line in text:
            header_lines += 1
            tokens = line.split()
            if keyword == "$timescale":
                timescale += [token for token in tokens if token != "$end"]
                if "$end" in tokens:
                    keyword = None
                continue
            if not tokens:
                continue
            if tokens[0] == "$timescale":
                timescale = [token for token in tokens[1:] if token != "$end"]
                keyword = None if "$end" in tokens else "$timescale"
            elif tokens[0] == "$scope":
                stack.append(tokens[2])
            elif tokens[0] == "$upscope":
                stack.pop()
            elif tokens[0] == "$var" and len(stack) == len(SCOPE) + 1 and tuple(stack[:-1]) == SCOPE:
                if tokens[4] in CLOCK_PINS["fakeram_256x128"] + CLOCK_PINS["fakeregfile_64x64"]:
                    if tokens[2] != "1":
                        raise CheckError(f"{stack[-1]}/{tokens[4]} in {vcd} is {tokens[2]} bits wide")
                    codes[(stack[-1], tokens[4])] = tokens[3]
            elif tokens[0] == "$enddefinitions":
                break
        else:
            raise CheckError(f"{vcd} has no end of definitions")

        match = re.fullmatch(r"(1|10|100)([munpf]?s)", "".join(timescale))
        if not match:
            raise CheckError(f"cannot read the timescale of {vcd}")
        unit_ns = int(match[1]) * UNIT_NS[match[2]]

        missing = [f"{instance}/{pin}" for _, instance, pin in pins if (instance, pin) not in codes]
        if missing:
            raise CheckError(f"{len(missing)} macro clock pins not found in {vcd}, first {missing[0]}")
        wanted = {codes[(instance, pin)]: f"{instance}/{pin}" for _, instance, pin in pins}

        # Value changes
        values = {}
        edges = dict.fromkeys(wanted, 0)
        first = last = None
        for number, line in enumerate(text, header_lines + 1):
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                last = int(line[1:])
                if first is None:
                    first = last
            elif head in "01xzXZ":
                code = line[1:]
                if code in wanted:
                    if head not in "01":
                        raise CheckError(f"{wanted[code]} in {vcd} is unknown at #{last}")
                    if values.get(code) == "0" and head == "1":
                        edges[code] += 1
                    values[code] = head
            elif head in "bBrR":
                if len(line.split()) != 2:
                    raise CheckError(f"cannot read line {number} of {vcd}: {line[:60]}")
            elif line == "$end" or line.startswith("$dump") or line.startswith("$comment"):
                continue
            else:
                raise CheckError(f"cannot read line {number} of {vcd}: {line[:60]}")

    if first is None:
        raise CheckError(f"{vcd} holds no value changes")
    if abs(first * unit_ns - start_ns) > TOLERANCE_NS or abs(last * unit_ns - end_ns) > TOLERANCE_NS:
        raise CheckError(f"{vcd} spans {first * unit_ns:.3f} to {last * unit_ns:.3f} ns, "
                         f"not the window {start_ns} to {end_ns} ns")
    if len(values) != len(wanted):
        raise CheckError(f"{vcd} gives no value for {len(wanted) - len(values)} macro clock nets")
    return {(instance, pin): edges[codes[(instance, pin)]] for _, instance, pin in pins}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: checks/idle_clocks.py NETLIST RUN_DIR")
    netlist, run = sys.argv[1:]
    log = os.path.join(run, "workload.log")

    pins = macro_pins(netlist)
    spans = windows(log)
    print("idle {} to {} ns, busy {} to {} ns".format(*spans["idle"], *spans["busy"]))

    # A dump older than the workload run is left from an earlier netlist.
    counts = {}
    for window in ("idle", "busy"):
        vcd = os.path.join(run, f"{window}.vcd")
        if not os.path.exists(vcd):
            raise CheckError(f"no activity file {vcd}")
        if os.path.getmtime(vcd) < os.path.getmtime(log):
            raise CheckError(f"{vcd} is older than the workload run in {log}")
        counts[window] = rising_edges(vcd, pins, *spans[window])

    # Report by group
    groups = {}
    for group, instance, pin in pins:
        groups.setdefault(group, []).append((instance, pin))
    print(f"{'group':16}{'pins':10}{'idle edges':>12}{'toggling':>10}{'busy edges':>12}")
    for group in sorted(groups):
        members = groups[group]
        idle = [counts["idle"][member] for member in members]
        busy = sum(counts["busy"][member] for member in members)
        toggling = sum(1 for count in idle if count)
        pin_name = "/".join(sorted({pin for _, pin in members}))
        print(f"{group:16}{f'{len(members)} {pin_name}':10}{sum(idle):>12}{toggling:>10}{busy:>12}")

    idle_total = sum(counts["idle"].values())
    toggling = [member for member, count in counts["idle"].items() if count]
    print(f"FIGURE idle_macro_clock_edges {idle_total}")
    print(f"FIGURE busy_macro_clock_edges {sum(counts['busy'].values())}")
    if toggling:
        by_pin = {}
        for _, pin in toggling:
            by_pin[pin] = by_pin.get(pin, 0) + 1
        summary = ", ".join(f"{count} {pin}" for pin, count in sorted(by_pin.items()))
        print(f"FAIL idle clocks: {len(toggling)} of {len(pins)} macro clock pins toggle in the idle window ({summary})")
        return 1
    print(f"PASS idle clocks: no edge at any of the {len(pins)} macro clock pins in the idle window")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL idle clocks: {error}")
        sys.exit(1)
