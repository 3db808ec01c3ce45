include = "signoff/arles_l2t.limits.toml"
design = "design.json"

# The ECO's build folder: its base/ holds the released layout that it started from, synth/ the
# changed RTL's netlist and final/ the ECO layout. make passes its own.
[vars]
eco = "build/metal_eco"

[files]
synth = "$eco/synth/arles_l2t.v"
def = "$eco/final/arles_l2t.def"
gds = "$eco/final/arles_l2t.gds"

# Only metal may change: the cells, fill included, in their places, and the pins and outline.
[frozen]
start = "$eco/base/arles_l2t.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO of the released layout rewires spare cells and keeps every base layer"

# The bumps for the drop analysis stay in signoff/arles_l2t.toml alone, so the drop and power checks
# are not configured here. A metal-only ECO adds no cell.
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

# The chip releases core_rst_n from a flop on the falling edge of core_clk (Arles-L2T integration
# notes, Clocks and resets).
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.22]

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
reason = "asserted asynchronously, so the raw reset reaches only the core domain's two-flop synchronizer; the chip releases it on the falling edge of core_clk, and the SDC times the release as recovery and removal at both flops"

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
