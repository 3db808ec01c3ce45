# the 1.25 GHz grade: core_clk at 800 ps, the same layout as the 1.19 GHz grade
include = ["signoff/arles_l2t_1250.limits.toml", "signoff/arles_l2t.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "800" }

# the layout flow's build folder; make signoff-base passes its own
[vars]
build = "build/flow"

[files]
synth = "$build/synth/arles_l2t.v"
def = "$build/final/arles_l2t.def"
gds = "$build/final/arles_l2t.gds"

# the workload's activity at this grade's period: the bench takes its core clock from +period_ns
[power]
workload = "test=workload +period_ns=0.8"
