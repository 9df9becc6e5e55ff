#!/usr/bin/env python3
"""Bad input for check_abstract: the abstract with pin evt_valid moved 1.08 um east, off the DEF and the pin assignment."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pin = re.search(r"\n  PIN evt_valid\n.*?\n  END evt_valid\n", text, re.S).group(0)


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT  {x1 + 1.08:.3f} {y1:.3f} {x2 + 1.08:.3f} {y2:.3f} ;"


open(target, "w").write(text.replace(pin, re.sub(r"RECT\s+([-0-9. ]+?)\s*;", move, pin)))
print(f"wrote {target}: evt_valid moved 1.08 um east")
