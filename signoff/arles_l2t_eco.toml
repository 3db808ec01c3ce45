# Release 1.6 at the 1.19 GHz grade (core_clk at 840 ps): the metal-only ECO of the Release 1.4 layout
include = ["signoff/arles_l2t.limits.toml", "signoff/arles_l2t.common.toml"]
# the frozen design with the ECO's patches applied, as make writes it into the ECO's build folder
design = "$eco/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "840" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "840" }

# The ECO's build folder: its base/ holds the rebuilt Release 1.4 layout that it started from, synth/
# the changed RTL's netlist and final/ the ECO layout. make passes its own, and gives the reference
# netlist of the equivalence check apart, so that the ECO layout can also be held to the frozen RTL's.
[vars]
eco = "build/metal_eco"
reference = "build/metal_eco/synth"

[files]
synth = "$reference/arles_l2t.v"
def = "$eco/final/arles_l2t.def"
gds = "$eco/final/arles_l2t.gds"

# Only metal may change: the cells, fill included, in their places, the pins and outline, and every
# metal and cut layer above M3. The patch is routed on M2 and M3 and reaches pins on M1, so the
# masks that change are M1, V1, M2, V2 and M3.
[frozen]
start = "$eco/base/arles_l2t.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only ECO of the Release 1.4 layout rewires spare cells and keeps every base layer and the masks above M3"

