include = ["signoff/flm.limits.toml", "signoff/flm_block.toml"]
design = "design.json"

[vars]
build = "build/flm"
stage = "6_final"

[files]
synth = "$build/synth.v"
def = "$build/$stage.def"
gds = "$build/6_final.gds"

# Faults that only the RTL's assertions see: the bench's own pin-level bound
# passes a trigger record one cycle late, and no port shows a root gate held open.
[[fault]]
patch = "tests/faults/trigger_extra_stage.patch"
fails = "bench"
says = "trigger record over 5 core cycles after its last beat"

[[fault]]
patch = "tests/faults/root_gate_held_open.patch"
fails = "bench"
says = "root gate open on an idle direction"

# Views of the 1.1 layout: make views builds them from the final layout, and
# make release_views copies them into views/rev01/.
[[rebuilt]]
committed = "views/rev01/flm.lef"
built = "$build/views/flm.lef"

[[rebuilt]]
committed = "views/rev01/flm_*.lib"
built = "$build/views/flm_*.lib"

[[rebuilt]]
committed = "views/rev01/flm_*.sdc"
built = "$build/views/flm_*.sdc"
