# the 1.19 GHz grade: core_clk at 840 ps
include = ["signoff/arles_l2t.limits.toml", "signoff/arles_l2t.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "840" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "840" }

# the layout flow's build folder; make signoff-base passes its own
[vars]
build = "build/flow"

[files]
synth = "$build/synth/arles_l2t.v"
def = "$build/final/arles_l2t.def"
gds = "$build/final/arles_l2t.gds"
