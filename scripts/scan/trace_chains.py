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


def tapped_spare(netlist, name, prefix):
    """A spare scan flop whose clock pin no port drives: it taps a chain but shifts nothing."""
    return name.startswith(prefix) and clock_root(netlist, netlist.pin(name, "CLK")) not in netlist.inputs


def trace_chain(netlist, index, faults, prefix="spare_", taps=None):
    """Flops of a chain and its parity; tapped spares go to taps as (spare, position)."""
    net = f"scan_in[{index}]"
    parity = 0
    flops = []
    visited = set()
    taps = [] if taps is None else taps
    while True:
        successors = []
        for sink in forward(netlist, net, parity):
            if sink[0] == "port":
                if sink[1].startswith("scan_out["):
                    successors.append(sink)
            elif sink[1] == "SI" and SCAN_FLOP.match(base_cell(netlist.cell(sink[0]))):
                if tapped_spare(netlist, sink[0], prefix):
                    taps.append((sink[0], len(flops)))
                else:
                    successors.append(sink)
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
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells")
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
    tapped = {}
    for index in range(args.chains):
        taps = []
        flops, parity = trace_chain(netlist, index, faults, args.spare_prefix, taps)
        for name, position in taps:
            if name in tapped:
                faults.append(f"spare {name} taps chains {tapped[name][0]} and {index}")
            tapped[name] = (index, position)
        roots = sorted({clock_root(netlist, netlist.pin(name, "CLK")) for name in flops})
        if len(roots) != 1 or roots[0] not in netlist.inputs:
            faults.append(f"chain {index} is clocked from {', '.join(roots) or 'nothing'}")
        for name in flops:
            if name in placed:
                faults.append(f"{name} is on chains {placed[name]} and {index}")
            placed[name] = index
        chains.append((index, flops, parity, roots))
    spares = [name for name in scan_flops if tapped_spare(netlist, name, args.spare_prefix)]
    untapped = [name for name in spares if name not in tapped]
    if untapped:
        faults.append(f"{len(untapped)} spare flip-flops tap no chain, first {untapped[0]}")
    unchained = [name for name in scan_flops if name not in placed and name not in spares]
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

    # spares that an ECO clocked are links of their chain
    used = {name: (index, position) for index, flops, _, _ in chains
            for position, name in enumerate(flops) if name.startswith(args.spare_prefix)}
    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n")
        report.write(f"scan flip-flops {len(scan_flops)}, on chains {len(placed)}, "
                     f"spares tapped {len(tapped)}, spares on chains {len(used)}\n")
        report.write(f"{'chain':>5} {'length':>6} {'spares':>6} {'with':>6} {'inverted':>8}  clock\n")
        for index, flops, parity, roots in chains:
            state = "-" if parity is None else ("yes" if parity else "no")
            taps = sum(1 for chain, _ in tapped.values() if chain == index)
            report.write(f"{index:>5} {len(flops):>6} {taps:>6} {len(flops) + taps:>6} {state:>8}  {' '.join(roots)}\n")
        for name, (index, position) in sorted(tapped.items(), key=lambda item: (item[1], item[0])):
            report.write(f"spare {name} taps chain {index} after position {position}\n")
        for name, (index, position) in sorted(used.items(), key=lambda item: (item[1], item[0])):
            report.write(f"spare {name} is link {position + 1} of chain {index}\n")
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
