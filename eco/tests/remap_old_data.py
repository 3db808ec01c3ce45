#!/usr/bin/env python3
"""A mapping of the patch in which each output is rebuilt from one input by spare inverters, one for
an inverted copy (outN=~inM) and two for a plain one (outN=inM). Given the nets that hold a changed
end's old data, every changed end takes a cell and still computes what the layout had: an empty
patch that maps onto cells. Reads PATCH_FILE and PATCH_CELLS and writes PATCH_OUT, as the remap
command does."""
import os
import re
import sys

INVERTER = "INVx2_ASAP7_75t_L"

text = open(os.environ["PATCH_FILE"]).read()
inputs = re.findall(r"^\s*input (\w+);", text, flags=re.M)
outputs = re.findall(r"^\s*output (\w+);", text, flags=re.M)
if not inputs or not outputs:
    sys.exit("the patch has no input or no output")
if INVERTER not in os.environ.get("PATCH_CELLS", "").split():
    sys.exit("%s is not among the free spares given" % INVERTER)
sources = {}
for argument in sys.argv[1:]:
    match = re.fullmatch(r"(\w+)=(~?)(\w+)", argument)
    if not match or match.group(1) not in outputs or match.group(3) not in inputs:
        sys.exit("cannot read %s against the patch's ports" % argument)
    sources[match.group(1)] = (match.group(3), match.group(2) == "~")
missing = [port for port in outputs if port not in sources]
if missing:
    sys.exit("no source given for %s" % " ".join(missing))

lines = ["module eco_patch(%s);" % ", ".join(inputs + outputs)]
lines += ["  input %s;" % port for port in inputs]
lines += ["  output %s;" % port for port in outputs]
cells = []
for port in outputs:
    source, inverted = sources[port]
    if inverted:
        cells.append((source, port))
    else:
        middle = "%s_inverted" % port
        lines.append("  wire %s;" % middle)
        cells += [(source, middle), (middle, port)]
for index, (net_in, net_out) in enumerate(cells):
    lines.append("  %s remap_%d (\n    .Y(%s),\n    .A(%s)\n  );" % (INVERTER, index, net_out, net_in))
lines.append("endmodule")
open(os.environ["PATCH_OUT"], "w").write("\n".join(lines) + "\n")
