#!/usr/bin/env python3
"""Bad input for check_handoff_sdc: hand-off constraints whose evt_ready setup budget is 5 ps late."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pattern = r"^(set_input_delay )(-?[0-9.]+)( -clock \[get_clocks \{core_clk\}\] -max -add_delay \[get_ports \{evt_ready\}\])$"
if not re.search(pattern, text, re.M):
    sys.exit(f"no evt_ready budget in {source}")
text = re.sub(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 5.0:.3f}{match.group(3)}", text, flags=re.M)
open(target, "w").write(text)
print(f"wrote {target}: evt_ready setup budget 5 ps later")
