#!/usr/bin/env python3
"""Spare flops, scan chains and tie cuts of a metal-only ECO, on its DEF."""
import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import Fault, read_lefs  # noqa: E402
from check_spares import read_def  # noqa: E402

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
TIES = ("TIEHI", "TIELO")


class Layout:
    def __init__(self, path, masters):
        self.design = read_def(path)
        self.masters = masters
        self.components = self.design["components"]
        self.pins_of = defaultdict(dict)
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                self.pins_of[inst][pin] = net
        for port, net in self.design["pins_net"].items():
            self.pins_of["PIN"][port] = net

    def master(self, inst):
        return self.components[inst]["master"] if inst in self.components else None

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.masters.get(self.master(inst))
        if master is None:
            raise Fault(f"no LEF for {self.master(inst)} of {inst}")
        return master["pins"].get(pin, "INPUT")

    def driver(self, net):
        connections = self.design["nets"].get(net, [])
        outputs = [(inst, pin) for inst, pin in connections if inst != "PIN" and self.direction(inst, pin) == "OUTPUT"]
        if len(outputs) > 1:
            raise Fault(f"net {net} has {len(outputs)} drivers")
        if outputs:
            return outputs[0]
        ports = [(inst, pin) for inst, pin in connections if inst == "PIN"]
        return ports[0] if ports else None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst == "PIN" or self.direction(inst, pin) != "OUTPUT"]

    def trace_up(self, net, through):
        """The cells between a net and its source, through masters with the given prefixes: the
        source (port name or driving instance and pin) and the masters met on the way."""
        passed = []
        for _ in range(256):
            found = self.driver(net)
            if found is None:
                return None, passed
            inst, pin = found
            if inst == "PIN":
                return ("PIN", self.port_of(net)), passed
            master = self.master(inst)
            if not master.startswith(through):
                return found, passed
            passed.append((inst, master))
            if master.startswith("ICG"):
                net = self.pins_of[inst].get("CLK")
            else:
                net = self.pins_of[inst].get("A")
        raise Fault(f"no source within 256 cells above {net}")

    def port_of(self, net):
        for port, port_net in self.design["pins_net"].items():
            if port_net == net:
                return port
        return None

    def scan_flop(self, inst):
        master = self.masters.get(self.master(inst) or "", {"pins": {}})
        return "SI" in master["pins"]

    def clock_root(self, inst):
        """The clock port behind a flop's clock pin, through buffers and clock gates."""
        source, _ = self.trace_up(self.pins_of[inst].get("CLK"), BUFFERS + ("ICG",))
        return source[1] if source and source[0] == "PIN" else None

    def links(self, net, seen=None):
        """The chain links below a net, through buffers and inverters: scan inputs of scan flops
        whose output goes on, and scan output ports."""
        seen = set() if seen is None else seen
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in self.loads(net):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = self.master(inst)
            if master.startswith(BUFFERS + INVERTERS) and pin == "A":
                found += self.links(self.pins_of[inst].get("Y"), seen)
            elif pin == "SI" and self.scan_flop(inst):
                output = self.pins_of[inst].get("QN") or self.pins_of[inst].get("Q")
                if output is not None and self.loads(output):
                    found.append((inst, "SI"))
        return found

    def leads_on(self, inst):
        """True where a flop's output reaches a scan input or a scan output port through buffers."""
        nets = [self.pins_of[inst].get("QN") or self.pins_of[inst].get("Q")]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads(net):
                if load == "PIN":
                    if pin.startswith("scan_out"):
                        return True
                elif pin == "SI" and self.scan_flop(load):
                    return True
                elif self.master(load).startswith(BUFFERS + INVERTERS) and pin == "A":
                    nets.append(self.pins_of[load].get("Y"))
        return False

    def chains(self):
        """Every chain from its scan input port to its scan output port, as its flops in order."""
        chains = {}
        for port, net in sorted(self.design["pins_net"].items()):
            if not port.startswith("scan_in"):
                continue
            flops = []
            for _ in range(100000):
                links = self.links(net)
                # a spare that taps the chain, or whose output serves only logic, is no link
                if len(links) > 1:
                    links = [link for link in links if link[0] == "PIN" or self.leads_on(link[0])]
                if len(links) != 1:
                    raise Fault(f"chain from {port} forks or ends after {len(flops)} flops: {links[:4]}")
                inst, pin = links[0]
                if inst == "PIN":
                    break
                flops.append(inst)
                net = self.pins_of[inst].get("QN") or self.pins_of[inst].get("Q")
            else:
                raise Fault(f"chain from {port} does not end")
            chains[port] = (flops, links[0][1])
        if not chains:
            raise Fault("no scan input port")
        return chains


