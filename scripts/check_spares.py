#!/usr/bin/env python3
import argparse
import csv
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict

from check_floorplan import DEF_ORIENT, PASS_THROUGH, PHYSICAL, Fault, read_lefs, tcl_list

SETTINGS = ["spare_prefix", "spare_kinds", "spare_tie_cells", "spare_tie_high_kinds", "spare_clusters", "spare_reach"]


def read_settings(path, platform):
    names = " ".join(SETTINGS)
    script = (f"set ::env(PLATFORM_DIR) {{{platform}}}\nsource {{{path}}}\n"
              f"foreach name {{{names}}} {{ puts \"$name\\t[string map [list \\n {{ }}] [set $name]]\" }}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Fault(f"settings could not be read: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Fault(f"settings lack {', '.join(missing)}")
    pairs = lambda text: dict(zip(tcl_list(text)[::2], tcl_list(text)[1::2]))
    clusters = {region: [tuple(float(value) for value in tcl_list(centre)) for centre in tcl_list(centres)]
                for region, centres in pairs(values["spare_clusters"]).items()}
    return {
        "prefix": values["spare_prefix"].strip(),
        "kinds": pairs(values["spare_kinds"]),
        "ties": pairs(values["spare_tie_cells"]),
        "tie_high": set(tcl_list(values["spare_tie_high_kinds"])),
        "clusters": clusters,
        "reach": float(values["spare_reach"]),
    }


def read_def(path):
    design = {"components": {}, "nets": {}, "pins": set(), "pins_net": {}}
    section, net, connecting = None, None, False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line:
                continue
            if line.startswith("UNITS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS", "PINS")) and line.endswith(";") and section is None:
                section = line.split()[0]
            elif line.startswith("END ") and section and line == f"END {section}":
                section = None
            elif section == "COMPONENTS" and line.startswith("- "):
                match = re.match(r"- (\S+) (\S+)\s.*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise Fault(f"unparsed component line: {line[:80]}")
                name, master, status, x, y, orient = match.groups()
                design["components"][name.replace("\\", "")] = {
                    "master": master, "status": status, "at": (int(x), int(y)), "orient": DEF_ORIENT[orient]}
            elif section == "PINS" and line.startswith("- "):
                design["pins"].add(line.split()[1])
                match = re.search(r"\+ NET (\S+)", line)
                if match:
                    design["pins_net"][line.split()[1]] = match.group(1)
            elif section == "NETS":
                if line.startswith("- "):
                    net = line.split()[1].replace("\\", "")
                    design["nets"][net] = []
                    connecting = True
                    line = line.split(None, 2)[2] if len(line.split()) > 2 else ""
                if line.startswith("+"):
                    connecting = False
                if connecting and net is not None:
                    head = line.split(" + ", 1)[0]
                    design["nets"][net] += [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    if " + " in line or line.endswith(";"):
                        connecting = False
    for key in ("dbu",):
        if key not in design:
            raise Fault(f"{path}: no {key}")
    if not design["components"] or not design["nets"]:
        raise Fault(f"{path}: no components or no nets")
    return design


def read_edits(path):
    script = (f"source {{{path}}}\n"
              "if {![info exists eco_spares]} { puts stderr {no eco_spares}; exit 1 }\n"
              "foreach spare $eco_spares {\n"
              "    lassign $spare name master pins\n"
              "    puts \"spare\\t$name\\t$master\"\n"
              "    foreach {pin spec} $pins { puts \"pin\\t$pin\\t[join $spec \\t]\" }\n"
              "}\n"
              "if {[info exists eco_sinks]} {\n"
              "    foreach sink $eco_sinks {\n"
              "        lassign [lindex $sink 0] kind name pin\n"
              "        if {$kind eq {pin}} { puts \"sink\\t$name\\t$pin\\t[join [lindex $sink 1] \\t]\" }\n"
              "    }\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Fault(f"{path}: the ECO's spares could not be read: {result.stderr.strip()}")
    spares, name, sinks = {}, None, []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 5 and fields[3] in ("new", "pin", "port"):
            sinks.append(fields[1:])
        elif fields[0] == "spare" and len(fields) == 3:
            name = fields[1]
            if name in spares:
                raise Fault(f"{path}: {name} is listed twice")
            spares[name] = {"master": fields[2], "pins": {}}
        elif fields[0] == "pin" and name and len(fields) >= 4 and fields[2] in ("new", "pin", "port"):
            spares[name]["pins"][fields[1]] = tuple(fields[2:])
        else:
            raise Fault(f"{path}: unparsed line of eco_spares: {line}")
    # a changed end on a spare, such as a spare flop's data pin, is one more of its pins
    for inst, pin, *spec in sinks:
        if inst in spares:
            spares[inst]["pins"][pin] = tuple(spec)
    return spares


# Each pin's net is named as the layout step took it, before any pin moved, so nets given by an
# instance's pin or a port are looked up in the ECO's base layout.
def resolve_edits(edits, base):
    pins_of = defaultdict(dict)
    for net, connections in base["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    used = {}
    for name, spare in edits.items():
        nets = {}
        for pin, spec in spare["pins"].items():
            if spec[0] == "new":
                nets[pin] = spec[1]
            elif spec[0] == "pin":
                nets[pin] = pins_of.get(spec[1], {}).get(spec[2])
            else:
                nets[pin] = pins_of["PIN"].get(spec[1])
            if nets[pin] is None:
                raise Fault(f"{name}/{pin} takes {' '.join(spec)}, which has no net in the base layout")
        used[name] = {"master": spare["master"], "nets": nets}
    return used


def read_record(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"name", "master", "x", "y", "orient", "inputs"}:
        raise Fault(f"{path}: not an insertion record")
    return {row["name"]: row for row in rows}


class Checker:
    def __init__(self, design, settings, masters, record, used=None, clock="core_clk"):
        self.design, self.settings, self.masters, self.record = design, settings, masters, record
        self.used = used
        self.clock = clock
        self.dbu = design["dbu"]
        self.faults = []
        self.pattern = re.compile(rf"^{re.escape(settings['prefix'])}_([a-z]+\d*)_(\d+)_([a-z0-9]+)$")
        self.pins_of = defaultdict(dict)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pins_of[inst][pin] = net

    def fault(self, text):
        self.faults.append(text)

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        component = self.design["components"].get(inst)
        master = self.masters.get(component["master"]) if component else None
        return master["pins"].get(pin, "INPUT") if master else "INPUT"

    def driver(self, net):
        """The output pin on a net, else the port, else None."""
        connections = self.design["nets"].get(net, [])
        for inst, pin in connections:
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return next(((inst, pin) for inst, pin in connections if inst == "PIN"), None)

    def passes(self, inst):
        return inst != "PIN" and inst in self.design["components"] and PASS_THROUGH.match(self.design["components"][inst]["master"])

    def source(self, net):
        """The driver behind a net through buffers and inverters, and the number of inversions."""
        inversions = 0
        for _ in range(64):
            found = self.driver(net)
            if found is None or not self.passes(found[0]):
                return found, inversions
            inversions += self.design["components"][found[0]]["master"].startswith(("INV", "CKINV"))
            net = self.pins_of[found[0]].get("A")
        return None, inversions

    def sinks(self, net, seen=None):
        """Every pin and port below a net through buffers and inverters."""
        seen = set() if seen is None else seen
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if self.passes(inst) and pin == "A":
                found += self.sinks(self.pins_of[inst].get("Y"), seen)
            elif inst == "PIN" or self.direction(inst, pin) != "OUTPUT":
                found.append((inst, pin))
        return found

    def scan_flop(self, inst):
        component = self.design["components"].get(inst)
        return bool(component) and "SI" in self.masters.get(component["master"], {"pins": {}})["pins"]

    def clocked(self, inst):
        """True where a port reaches the flop's clock pin through buffers and clock gates."""
        net = self.pins_of.get(inst, {}).get("CLK")
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return False
            if found[0] == "PIN":
                return True
            master = self.design["components"][found[0]]["master"]
            if master.startswith("ICG"):
                net = self.pins_of[found[0]].get("CLK")
            elif self.passes(found[0]) and not master.startswith(("INV", "CKINV")):
                net = self.pins_of[found[0]].get("A")
            else:
                return False
        return False

    def clock_faults(self, name):
        """A used flop's clock pin on a leaf of the core clock's own tree, through buffers alone: not
        behind a clock gate, and not on another clock port's tree."""
        leaf = self.pins_of.get(name, {}).get("CLK")
        net = leaf
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return [f"{name}/CLK is on {leaf or 'no net'}, which no cell or port drives"]
            if found[0] == "PIN":
                if found[1] != self.clock:
                    return [f"{name}/CLK is on {leaf}, a leaf of the {found[1]} tree, not of {self.clock}"]
                return []
            master = self.design["components"][found[0]]["master"]
            if master.startswith("ICG"):
                return [f"{name}/CLK is on {leaf}, a gated clock behind the clock gate {found[0]}, not a leaf of {self.clock}"]
            if not master.startswith(("BUF", "HB")):
                return [f"{name}/CLK is on {leaf}, behind {found[0]} ({master}), not a buffer of the {self.clock} tree"]
            net = self.pins_of[found[0]].get("A")
        return [f"{name}/CLK is on {leaf}, with no port within 64 cells above it"]

    # A chain link is the scan input of a clocked scan flop or a scan output port; a tapped spare's
    # scan input is none.
    def links(self, net):
        return [(inst, pin) for inst, pin in self.sinks(net)
                if (inst == "PIN" and pin.startswith("scan_out")) or (pin == "SI" and self.scan_flop(inst) and self.clocked(inst))]

    def scan_faults(self, name, used):
        """A spare scan flop: SE on the enable tree, SI on a chain, and once used, QN into the chain."""
        pins = self.pins_of.get(name, {})
        faults = []
        found, inversions = self.source(pins.get("SE"))
        if found != ("PIN", "scan_en") or inversions % 2:
            faults.append(f"{name}/SE is not on the scan enable tree ({found and '/'.join(found)})")
        found, _ = self.source(pins.get("SI"))
        chained = found is not None and ((found[0] == "PIN" and found[1].startswith("scan_in"))
                                          or (found[1] == "QN" and self.scan_flop(found[0]) and self.clocked(found[0])))
        if not chained:
            faults.append(f"{name}/SI taps no chain ({pins.get('SI') or 'no net'}, driven from {found and '/'.join(found)})")
        elif not used and not self.links(self.pins_of.get(found[0], {}).get(found[1]) if found[0] != "PIN"
                                         else self.design["pins_net"].get(found[1])):
            faults.append(f"{name}/SI taps {pins.get('SI')}, which leads to no further link of a chain")
        if used:
            if not self.clocked(name):
                faults.append(f"{name}/CLK is on {pins.get('CLK') or 'no net'}, which no clock port drives through buffers")
            else:
                faults += self.clock_faults(name)
            if not self.links(pins.get("QN")):
                faults.append(f"{name}/QN leads to no chain link, so the chain does not pass through it")
        return faults

    def box(self, name):
        component = self.design["components"][name]
        master = self.masters.get(component["master"])
        if master is None:
            raise Fault(f"no LEF for {component['master']}")
        width, height = master["size"]
        x, y = component["at"]
        return [x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height]

    def spares(self):
        found = {}
        for name in self.design["components"]:
            if name.startswith(self.settings["prefix"] + "_"):
                match = self.pattern.match(name)
                if not match:
                    self.fault(f"{name} carries the spare prefix but not the naming")
                    continue
                found[name] = (match.group(1), int(match.group(2)), match.group(3))
        return found

    def regions(self):
        macros = {name: self.box(name) for name, component in self.design["components"].items()
                  if self.masters.get(component["master"], {}).get("block")}
        if len(macros) != 22:
            raise Fault(f"{len(macros)} macros, not 22")
        pairs = defaultdict(list)
        for name, box in macros.items():
            match = re.search(r"gen_bank\[(\d+)\]", name)
            if match:
                pairs[f"bank{match.group(1)}"].append(box)
            elif re.search(r"pair\d", name):
                pairs["learn"].append(box)
        regions = {}
        for bank in range(8):
            boxes = sorted(pairs[f"bank{bank}"])
            if len(boxes) != 2:
                raise Fault(f"bank {bank} has {len(boxes)} macros")
            regions[f"bank{bank}"] = [boxes[0][2], boxes[0][1], boxes[1][0], boxes[0][3]]
        south_top = max(box[3] for box in macros.values() if box[1] < 50)
        north_bottom = min(box[1] for box in macros.values() if box[1] > 50)
        west_end = min(box[0] for box in macros.values())
        learn_start = min(box[0] for box in pairs["learn"])
        spine_start = max(box[2] for box in macros.values() if box[2] < 150)
        spine_end = min(box[0] for box in macros.values() if box[0] > 150)
        regions["west"] = [0, 0, west_end, 1e9]
        regions["spine"] = [spine_start, 0, spine_end, 1e9]
        regions["learn"] = [learn_start, 0, 1e9, 1e9]
        regions["mid"] = [west_end, south_top, learn_start, north_bottom]
        return regions

    # A spare has left its ties once an input is off its inserted net or an output drives anything
    # but its own cluster.
    def lost_ties(self, name, spares, clusters):
        region, index, kind = spares[name]
        pins = self.pins_of.get(name, {})
        row = self.record.get(name)
        if row:
            for item in filter(None, row["inputs"].split(",")):
                pin, net = item.split()
                if pins.get(pin) != net:
                    return True
        for pin, direction in self.masters[self.design["components"][name]["master"]]["pins"].items():
            net = pins.get(pin)
            if direction != "OUTPUT" or net is None:
                continue
            others = [inst for inst, _ in self.design["nets"][net] if inst != name]
            if kind in self.settings["ties"]:
                if any(inst not in clusters[(region, index)] for inst in others):
                    return True
            elif others:
                return True
        return False

    def check_used(self, spares, clusters):
        for name in sorted(spares):
            lost = self.lost_ties(name, spares, clusters)
            if name in self.used and not lost:
                self.fault(f"{name} is listed by the ECO but still held as inserted")
            elif name not in self.used and lost:
                self.fault(f"{name} has left its ties but the ECO does not list it")
        for name, spare in sorted(self.used.items()):
            if name not in spares:
                self.fault(f"{name} is listed by the ECO but is no spare of the layout")
                continue
            component = self.design["components"][name]
            if component["master"] != spare["master"]:
                self.fault(f"{name} is {component['master']}, and the ECO lists it as {spare['master']}")
                continue
            inserted = dict(item.split() for item in filter(None, self.record.get(name, {}).get("inputs", "").split(",")))
            pins = self.pins_of.get(name, {})
            scan = "SI" in self.masters[component["master"]]["pins"]
            if scan:
                for fault in self.scan_faults(name, used=True):
                    self.fault(fault)
            for pin, direction in self.masters[component["master"]]["pins"].items():
                if pin in ("VDD", "VSS") or (scan and pin in ("SI", "SE") and pin not in spare["nets"]):
                    continue
                net = pins.get(pin)
                if pin in spare["nets"]:
                    if net != spare["nets"][pin]:
                        self.fault(f"{name}/{pin} is on {net or 'no net'}, and the ECO puts it on {spare['nets'][pin]}")
                elif direction == "OUTPUT":
                    if net is not None and len(self.design["nets"][net]) > 1:
                        self.fault(f"{name}/{pin} drives {net}, which the ECO does not list")
                elif net != inserted.get(pin):
                    self.fault(f"{name}/{pin} is on {net or 'no net'}, and was on {inserted.get(pin)} when inserted")
            for pin in spare["nets"]:
                if pin not in self.masters[component["master"]]["pins"]:
                    self.fault(f"{name} has no pin {pin}, which the ECO lists")

    def run(self):
        spares = self.spares()
        settings = self.settings
        kinds = dict(settings["kinds"], **settings["ties"])
        regions = self.regions()

        # count by region and kind
        counts = defaultdict(Counter)
        used = defaultdict(Counter)
        clusters = defaultdict(list)
        for name, (region, index, kind) in spares.items():
            counts[region][kind] += 1
            clusters[(region, index)].append(name)
            if self.used and name in self.used:
                used[region][kind] += 1
        for region, centres in settings["clusters"].items():
            for kind in kinds:
                if counts[region][kind] != len(centres):
                    self.fault(f"{region} holds {counts[region][kind]} spare {kind}, not {len(centres)}")
            for index in range(1, len(centres) + 1):
                members = {spares[name][2] for name in clusters.get((region, index), [])}
                if members != set(kinds):
                    self.fault(f"cluster {region} {index} lacks {', '.join(sorted(set(kinds) - members)) or 'nothing'}")
        for region in counts:
            if region not in settings["clusters"]:
                self.fault(f"spares in {region}, which the settings do not name")
        for name, (region, index, kind) in spares.items():
            master = self.design["components"][name]["master"]
            if kinds.get(kind) != master:
                self.fault(f"{name} is {master}, not {kinds.get(kind)}")

        # unchanged since insertion
        for name, row in self.record.items():
            component = self.design["components"].get(name)
            if component is None:
                self.fault(f"{name} of the insertion record is gone")
                continue
            now = (component["master"], component["at"], component["orient"])
            then = (row["master"], (int(row["x"]), int(row["y"])), row["orient"])
            if now != then:
                self.fault(f"{name} was {then} when inserted and is {now}")
            if self.used is not None and name in self.used:
                if component["status"] != "FIXED":
                    self.fault(f"{name} is {component['status']}, not FIXED")
                continue
            for item in filter(None, row["inputs"].split(",")):
                pin, net = item.split()
                if self.pins_of.get(name, {}).get(pin) != net:
                    self.fault(f"{name}/{pin} was on {net} when inserted and is on {self.pins_of.get(name, {}).get(pin)}")
            if component["status"] != "FIXED":
                self.fault(f"{name} is {component['status']}, not FIXED")
        for name in spares:
            if name not in self.record:
                self.fault(f"{name} is not in the insertion record")

        # ties and open outputs
        directions = lambda name: self.masters[self.design["components"][name]["master"]]["pins"]
        if self.used is not None:
            self.check_used(spares, clusters)
        for (region, index), members in clusters.items():
            ties = {spares[name][2]: name for name in members if spares[name][2] in settings["ties"]}
            free = [name for name in members if self.used is None or name not in self.used]
            levels = {"tiehi" if spares[name][2] in settings["tie_high"] else "tielo"
                      for name in free if spares[name][2] not in settings["ties"]}
            for name in members:
                kind = spares[name][2]
                if name not in free:
                    continue
                pins = self.pins_of.get(name, {})
                scan = "SI" in directions(name)
                if scan:
                    for fault in self.scan_faults(name, used=False):
                        self.fault(fault)
                for pin, direction in directions(name).items():
                    if pin in ("VDD", "VSS") or (scan and pin in ("SI", "SE")):
                        continue
                    net = pins.get(pin)
                    if direction == "OUTPUT":
                        if kind in settings["ties"]:
                            others = [inst for inst, _ in self.design["nets"].get(net, []) if inst != name]
                            unheld = not others and (self.used is None or kind in levels)
                            if unheld or any(inst not in members for inst in others):
                                self.fault(f"{name}/{pin} does not hold its own cluster's inputs alone")
                        elif net is not None and len(self.design["nets"][net]) > 1:
                            self.fault(f"{name}/{pin} drives {net}")
                    else:
                        tie = ties.get("tiehi" if kind in settings["tie_high"] else "tielo")
                        driver = [inst for inst, _ in self.design["nets"].get(net, []) if inst == tie]
                        if net is None or not driver:
                            self.fault(f"{name}/{pin} is not held by its cluster's {'tie-high' if kind in settings['tie_high'] else 'tie-low'} cell")

        # regions and reach
        boxes = {}
        for key, members in clusters.items():
            cells = [self.box(name) for name in members]
            boxes[key] = [min(b[0] for b in cells), min(b[1] for b in cells), max(b[2] for b in cells), max(b[3] for b in cells)]
            region = regions.get(key[0])
            box = boxes[key]
            if region is None or not (region[0] <= box[0] and box[2] <= region[2] and region[1] <= box[1] and box[3] <= region[3]):
                self.fault(f"cluster {key[0]} {key[1]} at {box[0]:.1f} {box[1]:.1f} lies outside its region")
        if self.used is not None:
            boxes = {}
            for key, members in clusters.items():
                free = [name for name in members if name not in self.used]
                if any(spares[name][2] not in settings["ties"] for name in free):
                    cells = [self.box(name) for name in free]
                    boxes[key] = [min(b[0] for b in cells), min(b[1] for b in cells),
                                  max(b[2] for b in cells), max(b[3] for b in cells)]
        worst = (0.0, None)
        logic = 0
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"])
            if name in spares or master is None or master["block"] or PHYSICAL.match(component["master"]):
                continue
            logic += 1
            cell = self.box(name)
            x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
            distance = min(math.hypot(max(b[0] - x, 0, x - b[2]), max(b[1] - y, 0, y - b[3])) for b in boxes.values()) if boxes else math.inf
            if distance > worst[0]:
                worst = (distance, name)
        if worst[0] > settings["reach"]:
            self.fault(f"{worst[1]} lies {worst[0]:.1f} um from the nearest spare cluster, over {settings['reach']} um")
        return counts, used, worst, logic, len(clusters), len(boxes)


def report_eco(arguments, settings, checker, kinds, counts, used_counts, worst, logic, clusters, reach_clusters):
    print("used/free spares by region and kind")
    print(f"{'region':<8}{'clusters':>9}" + "".join(f"{kind:>7}" for kind in kinds) + f"{'used':>7}{'free':>7}")
    total, total_used = Counter(), Counter()
    for region, centres in settings["clusters"].items():
        cells = [f"{used_counts[region][kind]}/{counts[region][kind] - used_counts[region][kind]}" for kind in kinds]
        used_sum = sum(used_counts[region].values())
        print(f"{region:<8}{len(centres):>9}" + "".join(f"{cell:>7}" for cell in cells)
              + f"{used_sum:>7}{sum(counts[region].values()) - used_sum:>7}")
        total.update(counts[region])
        total_used.update(used_counts[region])
    cells = [f"{total_used[kind]}/{total[kind] - total_used[kind]}" for kind in kinds]
    used_sum = sum(total_used.values())
    print(f"{'all':<8}{clusters:>9}" + "".join(f"{cell:>7}" for cell in cells)
          + f"{used_sum:>7}{sum(total.values()) - used_sum:>7}")
    for name, spare in sorted(checker.used.items()):
        print(f"used: {name} {spare['master']} " + " ".join(f"{pin}={net}" for pin, net in sorted(spare["nets"].items())))
    print(f"reach of the free spares: {worst[0]:.1f} um from the farthest of {logic} logic cells ({worst[1]}) "
          f"to its nearest of {reach_clusters} clusters with a free gate or flop, limit {settings['reach']} um")
    for fault in checker.faults[:40]:
        print(f"spare fault: {fault}")
    if len(checker.faults) > 40:
        print(f"spare fault: {len(checker.faults) - 40} more")
    print(f"spares: {'FAIL' if checker.faults else 'PASS'} on {arguments.def_path}, "
          f"{len(checker.used)} used as {arguments.eco_edits} lists")
    return 1 if checker.faults else 0


def main():
    parser = argparse.ArgumentParser(description="spare cells of the layout against their settings and insertion record")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--eco-edits", help="an ECO's edits.tcl, whose eco_spares lists the spares that it used")
    parser.add_argument("--eco-base", help="the DEF that the ECO started from, for the nets that its edits name")
    parser.add_argument("--clock", default="core_clk", help="the clock port whose own tree a used spare flop must join")
    arguments = parser.parse_args()
    if bool(arguments.eco_edits) != bool(arguments.eco_base):
        print("spares: FAIL, --eco-edits and --eco-base go together")
        return 1
    try:
        settings = read_settings(arguments.settings, arguments.platform)
        masters, _ = read_lefs(arguments.platform)
        design = read_def(arguments.def_path)
        record = read_record(arguments.record)
        used = resolve_edits(read_edits(arguments.eco_edits), read_def(arguments.eco_base)) if arguments.eco_edits else None
        checker = Checker(design, settings, masters, record, used, arguments.clock)
        counts, used_counts, worst, logic, clusters, reach_clusters = checker.run()
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"spares: FAIL, {error}")
        return 1

    kinds = list(settings["ties"]) + list(settings["kinds"])
    if used is not None:
        return report_eco(arguments, settings, checker, kinds, counts, used_counts, worst, logic, clusters, reach_clusters)
    print(f"{'region':<8}{'clusters':>9}" + "".join(f"{kind:>7}" for kind in kinds) + f"{'cells':>7}")
    for region, centres in settings["clusters"].items():
        print(f"{region:<8}{len(centres):>9}" + "".join(f"{counts[region][kind]:>7}" for kind in kinds)
              + f"{sum(counts[region].values()):>7}")
    total = Counter()
    for counter in counts.values():
        total.update(counter)
    print(f"{'all':<8}{clusters:>9}" + "".join(f"{total[kind]:>7}" for kind in kinds) + f"{sum(total.values()):>7}")
    print(f"reach: {worst[0]:.1f} um from the farthest of {logic} logic cells ({worst[1]}) to its nearest cluster, "
          f"limit {settings['reach']} um")
    for fault in checker.faults[:40]:
        print(f"spare fault: {fault}")
    if len(checker.faults) > 40:
        print(f"spare fault: {len(checker.faults) - 40} more")
    print(f"spares: {'FAIL' if checker.faults else 'PASS'} on {arguments.def_path}")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
