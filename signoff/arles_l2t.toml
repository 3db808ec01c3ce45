include = "signoff/arles_l2t.common.toml"

# the layout flow's build folder; make signoff-base passes its own
[vars]
build = "build/flow"

[files]
synth = "$build/synth/arles_l2t.v"
def = "$build/final/arles_l2t.def"
gds = "$build/final/arles_l2t.gds"
