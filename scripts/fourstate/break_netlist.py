#!/usr/bin/env python3
"""Write a copy of a layout netlist in which one register has lost its synchronous reset."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from netlist import Netlist, rewire, read_output_pins  # noqa: E402
from trace_chains import base_cell, stage  # noqa: E402

SYNCHRONIZERS = ["\\u_core_reset.second_stage$_DFF_PN0_", "\\u_reg_reset.second_stage$_DFF_PN0_"]


def reset_tree(netlist):
    """Nets that carry a synchronized reset, with 1 where the net is inverted from rst_n."""
    tree = {}
    for synchronizer in SYNCHRONIZERS:
        if synchronizer not in netlist.instances:
            sys.exit(f"no reset synchronizer {synchronizer}")
        # the synchronizer's QN meets scan_mode in one gate, whose output is rst_n
        for name, _ in netlist.loads.get(netlist.pin(synchronizer, "QN"), []):
            if base_cell(netlist.cell(name)).startswith("NAND2"):
                pending = [(netlist.pin(name, "Y"), 0)]
                while pending:
                    net, parity = pending.pop()
                    tree[net] = parity
                    for load, _ in netlist.loads.get(net, []):
                        inversion = stage(netlist, load)
                        if inversion is not None:
                            pending.append((netlist.pin(load, "Y"), parity ^ inversion))
    return tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--register", default="u_learn.message_count[0]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_output_pins(args.models))
    tree = reset_tree(netlist)
    flops = [name for name in netlist.instances
             if re.fullmatch(re.escape("\\" + args.register) + r"\$_\w+", name)]
    if len(flops) != 1:
        sys.exit(f"register {args.register} matches {len(flops)} flip-flops")
    flop = flops[0]
    gate, _ = netlist.driver[netlist.pin(flop, "D")]
    resets = [(pin, net) for pin, net in netlist.instances[gate][1].items() if net in tree]
    if not resets:
        sys.exit(f"the gate before {flop} ({gate}) takes no reset")

    # tie the reset input to its inactive value
    pin, net = resets[0]
    inactive = "1'b0" if tree[net] else "1'b1"
    text = rewire(open(args.netlist).read(), gate, pin, inactive)
    open(args.out, "w").write(text)
    print(f"reset removed from {flop}: {netlist.cell(gate)} {gate} pin {pin} ({net}) tied to {inactive}")


if __name__ == "__main__":
    main()
