include = "signoff/flm_1600.limits.toml"
design = "design.json"

# build holds the routed layout that the trial starts from, trial the
# trial's own copy (make metal_trial).
[vars]
build = "build/flm"
trial = "build/flm_metal"

[files]
def = "$trial/6_final.def"
gds = "$trial/6_final.gds"

[frozen]
start = "$build/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: the revision bit moves to its other tie cell and a spare buffer joins a net, so every cell, fill included, keeps its master and place, and only wires and vias differ"

[[mode]]
name = "func"
sdc = ["constraints/flm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
