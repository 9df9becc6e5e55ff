#!/usr/bin/env python3
"""Bad input for check_abstract: the abstract with core_clk's use changed, which the pin assignment does not allow."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pin = re.search(r"\n  PIN core_clk\n.*?\n  END core_clk\n", text, re.S).group(0)
changed = re.sub(r"USE (\w+) ;", lambda match: "USE " + ("SIGNAL" if match.group(1) == "CLOCK" else "CLOCK") + " ;", pin)
if changed == pin:
    sys.exit(f"no USE in core_clk of {source}")
open(target, "w").write(text.replace(pin, changed))
print(f"wrote {target}: use of core_clk changed")
