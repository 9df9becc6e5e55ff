#!/usr/bin/env python3
"""Bad input for check_models: a model whose phy0_valid setup arc is 30 ps too short."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pin = re.search(r'\n    pin\("phy0_valid"\)\s*\{.*?\n    \}', text, re.S).group(0)
setup = re.search(r"timing_type : setup_rising;.*?\n      \}", pin, re.S).group(0)


def lower(match):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - 30.0:.2f}", match.group(0))


shifted = re.sub(r"values\(.*?\);", lower, setup, flags=re.S)
open(target, "w").write(text.replace(pin, pin.replace(setup, shifted)))
print(f"wrote {target}: phy0_valid setup constraints 30 ps lower")
