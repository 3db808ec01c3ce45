# Settings shared by both speed grades' configurations. This file includes no limits: each grade's
# configuration includes its own limits, names its design and gives its modes the grade's core period.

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

# Flip-chip bumps: 16 um pads on a 50 um pitch for each rail, centred on the die, with the VSS rows
# half a pitch north of the VDD rows. An offset along x as well would leave room for only seven VSS
# columns in the die's 378 um. Both rails have 32 pads, and each pad feeds the M9 straps wholly
# under it at three points each, as written by scripts/bump_sources.py from the layout's DEF.
[power]
# the memories' own power, as the floorplan's drop budget takes it
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
sources.VDD = [
    ["M9", 20.160, 1.135],
    ["M9", 20.160, 7.135],
    ["M9", 20.160, 13.135],
    ["M9", 14.160, 1.135],
    ["M9", 14.160, 7.135],
    ["M9", 14.160, 13.135],
    ["M9", 8.160, 1.135],
    ["M9", 8.160, 7.135],
    ["M9", 8.160, 13.135],
    ["M9", 20.160, 51.135],
    ["M9", 20.160, 57.135],
    ["M9", 20.160, 63.135],
    ["M9", 14.160, 51.135],
    ["M9", 14.160, 57.135],
    ["M9", 14.160, 63.135],
    ["M9", 8.160, 51.135],
    ["M9", 8.160, 57.135],
    ["M9", 8.160, 63.135],
    ["M9", 20.160, 101.135],
    ["M9", 20.160, 107.135],
    ["M9", 20.160, 113.135],
    ["M9", 14.160, 101.135],
    ["M9", 14.160, 107.135],
    ["M9", 14.160, 113.135],
    ["M9", 8.160, 101.135],
    ["M9", 8.160, 107.135],
    ["M9", 8.160, 113.135],
    ["M9", 20.160, 151.135],
    ["M9", 20.160, 157.135],
    ["M9", 20.160, 163.135],
    ["M9", 14.160, 151.135],
    ["M9", 14.160, 157.135],
    ["M9", 14.160, 163.135],
    ["M9", 8.160, 151.135],
    ["M9", 8.160, 157.135],
    ["M9", 8.160, 163.135],
    ["M9", 68.160, 1.135],
    ["M9", 68.160, 7.135],
    ["M9", 68.160, 13.135],
    ["M9", 62.160, 1.135],
    ["M9", 62.160, 7.135],
    ["M9", 62.160, 13.135],
    ["M9", 68.160, 51.135],
    ["M9", 68.160, 57.135],
    ["M9", 68.160, 63.135],
    ["M9", 62.160, 51.135],
    ["M9", 62.160, 57.135],
    ["M9", 62.160, 63.135],
    ["M9", 68.160, 101.135],
    ["M9", 68.160, 107.135],
    ["M9", 68.160, 113.135],
    ["M9", 62.160, 101.135],
    ["M9", 62.160, 107.135],
    ["M9", 62.160, 113.135],
    ["M9", 68.160, 151.135],
    ["M9", 68.160, 157.135],
    ["M9", 68.160, 163.135],
    ["M9", 62.160, 151.135],
    ["M9", 62.160, 157.135],
    ["M9", 62.160, 163.135],
    ["M9", 116.160, 1.135],
    ["M9", 116.160, 7.135],
    ["M9", 116.160, 13.135],
    ["M9", 110.160, 1.135],
    ["M9", 110.160, 7.135],
    ["M9", 110.160, 13.135],
    ["M9", 116.160, 51.135],
    ["M9", 116.160, 57.135],
    ["M9", 116.160, 63.135],
    ["M9", 110.160, 51.135],
    ["M9", 110.160, 57.135],
    ["M9", 110.160, 63.135],
    ["M9", 116.160, 101.135],
    ["M9", 116.160, 107.135],
    ["M9", 116.160, 113.135],
    ["M9", 110.160, 101.135],
    ["M9", 110.160, 107.135],
    ["M9", 110.160, 113.135],
    ["M9", 116.160, 151.135],
    ["M9", 116.160, 157.135],
    ["M9", 116.160, 163.135],
    ["M9", 110.160, 151.135],
    ["M9", 110.160, 157.135],
    ["M9", 110.160, 163.135],
    ["M9", 170.160, 1.135],
    ["M9", 170.160, 7.135],
    ["M9", 170.160, 13.135],
    ["M9", 164.160, 1.135],
    ["M9", 164.160, 7.135],
    ["M9", 164.160, 13.135],
    ["M9", 158.160, 1.135],
    ["M9", 158.160, 7.135],
    ["M9", 158.160, 13.135],
    ["M9", 170.160, 51.135],
    ["M9", 170.160, 57.135],
    ["M9", 170.160, 63.135],
    ["M9", 164.160, 51.135],
    ["M9", 164.160, 57.135],
    ["M9", 164.160, 63.135],
    ["M9", 158.160, 51.135],
    ["M9", 158.160, 57.135],
    ["M9", 158.160, 63.135],
    ["M9", 170.160, 101.135],
    ["M9", 170.160, 107.135],
    ["M9", 170.160, 113.135],
    ["M9", 164.160, 101.135],
    ["M9", 164.160, 107.135],
    ["M9", 164.160, 113.135],
    ["M9", 158.160, 101.135],
    ["M9", 158.160, 107.135],
    ["M9", 158.160, 113.135],
    ["M9", 170.160, 151.135],
    ["M9", 170.160, 157.135],
    ["M9", 170.160, 163.135],
    ["M9", 164.160, 151.135],
    ["M9", 164.160, 157.135],
    ["M9", 164.160, 163.135],
    ["M9", 158.160, 151.135],
    ["M9", 158.160, 157.135],
    ["M9", 158.160, 163.135],
    ["M9", 218.160, 1.135],
    ["M9", 218.160, 7.135],
    ["M9", 218.160, 13.135],
    ["M9", 212.160, 1.135],
    ["M9", 212.160, 7.135],
    ["M9", 212.160, 13.135],
    ["M9", 218.160, 51.135],
    ["M9", 218.160, 57.135],
    ["M9", 218.160, 63.135],
    ["M9", 212.160, 51.135],
    ["M9", 212.160, 57.135],
    ["M9", 212.160, 63.135],
    ["M9", 218.160, 101.135],
    ["M9", 218.160, 107.135],
    ["M9", 218.160, 113.135],
    ["M9", 212.160, 101.135],
    ["M9", 212.160, 107.135],
    ["M9", 212.160, 113.135],
    ["M9", 218.160, 151.135],
    ["M9", 218.160, 157.135],
    ["M9", 218.160, 163.135],
    ["M9", 212.160, 151.135],
    ["M9", 212.160, 157.135],
    ["M9", 212.160, 163.135],
    ["M9", 266.160, 1.135],
    ["M9", 266.160, 7.135],
    ["M9", 266.160, 13.135],
    ["M9", 260.160, 1.135],
    ["M9", 260.160, 7.135],
    ["M9", 260.160, 13.135],
    ["M9", 266.160, 51.135],
    ["M9", 266.160, 57.135],
    ["M9", 266.160, 63.135],
    ["M9", 260.160, 51.135],
    ["M9", 260.160, 57.135],
    ["M9", 260.160, 63.135],
    ["M9", 266.160, 101.135],
    ["M9", 266.160, 107.135],
    ["M9", 266.160, 113.135],
    ["M9", 260.160, 101.135],
    ["M9", 260.160, 107.135],
    ["M9", 260.160, 113.135],
    ["M9", 266.160, 151.135],
    ["M9", 266.160, 157.135],
    ["M9", 266.160, 163.135],
    ["M9", 260.160, 151.135],
    ["M9", 260.160, 157.135],
    ["M9", 260.160, 163.135],
    ["M9", 320.160, 1.135],
    ["M9", 320.160, 7.135],
    ["M9", 320.160, 13.135],
    ["M9", 314.160, 1.135],
    ["M9", 314.160, 7.135],
    ["M9", 314.160, 13.135],
    ["M9", 308.160, 1.135],
    ["M9", 308.160, 7.135],
    ["M9", 308.160, 13.135],
    ["M9", 320.160, 51.135],
    ["M9", 320.160, 57.135],
    ["M9", 320.160, 63.135],
    ["M9", 314.160, 51.135],
    ["M9", 314.160, 57.135],
    ["M9", 314.160, 63.135],
    ["M9", 308.160, 51.135],
    ["M9", 308.160, 57.135],
    ["M9", 308.160, 63.135],
    ["M9", 320.160, 101.135],
    ["M9", 320.160, 107.135],
    ["M9", 320.160, 113.135],
    ["M9", 314.160, 101.135],
    ["M9", 314.160, 107.135],
    ["M9", 314.160, 113.135],
    ["M9", 308.160, 101.135],
    ["M9", 308.160, 107.135],
    ["M9", 308.160, 113.135],
    ["M9", 320.160, 151.135],
    ["M9", 320.160, 157.135],
    ["M9", 320.160, 163.135],
    ["M9", 314.160, 151.135],
    ["M9", 314.160, 157.135],
    ["M9", 314.160, 163.135],
    ["M9", 308.160, 151.135],
    ["M9", 308.160, 157.135],
    ["M9", 308.160, 163.135],
    ["M9", 368.160, 1.135],
    ["M9", 368.160, 7.135],
    ["M9", 368.160, 13.135],
    ["M9", 362.160, 1.135],
    ["M9", 362.160, 7.135],
    ["M9", 362.160, 13.135],
    ["M9", 368.160, 51.135],
    ["M9", 368.160, 57.135],
    ["M9", 368.160, 63.135],
    ["M9", 362.160, 51.135],
    ["M9", 362.160, 57.135],
    ["M9", 362.160, 63.135],
    ["M9", 368.160, 101.135],
    ["M9", 368.160, 107.135],
    ["M9", 368.160, 113.135],
    ["M9", 362.160, 101.135],
    ["M9", 362.160, 107.135],
    ["M9", 362.160, 113.135],
    ["M9", 368.160, 151.135],
    ["M9", 368.160, 157.135],
    ["M9", 368.160, 163.135],
    ["M9", 362.160, 151.135],
    ["M9", 362.160, 157.135],
    ["M9", 362.160, 163.135],
]
sources.VSS = [
    ["M9", 17.160, 26.135],
    ["M9", 17.160, 32.135],
    ["M9", 17.160, 38.135],
    ["M9", 11.160, 26.135],
    ["M9", 11.160, 32.135],
    ["M9", 11.160, 38.135],
    ["M9", 17.160, 76.135],
    ["M9", 17.160, 82.135],
    ["M9", 17.160, 88.135],
    ["M9", 11.160, 76.135],
    ["M9", 11.160, 82.135],
    ["M9", 11.160, 88.135],
    ["M9", 17.160, 126.135],
    ["M9", 17.160, 132.135],
    ["M9", 17.160, 138.135],
    ["M9", 11.160, 126.135],
    ["M9", 11.160, 132.135],
    ["M9", 11.160, 138.135],
    ["M9", 17.160, 176.135],
    ["M9", 17.160, 182.135],
    ["M9", 17.160, 188.135],
    ["M9", 11.160, 176.135],
    ["M9", 11.160, 182.135],
    ["M9", 11.160, 188.135],
    ["M9", 71.160, 26.135],
    ["M9", 71.160, 32.135],
    ["M9", 71.160, 38.135],
    ["M9", 65.160, 26.135],
    ["M9", 65.160, 32.135],
    ["M9", 65.160, 38.135],
    ["M9", 59.160, 26.135],
    ["M9", 59.160, 32.135],
    ["M9", 59.160, 38.135],
    ["M9", 71.160, 76.135],
    ["M9", 71.160, 82.135],
    ["M9", 71.160, 88.135],
    ["M9", 65.160, 76.135],
    ["M9", 65.160, 82.135],
    ["M9", 65.160, 88.135],
    ["M9", 59.160, 76.135],
    ["M9", 59.160, 82.135],
    ["M9", 59.160, 88.135],
    ["M9", 71.160, 126.135],
    ["M9", 71.160, 132.135],
    ["M9", 71.160, 138.135],
    ["M9", 65.160, 126.135],
    ["M9", 65.160, 132.135],
    ["M9", 65.160, 138.135],
    ["M9", 59.160, 126.135],
    ["M9", 59.160, 132.135],
    ["M9", 59.160, 138.135],
    ["M9", 71.160, 176.135],
    ["M9", 71.160, 182.135],
    ["M9", 71.160, 188.135],
    ["M9", 65.160, 176.135],
    ["M9", 65.160, 182.135],
    ["M9", 65.160, 188.135],
    ["M9", 59.160, 176.135],
    ["M9", 59.160, 182.135],
    ["M9", 59.160, 188.135],
    ["M9", 119.160, 26.135],
    ["M9", 119.160, 32.135],
    ["M9", 119.160, 38.135],
    ["M9", 113.160, 26.135],
    ["M9", 113.160, 32.135],
    ["M9", 113.160, 38.135],
    ["M9", 119.160, 76.135],
    ["M9", 119.160, 82.135],
    ["M9", 119.160, 88.135],
    ["M9", 113.160, 76.135],
    ["M9", 113.160, 82.135],
    ["M9", 113.160, 88.135],
    ["M9", 119.160, 126.135],
    ["M9", 119.160, 132.135],
    ["M9", 119.160, 138.135],
    ["M9", 113.160, 126.135],
    ["M9", 113.160, 132.135],
    ["M9", 113.160, 138.135],
    ["M9", 119.160, 176.135],
    ["M9", 119.160, 182.135],
    ["M9", 119.160, 188.135],
    ["M9", 113.160, 176.135],
    ["M9", 113.160, 182.135],
    ["M9", 113.160, 188.135],
    ["M9", 167.160, 26.135],
    ["M9", 167.160, 32.135],
    ["M9", 167.160, 38.135],
    ["M9", 161.160, 26.135],
    ["M9", 161.160, 32.135],
    ["M9", 161.160, 38.135],
    ["M9", 167.160, 76.135],
    ["M9", 167.160, 82.135],
    ["M9", 167.160, 88.135],
    ["M9", 161.160, 76.135],
    ["M9", 161.160, 82.135],
    ["M9", 161.160, 88.135],
    ["M9", 167.160, 126.135],
    ["M9", 167.160, 132.135],
    ["M9", 167.160, 138.135],
    ["M9", 161.160, 126.135],
    ["M9", 161.160, 132.135],
    ["M9", 161.160, 138.135],
    ["M9", 167.160, 176.135],
    ["M9", 167.160, 182.135],
    ["M9", 167.160, 188.135],
    ["M9", 161.160, 176.135],
    ["M9", 161.160, 182.135],
    ["M9", 161.160, 188.135],
    ["M9", 221.160, 26.135],
    ["M9", 221.160, 32.135],
    ["M9", 221.160, 38.135],
    ["M9", 215.160, 26.135],
    ["M9", 215.160, 32.135],
    ["M9", 215.160, 38.135],
    ["M9", 209.160, 26.135],
    ["M9", 209.160, 32.135],
    ["M9", 209.160, 38.135],
    ["M9", 221.160, 76.135],
    ["M9", 221.160, 82.135],
    ["M9", 221.160, 88.135],
    ["M9", 215.160, 76.135],
    ["M9", 215.160, 82.135],
    ["M9", 215.160, 88.135],
    ["M9", 209.160, 76.135],
    ["M9", 209.160, 82.135],
    ["M9", 209.160, 88.135],
    ["M9", 221.160, 126.135],
    ["M9", 221.160, 132.135],
    ["M9", 221.160, 138.135],
    ["M9", 215.160, 126.135],
    ["M9", 215.160, 132.135],
    ["M9", 215.160, 138.135],
    ["M9", 209.160, 126.135],
    ["M9", 209.160, 132.135],
    ["M9", 209.160, 138.135],
    ["M9", 221.160, 176.135],
    ["M9", 221.160, 182.135],
    ["M9", 221.160, 188.135],
    ["M9", 215.160, 176.135],
    ["M9", 215.160, 182.135],
    ["M9", 215.160, 188.135],
    ["M9", 209.160, 176.135],
    ["M9", 209.160, 182.135],
    ["M9", 209.160, 188.135],
    ["M9", 269.160, 26.135],
    ["M9", 269.160, 32.135],
    ["M9", 269.160, 38.135],
    ["M9", 263.160, 26.135],
    ["M9", 263.160, 32.135],
    ["M9", 263.160, 38.135],
    ["M9", 269.160, 76.135],
    ["M9", 269.160, 82.135],
    ["M9", 269.160, 88.135],
    ["M9", 263.160, 76.135],
    ["M9", 263.160, 82.135],
    ["M9", 263.160, 88.135],
    ["M9", 269.160, 126.135],
    ["M9", 269.160, 132.135],
    ["M9", 269.160, 138.135],
    ["M9", 263.160, 126.135],
    ["M9", 263.160, 132.135],
    ["M9", 263.160, 138.135],
    ["M9", 269.160, 176.135],
    ["M9", 269.160, 182.135],
    ["M9", 269.160, 188.135],
    ["M9", 263.160, 176.135],
    ["M9", 263.160, 182.135],
    ["M9", 263.160, 188.135],
    ["M9", 317.160, 26.135],
    ["M9", 317.160, 32.135],
    ["M9", 317.160, 38.135],
    ["M9", 311.160, 26.135],
    ["M9", 311.160, 32.135],
    ["M9", 311.160, 38.135],
    ["M9", 317.160, 76.135],
    ["M9", 317.160, 82.135],
    ["M9", 317.160, 88.135],
    ["M9", 311.160, 76.135],
    ["M9", 311.160, 82.135],
    ["M9", 311.160, 88.135],
    ["M9", 317.160, 126.135],
    ["M9", 317.160, 132.135],
    ["M9", 317.160, 138.135],
    ["M9", 311.160, 126.135],
    ["M9", 311.160, 132.135],
    ["M9", 311.160, 138.135],
    ["M9", 317.160, 176.135],
    ["M9", 317.160, 182.135],
    ["M9", 317.160, 188.135],
    ["M9", 311.160, 176.135],
    ["M9", 311.160, 182.135],
    ["M9", 311.160, 188.135],
    ["M9", 371.160, 26.135],
    ["M9", 371.160, 32.135],
    ["M9", 371.160, 38.135],
    ["M9", 365.160, 26.135],
    ["M9", 365.160, 32.135],
    ["M9", 365.160, 38.135],
    ["M9", 359.160, 26.135],
    ["M9", 359.160, 32.135],
    ["M9", 359.160, 38.135],
    ["M9", 371.160, 76.135],
    ["M9", 371.160, 82.135],
    ["M9", 371.160, 88.135],
    ["M9", 365.160, 76.135],
    ["M9", 365.160, 82.135],
    ["M9", 365.160, 88.135],
    ["M9", 359.160, 76.135],
    ["M9", 359.160, 82.135],
    ["M9", 359.160, 88.135],
    ["M9", 371.160, 126.135],
    ["M9", 371.160, 132.135],
    ["M9", 371.160, 138.135],
    ["M9", 365.160, 126.135],
    ["M9", 365.160, 132.135],
    ["M9", 365.160, 138.135],
    ["M9", 359.160, 126.135],
    ["M9", 359.160, 132.135],
    ["M9", 359.160, 138.135],
    ["M9", 371.160, 176.135],
    ["M9", 371.160, 182.135],
    ["M9", 371.160, 188.135],
    ["M9", 365.160, 176.135],
    ["M9", 365.160, 182.135],
    ["M9", 365.160, 188.135],
    ["M9", 359.160, 176.135],
    ["M9", 359.160, 182.135],
    ["M9", 359.160, 188.135],
]

# The chip releases core_rst_n from a flop on the falling edge of core_clk, and the block's internal
# delay and recovery take the rest of the half cycle (Arles-L2T integration notes, Clocks and resets).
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

# the group source drop of the learn engine, each term taken out or moved in turn
[[fault]]
patch = "tests/faults/group_bit_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/group_any_kind.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/group_bit_41.patch"
fails = "bench"

# busy falling before done
[[fault]]
patch = "tests/faults/busy_on_finish.patch"
fails = "bench"