def main():
    parser = argparse.ArgumentParser(description="spare flops and tie cuts of a metal-only ECO, on its DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the ECO layout")
    parser.add_argument("--base-def", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--patch", required=True, help="patch.json of the patch step")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clock", default="core_clk", help="the port whose tree the new registers join")
    parser.add_argument("--scan-enable", default="scan_en")
    arguments = parser.parse_args()
    faults = []
    try:
        masters, _ = read_lefs(arguments.platform)
        patch = json.load(open(arguments.patch))
        layout = Layout(arguments.def_path, masters)
        base = Layout(arguments.base_def, masters)
        registers = patch.get("registers")
        spares = patch.get("spares")
        if not registers or not spares:
            raise Fault(f"{arguments.patch} lists no new register or no spare")

        for register in registers:
            name = register["spare"]
            if name not in layout.components:
                raise Fault(f"{name} is not in the ECO layout")
            pins = layout.pins_of[name]

            # the clock: a leaf of the port's own tree, through buffers alone
            clock_net = pins.get("CLK")
            source, passed = layout.trace_up(clock_net, BUFFERS)
            if source is None:
                faults.append(f"{name}/CLK is on {clock_net or 'no net'}, which has no driver")
            elif source[0] != "PIN":
                faults.append(f"{name}/CLK is on {clock_net}, behind {source[0]} ({layout.master(source[0])}), not a buffer of {arguments.clock}")
            elif source[1] != arguments.clock:
                faults.append(f"{name}/CLK is on {clock_net}, a net of the {source[1]} tree")
            else:
                print(f"{name}/CLK on {clock_net}, {len(passed)} buffers below {arguments.clock}")
            if clock_net != register["clock_leaf"]:
                faults.append(f"{name}/CLK is on {clock_net}, and the patch step chose {register['clock_leaf']}")
            for inst, pin in layout.loads(clock_net or ""):
                if inst != "PIN" and layout.master(inst).startswith(BUFFERS):
                    faults.append(f"{name}/CLK is on {clock_net}, which also drives the buffer {inst}: not a leaf")

            # the scan enable and the chain through the flop
            source, passed = layout.trace_up(pins.get("SE"), BUFFERS + INVERTERS)
            inversions = sum(master.startswith(INVERTERS) for _, master in passed)
            if source != ("PIN", arguments.scan_enable) or inversions % 2:
                faults.append(f"{name}/SE is on {pins.get('SE') or 'no net'}, not on the {arguments.scan_enable} tree")
            output = pins.get("QN") or pins.get("Q")
            after = layout.links(output)
            if len(after) != 1:
                faults.append(f"{name}'s output {output or 'no net'} leads to {len(after)} chain links, not one")
            source, _ = layout.trace_up(pins.get("SI"), BUFFERS + INVERTERS)
            before = None
            if source is None:
                faults.append(f"{name}/SI is on {pins.get('SI') or 'no net'}, which has no driver")
            elif source[0] == "PIN":
                before = source
            elif source[1] in ("QN", "Q") and layout.scan_flop(source[0]):
                before = source
            else:
                faults.append(f"{name}/SI is driven by {source[0]}/{source[1]}, not a chain flop or scan input")
            for neighbour in [item for item in [before] + after if item and item[0] != "PIN"]:
                root = layout.clock_root(neighbour[0])
                if root != arguments.clock:
                    faults.append(f"{name} is threaded beside {neighbour[0]}, a flop of {root or 'no clock port'}")

        # the chains, against the base layout's
        chains = layout.chains()
        base_chains = base.chains()
        if set(chains) != set(base_chains):
            faults.append(f"chains {sorted(chains)} in the ECO layout, {sorted(base_chains)} in the base")
        threaded = {register["spare"] for register in registers}
        on_chain = {}
        for port, (flops, end) in chains.items():
            roots = {layout.clock_root(flop) for flop in flops}
            if len(roots) != 1:
                faults.append(f"chain {port} has flops of {sorted(str(root) for root in roots)}")
            for flop in flops:
                if flop in threaded:
                    on_chain[flop] = port
            base_flops = base_chains.get(port, ([], None))[0]
            added = [flop for flop in flops if flop in threaded]
            if [flop for flop in flops if flop not in threaded] != base_flops:
                faults.append(f"chain {port} differs from the base's in more than its threaded spares")
            if added or len(flops) != len(base_flops):
                print(f"chain {port} to {end}: {len(base_flops)} flops in the base, {len(flops)} in the ECO layout "
                      f"({', '.join(added) or 'no spare'}), clocked from {', '.join(sorted(str(root) for root in roots))}")
        for name in sorted(threaded):
            if name not in on_chain:
                faults.append(f"{name} is on no chain from a scan input to a scan output")
        print(f"{len(chains)} chains walked, {sum(len(flops) for flops, _ in chains.values())} flops")

        # tie cuts: no input of a used spare on a tie or open
        for name in sorted({item["spare"] for item in spares} | threaded):
            master = layout.master(name)
            if master is None:
                raise Fault(f"{name} is not in the ECO layout")
            for pin, direction in masters[master]["pins"].items():
                if pin in ("VDD", "VSS") or direction == "OUTPUT":
                    continue
                net = layout.pins_of[name].get(pin)
                driver = layout.driver(net) if net else None
                if driver is None:
                    faults.append(f"{name}/{pin} is open")
                elif driver[0] != "PIN" and layout.master(driver[0]).startswith(TIES):
                    faults.append(f"{name}/{pin} is still on the tie net {net}")
        print(f"{len({item['spare'] for item in spares} | threaded)} spares used, {len(threaded)} of them flops")
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"eco spare flops: FAIL, {error}")
        return 1
    for fault in faults[:40]:
        print(f"spare fault: {fault}")
    print(f"eco spare flops: {'FAIL' if faults else 'PASS'} on {arguments.def_path}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
