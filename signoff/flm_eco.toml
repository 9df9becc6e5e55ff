include = ["signoff/flm.limits.toml", "signoff/flm_block.toml"]

# Revision 0x02, a metal-only ECO on the routed 1.1 layout. make eco_source
# writes the patched sources and their design description into the ECO's
# folder, make eco_synth synthesizes them, and make eco builds the layout.
design = "$eco/source/design.json"

[vars]
build = "build/flm"
eco = "build/flm_eco"

[files]
synth = "$eco/synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[frozen]
start = "$build/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "revision 0x02 is a metal-only change: spare cells that stay in place take the new function, the revision bits move to their other tie cells, and only wires and vias differ"

# Views of the ECO layout, the released ones: make eco_views builds them and
# make eco_release_views copies them into views/.
[[rebuilt]]
committed = "views/flm.lef"
built = "$eco/views/flm.lef"

[[rebuilt]]
committed = "views/flm_*.lib"
built = "$eco/views/flm_*.lib"

[[rebuilt]]
committed = "views/flm_*.sdc"
built = "$eco/views/flm_*.sdc"

# Targets of the ECO: a metal-only change that keeps the 1.1 margins, and
# full-load power within 0.5% of 1.1's 231.0 mW (sign-off run 16). The clock,
# idle share and spare reach targets are the project's own checks.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "router_violations"
max = 0

[[goal]]
figure = "drc_violations"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "power_mw"
min = 229.845
max = 232.155
