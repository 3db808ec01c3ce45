#!/usr/bin/env python3
"""Write a copy of a layout netlist with one scan fault, for the check's bad inputs."""
import argparse
import sys

from netlist import Netlist, rewire, read_output_pins
from trace_chains import trace_chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--fault", required=True, choices=["link", "enable", "clock", "skip", "unthread"])
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_output_pins(args.models))
    faults = []
    # unthread: the flop after a spare that an ECO threaded into its chain takes the spare's tap again
    if args.fault == "unthread":
        for chain in range(16):
            flops, _ = trace_chain(netlist, chain, faults)
            for position, name in enumerate(flops[:-1]):
                if name.startswith("spare_"):
                    text = rewire(open(args.netlist).read(), flops[position + 1], "SI", netlist.pin(name, "SI"))
                    open(args.out, "w").write(text)
                    print(f"unthread: chain {chain}, {flops[position + 1]} back on the tap of {name} (position {position})")
                    return
        sys.exit("no spare flop is a link of a chain, short of its last")
    flops, _ = trace_chain(netlist, args.chain, faults)
    if faults or len(flops) < 3:
        sys.exit(f"chain {args.chain} of the good netlist does not trace: {faults}")
    middle = len(flops) // 2
    victim = flops[middle]
    text = open(args.netlist).read()

    # link: scan input tied low, enable: SE tied low, clock: CLK tied low,
    # skip: the next flop takes the scan input of this one, which leaves the chain
    if args.fault == "link":
        text = rewire(text, victim, "SI", "1'b0")
    elif args.fault == "enable":
        text = rewire(text, victim, "SE", "1'b0")
    elif args.fault == "clock":
        text = rewire(text, victim, "CLK", "1'b0")
    else:
        text = rewire(text, flops[middle + 1], "SI", netlist.pin(victim, "SI"))
    open(args.out, "w").write(text)
    print(f"{args.fault}: chain {args.chain}, flop {middle} of {len(flops)} ({victim})")


if __name__ == "__main__":
    main()
