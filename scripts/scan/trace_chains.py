#!/usr/bin/env python3
"""Trace the scan chains and the scan enable tree of a layout netlist."""
import argparse
import os
import re
import sys

from netlist import Netlist, NetlistError, read_output_pins

SCAN_FLOP = re.compile(r"SDF[HL]x\d+$")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICGx")


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def stage(netlist, name):
    """Inversion of a buffer or inverter, None for any other cell."""
    if name == "assign":
        return 0
    cell = base_cell(netlist.cell(name))
    if INVERTER.match(cell):
        return 1
    if BUFFER.match(cell):
        return 0
    return None


def stage_output(netlist, name, pin):
    if name == "assign":
        return pin
    return netlist.pin(name, "Y")


def forward(netlist, net, parity=0, depth=0, seen=None):
    """Every non-buffer sink below a net through buffers and inverters: (instance, pin, parity, depth)."""
    seen = set() if seen is None else seen
    if net in seen:
        return
    seen.add(net)
    if net in netlist.outputs:
        yield ("port", net, parity, depth)
    for name, pin in netlist.loads.get(net, []):
        inversion = stage(netlist, name)
        if inversion is None:
            yield (name, pin, parity, depth)
        else:
            yield from forward(netlist, stage_output(netlist, name, pin), parity ^ inversion, depth + 1, seen)


def clock_root(netlist, net):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net in netlist.inputs:
            return net
        source = netlist.driver.get(net)
        if source is None:
            return f"undriven {net}"
        name, pin = source
        if name == "assign":
            net = pin
            continue
        cell = base_cell(netlist.cell(name))
        if stage(netlist, name) is not None:
            net = netlist.pin(name, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pin(name, "CLK")
        else:
            return f"{cell} {name}"
    return f"deep {net}"


def trace_chain(netlist, index, faults):
    net = f"scan_in[{index}]"
    parity = 0
    flops = []
    visited = set()
    while True:
        successors = [sink for sink in forward(netlist, net, parity)
                      if (sink[0] == "port" and sink[1].startswith("scan_out["))
                      or (sink[0] != "port" and sink[1] == "SI" and SCAN_FLOP.match(base_cell(netlist.cell(sink[0]))))]
        where = flops[-1] if flops else f"scan_in[{index}]"
        if not successors:
            faults.append(f"chain {index} broken after {where} (position {len(flops)})")
            return flops, None
        if len(successors) > 1:
            names = ", ".join(str(sink[1]) if sink[0] == "port" else sink[0] for sink in successors[:4])
            faults.append(f"chain {index} forks after {where}: {names}")
            return flops, None
        name, pin, parity, _ = successors[0]
        if name == "port":
            if pin != f"scan_out[{index}]":
                faults.append(f"chain {index} ends at {pin}")
                return flops, None
            return flops, parity
        if name in visited:
            faults.append(f"chain {index} loops at {name}")
            return flops, None
        visited.add(name)
        flops.append(name)
        parity ^= 1
        net = netlist.pin(name, "QN")
        if net is None:
            faults.append(f"chain {index}: {name} has no QN net")
            return flops, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if os.path.exists(args.table):
        os.remove(args.table)
    faults = []
    try:
        netlist = Netlist(args.netlist, read_output_pins(args.models))
    except (NetlistError, OSError) as error:
        sys.exit(f"netlist not read: {error}")

    scan_flops = sorted(name for name, (cell, pins) in netlist.instances.items()
                        if pins and SCAN_FLOP.match(base_cell(cell)))
    if not scan_flops:
        sys.exit("no scan flip-flops in the netlist")

    # chains
    chains = []
    placed = {}
    for index in range(args.chains):
        flops, parity = trace_chain(netlist, index, faults)
        roots = sorted({clock_root(netlist, netlist.pin(name, "CLK")) for name in flops})
        if len(roots) != 1 or roots[0] not in netlist.inputs:
            faults.append(f"chain {index} is clocked from {', '.join(roots) or 'nothing'}")
        for name in flops:
            if name in placed:
                faults.append(f"{name} is on chains {placed[name]} and {index}")
            placed[name] = index
        chains.append((index, flops, parity, roots))
    unchained = [name for name in scan_flops if name not in placed]
    if unchained:
        faults.append(f"{len(unchained)} scan flip-flops on no chain, first {unchained[0]}")

    # scan enable tree
    enable_sinks = list(forward(netlist, "scan_en"))
    enable_depth = max((sink[3] for sink in enable_sinks), default=0)
    flop_set = set(scan_flops)
    enabled = {name: parity for name, pin, parity, _ in enable_sinks if pin == "SE" and name in flop_set}
    flop_depths = sorted({depth for name, pin, _, depth in enable_sinks if pin == "SE" and name in flop_set})
    missing = [name for name in scan_flops if name not in enabled]
    inverted = [name for name in scan_flops if enabled.get(name) == 1]
    if missing:
        faults.append(f"scan_en does not reach SE of {len(missing)} scan flip-flops, first {missing[0]}")
    if inverted:
        faults.append(f"scan_en reaches SE of {len(inverted)} scan flip-flops inverted, first {inverted[0]}")
    gates = sum(1 for name, pin, _, _ in enable_sinks
                if name != "port" and pin == "SE" and CLOCK_GATE.match(base_cell(netlist.cell(name))))
    others = len(enable_sinks) - len(enabled) - gates

    buffers = set()
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            if name != "assign" and stage(netlist, name) is not None and name not in buffers:
                buffers.add(name)
                pending.append(netlist.pin(name, "Y"))

    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n")
        report.write(f"scan flip-flops {len(scan_flops)}, on chains {len(placed)}\n")
        report.write(f"{'chain':>5} {'length':>6} {'inverted':>8}  clock\n")
        for index, flops, parity, roots in chains:
            state = "-" if parity is None else ("yes" if parity else "no")
            report.write(f"{index:>5} {len(flops):>6} {state:>8}  {' '.join(roots)}\n")
        report.write(f"scan_en: {len(buffers)} buffers and inverters, {enable_depth} levels at most, "
                     f"{'-'.join(str(depth) for depth in flop_depths[::max(1, len(flop_depths) - 1)])} to flip-flops, "
                     f"SE of {len(enabled)} flip-flops and {gates} clock gates, {others} other loads\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
        report.write("TRACE FAIL\n" if faults else "TRACE PASS\n")

    # the table is written for a broken netlist too, so that the shift run shows what it makes of it
    if all(parity is not None for _, _, parity, _ in chains):
        with open(args.table, "w") as table:
            table.write("package scan_chains;\n")
            table.write(f"  localparam int CHAINS = {args.chains};\n")
            table.write("  localparam int CHAIN_LENGTH [CHAINS] = '{"
                        + ", ".join(str(len(flops)) for _, flops, _, _ in chains) + "};\n")
            table.write("  localparam bit CHAIN_INVERTED [CHAINS] = '{"
                        + ", ".join(f"1'b{parity}" for _, _, parity, _ in chains) + "};\n")
            table.write(f"  localparam int LONGEST = {max(len(flops) for _, flops, _, _ in chains)};\n")
            table.write("endpackage\n")

    print(open(args.report).read(), end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
