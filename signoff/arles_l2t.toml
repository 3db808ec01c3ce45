include = "signoff/arles_l2t.limits.toml"
design = "design.json"

# the layout flow's build folder; make signoff passes its own
[vars]
build = "build/flow"

[files]
synth = "$build/synth/arles_l2t.v"
def = "$build/final/arles_l2t.def"
gds = "$build/final/arles_l2t.gds"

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

# Flip-chip bumps: 16 um pads on a 50 um pitch for each rail, the VSS grid offset by half a pitch
# in both directions. Each pad feeds the M9 straps under it at three points, as written by
# scripts/bump_sources.py from the layout's DEF.
[power]
# the memories' own power, as the floorplan's drop budget takes it
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
sources.VDD = [
    ["M9", 8.360, 19.000],
    ["M9", 8.360, 25.000],
    ["M9", 8.360, 31.000],
    ["M9", 8.360, 69.000],
    ["M9", 8.360, 75.000],
    ["M9", 8.360, 81.000],
    ["M9", 8.360, 119.000],
    ["M9", 8.360, 125.000],
    ["M9", 8.360, 131.000],
    ["M9", 8.360, 169.000],
    ["M9", 8.360, 175.000],
    ["M9", 8.360, 181.000],
    ["M9", 58.360, 19.000],
    ["M9", 58.360, 25.000],
    ["M9", 58.360, 31.000],
    ["M9", 58.360, 69.000],
    ["M9", 58.360, 75.000],
    ["M9", 58.360, 81.000],
    ["M9", 58.360, 119.000],
    ["M9", 58.360, 125.000],
    ["M9", 58.360, 131.000],
    ["M9", 58.360, 169.000],
    ["M9", 58.360, 175.000],
    ["M9", 58.360, 181.000],
    ["M9", 108.360, 19.000],
    ["M9", 108.360, 25.000],
    ["M9", 108.360, 31.000],
    ["M9", 108.360, 69.000],
    ["M9", 108.360, 75.000],
    ["M9", 108.360, 81.000],
    ["M9", 108.360, 119.000],
    ["M9", 108.360, 125.000],
    ["M9", 108.360, 131.000],
    ["M9", 108.360, 169.000],
    ["M9", 108.360, 175.000],
    ["M9", 108.360, 181.000],
    ["M9", 158.360, 19.000],
    ["M9", 158.360, 25.000],
    ["M9", 158.360, 31.000],
    ["M9", 158.360, 69.000],
    ["M9", 158.360, 75.000],
    ["M9", 158.360, 81.000],
    ["M9", 158.360, 119.000],
    ["M9", 158.360, 125.000],
    ["M9", 158.360, 131.000],
    ["M9", 158.360, 169.000],
    ["M9", 158.360, 175.000],
    ["M9", 158.360, 181.000],
    ["M9", 208.360, 19.000],
    ["M9", 208.360, 25.000],
    ["M9", 208.360, 31.000],
    ["M9", 208.360, 69.000],
    ["M9", 208.360, 75.000],
    ["M9", 208.360, 81.000],
    ["M9", 208.360, 119.000],
    ["M9", 208.360, 125.000],
    ["M9", 208.360, 131.000],
    ["M9", 208.360, 169.000],
    ["M9", 208.360, 175.000],
    ["M9", 208.360, 181.000],
    ["M9", 258.360, 19.000],
    ["M9", 258.360, 25.000],
    ["M9", 258.360, 31.000],
    ["M9", 258.360, 69.000],
    ["M9", 258.360, 75.000],
    ["M9", 258.360, 81.000],
    ["M9", 258.360, 119.000],
    ["M9", 258.360, 125.000],
    ["M9", 258.360, 131.000],
    ["M9", 258.360, 169.000],
    ["M9", 258.360, 175.000],
    ["M9", 258.360, 181.000],
    ["M9", 308.360, 19.000],
    ["M9", 308.360, 25.000],
    ["M9", 308.360, 31.000],
    ["M9", 308.360, 69.000],
    ["M9", 308.360, 75.000],
    ["M9", 308.360, 81.000],
    ["M9", 308.360, 119.000],
    ["M9", 308.360, 125.000],
    ["M9", 308.360, 131.000],
    ["M9", 308.360, 169.000],
    ["M9", 308.360, 175.000],
    ["M9", 308.360, 181.000],
    ["M9", 358.360, 19.000],
    ["M9", 358.360, 25.000],
    ["M9", 358.360, 31.000],
    ["M9", 358.360, 69.000],
    ["M9", 358.360, 75.000],
    ["M9", 358.360, 81.000],
    ["M9", 358.360, 119.000],
    ["M9", 358.360, 125.000],
    ["M9", 358.360, 131.000],
    ["M9", 358.360, 169.000],
    ["M9", 358.360, 175.000],
    ["M9", 358.360, 181.000],
]
sources.VSS = [
    ["M9", 30.160, 44.000],
    ["M9", 30.160, 50.000],
    ["M9", 30.160, 56.000],
    ["M9", 30.160, 94.000],
    ["M9", 30.160, 100.000],
    ["M9", 30.160, 106.000],
    ["M9", 30.160, 144.000],
    ["M9", 30.160, 150.000],
    ["M9", 30.160, 156.000],
    ["M9", 80.160, 44.000],
    ["M9", 80.160, 50.000],
    ["M9", 80.160, 56.000],
    ["M9", 80.160, 94.000],
    ["M9", 80.160, 100.000],
    ["M9", 80.160, 106.000],
    ["M9", 80.160, 144.000],
    ["M9", 80.160, 150.000],
    ["M9", 80.160, 156.000],
    ["M9", 130.160, 44.000],
    ["M9", 130.160, 50.000],
    ["M9", 130.160, 56.000],
    ["M9", 130.160, 94.000],
    ["M9", 130.160, 100.000],
    ["M9", 130.160, 106.000],
    ["M9", 130.160, 144.000],
    ["M9", 130.160, 150.000],
    ["M9", 130.160, 156.000],
    ["M9", 180.160, 44.000],
    ["M9", 180.160, 50.000],
    ["M9", 180.160, 56.000],
    ["M9", 180.160, 94.000],
    ["M9", 180.160, 100.000],
    ["M9", 180.160, 106.000],
    ["M9", 180.160, 144.000],
    ["M9", 180.160, 150.000],
    ["M9", 180.160, 156.000],
    ["M9", 230.160, 44.000],
    ["M9", 230.160, 50.000],
    ["M9", 230.160, 56.000],
    ["M9", 230.160, 94.000],
    ["M9", 230.160, 100.000],
    ["M9", 230.160, 106.000],
    ["M9", 230.160, 144.000],
    ["M9", 230.160, 150.000],
    ["M9", 230.160, 156.000],
    ["M9", 280.160, 44.000],
    ["M9", 280.160, 50.000],
    ["M9", 280.160, 56.000],
    ["M9", 280.160, 94.000],
    ["M9", 280.160, 100.000],
    ["M9", 280.160, 106.000],
    ["M9", 280.160, 144.000],
    ["M9", 280.160, 150.000],
    ["M9", 280.160, 156.000],
    ["M9", 330.160, 44.000],
    ["M9", 330.160, 50.000],
    ["M9", 330.160, 56.000],
    ["M9", 330.160, 94.000],
    ["M9", 330.160, 100.000],
    ["M9", 330.160, 106.000],
    ["M9", 330.160, 144.000],
    ["M9", 330.160, 150.000],
    ["M9", 330.160, 156.000],
]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register map is word addressed, so the two byte address bits are never read"

# resets and the register bridge
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through the register domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizer outputs are forced inactive by scan_mode, so the raw resets reach only the two synchronizer flops, which are not on a chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_req", "u_registers.core_ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bridge_addr", "u_reg_bridge.bridge_wdata", "u_reg_bridge.bridge_write"]
reason = "held by the bridge from the start of a transfer until its acknowledge, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "held by the core while it acknowledges, and loaded by the bridge only on the synchronized acknowledge"
