include = "signoff/arles_l2t.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/arles_l2t.v"
def = "build/flow/final/arles_l2t.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched during layout; the RTL leaves scan_in unread and scan_out low"
