#!/usr/bin/env python3
import argparse
import copy
import glob
import os
import re
import subprocess
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}
PORTRAIT = {"R0", "R180", "MY", "MX"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SETTINGS = [
    "die_width", "die_height", "core_width", "core_height", "margin_x", "margin_y", "target_utilization",
    "utilization_band", "keepout_size", "keepout_center_x", "keepout_center_y", "keepout_layers",
    "pair_channel_least", "macro_orient_north", "macro_orient_south", "north_spans", "signal_layers",
    "scan_core_chains", "scan_register_chain", "corridor_width", "corridor_layers", "spare_prefix",
]


class Fault(Exception):
    pass


def tcl_list(text):
    items, depth, word, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth < 0:
                raise Fault(f"unbalanced Tcl list: {text}")
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
        index += 1
    if depth:
        raise Fault(f"unbalanced Tcl list: {text}")
    if word:
        items.append(word)
    return items


def read_settings(path, platform):
    names = " ".join(SETTINGS)
    script = (f"set ::env(PLATFORM_DIR) {{{platform}}}\nsource {{{path}}}\n"
              f"foreach name {{{names}}} {{ puts \"$name\\t[string map [list \\n {{ }}] [set $name]]\" }}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Fault(f"settings could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Fault(f"settings lack {', '.join(missing)}")
    settings = {}
    for name, value in values.items():
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = tcl_list(value)
    settings["north_spans"] = [(name, [float(x) for x in tcl_list(span)])
                               for name, span in zip(settings["north_spans"][::2], settings["north_spans"][1::2])]
    return settings


def read_lefs(platform):
    masters, vias = {}, {}
    files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not files:
        raise Fault(f"no LEF files under {platform}/lef")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise Fault(f"{path}: macro {match.group(1)} has no size")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            block = re.search(r"CLASS BLOCK", body) is not None
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "block": block}
        for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"LAYER (M\d+)", match.group(2)))
    return masters, vias


def statements(lines):
    text = " ".join(lines)
    return [part.strip() for part in text.split(";") if part.strip()]


def read_def(path, lef_vias):
    design = {"all_vias": dict(lef_vias), "rows": [], "pins": {}, "components": {}, "blockages": [], "special": [], "nets": {}, "vias": {}}
    section, collected = None, []
    sections = {"PINS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"}
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            word = line.split()[0]
            if section:
                if line == f"END {section}":
                    parse_section(design, section, statements(collected))
                    section, collected = None, []
                else:
                    collected.append(line)
            elif word in sections:
                section = word
            elif word == "UNITS":
                design["dbu"] = float(line.split()[3])
            elif word == "DIEAREA":
                values = [float(x) for x in re.findall(r"-?\d+", line)]
                design["die"] = values
            elif word == "ROW":
                fields = line.split()
                design["rows"].append((float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])))
    if section:
        raise Fault(f"{path}: section {section} has no end")
    for key in ("dbu", "die"):
        if key not in design:
            raise Fault(f"{path}: no {key}")
    return design


def parse_section(design, section, entries):
    for entry in entries:
        tokens = entry.split()
        if section == "VIAS":
            if tokens[0] != "-":
                continue
            design["vias"][tokens[1]] = set(re.findall(r"\bM\d+\b", entry))
            design["all_vias"][tokens[1]] = design["vias"][tokens[1]]
        elif section == "PINS":
            if tokens[0] != "-":
                continue
            name = tokens[1].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            net = re.search(r"\+ NET (\S+)", entry)
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            use = re.search(r"\+ USE (\w+)", entry)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(placed.group(1)), float(placed.group(2))) if placed else None,
                "net": net.group(1).replace("\\", "") if net else name,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "COMPONENTS":
            if tokens[0] != "-":
                raise Fault(f"unparsed component line: {entry[:80]}")
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            design["components"][tokens[1].replace("\\", "")] = {
                "master": tokens[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
                "orient": DEF_ORIENT[placed.group(4)] if placed else None,
            }
        elif section == "BLOCKAGES":
            box = [float(x) for x in re.findall(r"-?\d+", entry.split("RECT", 1)[1])][:4] if "RECT" in entry else None
            if box is None:
                raise Fault(f"unparsed blockage: {entry[:80]}")
            kind = re.search(r"- (LAYER (\S+)|PLACEMENT)", entry)
            design["blockages"].append(("placement" if kind.group(1) == "PLACEMENT" else kind.group(2), box))
        elif section == "SPECIALNETS":
            if tokens[0] != "-":
                raise Fault(f"unparsed special net: {entry[:80]}")
            use = re.search(r"\+ USE (\w+)", entry)
            kind = use.group(1) if use else ""
            for layer, box, via in wires(entry, design["all_vias"]):
                design["special"].append((tokens[1], kind, layer, box, via))
        elif section == "NETS":
            if tokens[0] != "-":
                raise Fault(f"unparsed net: {entry[:80]}")
            name = tokens[1].replace("\\", "")
            head = entry.split("+", 1)[0]
            connections = [(a.replace("\\", ""), b.replace("\\", ""))
                           for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
            shapes = wires(entry, design["all_vias"])
            layers = {via or layer for layer, box, via in shapes}
            design["nets"][name] = {"connections": connections, "layers": layers, "shapes": shapes}


def wires(entry, vias):
    shapes = []
    for wire in re.split(r"\+ ROUTED | NEW |\+ FIXED |\+ COVER ", entry)[1:]:
        tokens = wire.split()
        layer, index, width, last = tokens[0], 1, 0.0, None
        if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = float(tokens[index])
            index += 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("(", "VIRTUAL"):
                start = index + 1 if token == "(" else index + 2
                close = tokens.index(")", start)
                x, y = tokens[start], tokens[start + 1]
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                if last is not None and token == "(":
                    half = width / 2
                    shapes.append((layer, [min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                           max(last[0], point[0]) + half, max(last[1], point[1]) + half], None))
                last, index = point, close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                box = [float(value) for value in tokens[index + 2:index + 6]]
                if last is not None:
                    box = [last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]]
                shapes.append((layer, box, None))
                index = close + 1
            elif token == "+":
                index += 3 if index + 1 < len(tokens) and tokens[index + 1] == "SHAPE" else 2
            elif token == "MASK":
                index += 2
            elif re.fullmatch(r"-?[\d.]+|[NSEW]|F[NSEW]", token):
                index += 1
            else:
                if last is not None:
                    shapes.append((layer, [last[0], last[1], last[0], last[1]], token))
                metals = sorted(vias.get(token, set()), key=lambda name: layer_number(name) or 0)
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]
                index += 1
    return shapes


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self, design, settings, masters, lef_vias):
        self.design, self.settings, self.masters, self.lef_vias = design, settings, masters, lef_vias
        self.dbu = design["dbu"]
        self.faults = []
        self.notes = []

    def fault(self, kind, text):
        self.faults.append((kind, text))

    def um(self, value):
        return value / self.dbu

    def box_of(self, name):
        component = self.design["components"][name]
        master = self.masters.get(component["master"])
        if master is None:
            raise Fault(f"no LEF for {component['master']}")
        width, height = master["size"]
        if component["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = component["at"]
        return [x, y, x + width * self.dbu, y + height * self.dbu]

    def run(self):
        for check in (self.outline, self.utilization, self.flavours, self.keepout, self.corridor, self.pins, self.macros,
                      self.chains, self.layers):
            check()
        return self.faults

    def outline(self):
        x0, y0, x1, y1 = self.design["die"]
        width, height = self.um(x1 - x0), self.um(y1 - y0)
        if abs(width / height - 2.0) > 0.002:
            self.fault("outline", f"die is {width:.3f} x {height:.3f} um, not 2:1 with the long side north")
        for name, value in (("die_width", width), ("die_height", height)):
            if abs(value - self.settings[name]) > 0.01:
                self.fault("outline", f"{name} is {value:.3f} um against {self.settings[name]:.3f} in the settings")
        self.notes.append(f"outline: die {width:.2f} x {height:.2f} um")

    def utilization(self):
        logic = physical = macros = 0.0
        counts = {"logic": 0, "physical": 0, "macros": 0}
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"])
            if master is None:
                raise Fault(f"no LEF for {component['master']}")
            area = master["size"][0] * master["size"][1]
            if master["block"]:
                macros += area
                counts["macros"] += 1
            elif PHYSICAL.match(component["master"]):
                physical += area
                counts["physical"] += 1
            else:
                logic += area
                counts["logic"] += 1
        core = self.settings["core_width"] * self.settings["core_height"]
        used = (logic + macros) / core
        low, high = (float(x) for x in self.settings["utilization_band"])
        self.notes.append(f"utilization: {used:.3f} (cells {logic:.0f} um2 in {counts['logic']}, macros {macros:.0f} um2 "
                          f"in {counts['macros']}, core {core:.0f} um2); physical cells {counts['physical']} ({physical:.0f} um2) apart")
        if not low <= used <= high:
            self.fault("utilization", f"cells and macros fill {used:.3f} of the core, outside {low} to {high}")

    def flavours(self):
        counts = {"L": 0, "R": 0, "SL": 0}
        for component in self.design["components"].values():
            master = self.masters.get(component["master"])
            if master is None or master["block"] or PHYSICAL.match(component["master"]):
                continue
            flavour = component["master"].rsplit("_", 1)[-1]
            if flavour not in counts:
                self.fault("flavours", f"{component['master']} is of no known threshold flavour")
                continue
            counts[flavour] += 1
        total = sum(counts.values())
        share = counts["SL"] / total if total else 1.0
        self.notes.append(f"flavours: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({100 * share:.1f}% of {total})")
        if share > 0.25:
            self.fault("flavours", f"SLVT is {100 * share:.1f}% of the cells, over 25%")

    def keepout_box(self):
        half = self.settings["keepout_size"] / 2
        centre = (self.settings["keepout_center_x"], self.settings["keepout_center_y"])
        x0, y0, x1, y1 = self.design["die"]
        expected = (0.4 * self.um(x1 - x0), 0.5 * self.um(y1 - y0))
        if abs(centre[0] - expected[0]) > 0.01 or abs(centre[1] - expected[1]) > 0.01:
            self.fault("keepout", f"keep-out centre {centre} is not 0.4 of the width on the midline {expected}")
        return [round((centre[0] - half) * self.dbu), round((centre[1] - half) * self.dbu),
                round((centre[0] + half) * self.dbu), round((centre[1] + half) * self.dbu)]

    def keepout(self):
        box = self.keepout_box()
        inside = [name for name, component in self.design["components"].items()
                  if component["at"] is not None and overlaps(self.box_of(name), box)]
        for name in inside[:10]:
            self.fault("keepout", f"{name} ({self.design['components'][name]['master']}) lies in the keep-out")
        if len(inside) > 10:
            self.fault("keepout", f"{len(inside) - 10} more cells lie in the keep-out")
        for x, y, sites, step in self.design["rows"]:
            row = [x, y, x + sites * step, y + 1]
            if overlaps(row, box):
                self.fault("keepout", f"a row at ({self.um(x):.3f}, {self.um(y):.3f}) crosses the keep-out")
                break
        kinds = {kind for kind, blockage in self.design["blockages"] if covers(blockage, box)}
        for kind in ["placement"] + list(self.settings["keepout_layers"]):
            if kind not in kinds:
                self.fault("keepout", f"no {kind} blockage covers the keep-out")
        for layer in range(1, 6):
            if f"M{layer}" not in self.settings["keepout_layers"]:
                self.fault("keepout", f"the settings leave M{layer} open in the keep-out")
        vias = dict(self.lef_vias)
        vias.update(self.design["vias"])
        shapes = [(net, layer, shape, via) for net, use, layer, shape, via in self.design["special"]]
        shapes += [(name, layer, shape, via) for name, net in self.design["nets"].items() for layer, shape, via in net["shapes"]]
        for net, layer, shape, via in shapes:
            layers = vias.get(via, {layer}) if via else {layer}
            low = min((layer_number(name) for name in layers if layer_number(name)), default=99)
            reach = [shape[0] - 1, shape[1] - 1, shape[2] + 1, shape[3] + 1] if via else shape
            if low < 6 and overlaps(reach, box):
                self.fault("keepout", f"{net} has a {via or layer} shape below M6 in the keep-out")
                break
        self.notes.append(f"keep-out: {self.um(box[0]):.3f} {self.um(box[1]):.3f} {self.um(box[2]):.3f} {self.um(box[3]):.3f} um")

    def corridor_box(self):
        half = self.settings["corridor_width"] / 2
        keepout = self.keepout_box()
        centre = self.settings["keepout_center_x"]
        return [round((centre - half) * self.dbu), self.design["die"][1], round((centre + half) * self.dbu), keepout[1]]

    def corridor(self):
        box = self.corridor_box()
        layers = list(self.settings["corridor_layers"])
        if not layers or box[2] <= box[0]:
            self.fault("corridor", "the settings give the monitor corridor no layer or no width")
            return
        kinds = {kind for kind, blockage in self.design["blockages"] if covers(blockage, box)}
        for kind in ["placement"] + layers:
            if kind not in kinds:
                self.fault("corridor", f"no {kind} blockage covers the corridor")
        inside = [name for name, component in self.design["components"].items()
                  if component["at"] is not None and not PHYSICAL.match(component["master"])
                  and overlaps(self.box_of(name), box)]
        for name in inside[:5]:
            self.fault("corridor", f"{name} ({self.design['components'][name]['master']}) lies in the corridor")
        if len(inside) > 5:
            self.fault("corridor", f"{len(inside) - 5} more cells lie in the corridor")
        vias = dict(self.lef_vias)
        vias.update(self.design["vias"])
        shapes = [(net, layer, shape, via) for net, use, layer, shape, via in self.design["special"]]
        shapes += [(name, layer, shape, via) for name, net in self.design["nets"].items() for layer, shape, via in net["shapes"]]
        intruders = []
        for net, layer, shape, via in shapes:
            touched = vias.get(via, {layer}) if via else {layer}
            reach = [shape[0] - 1, shape[1] - 1, shape[2] + 1, shape[3] + 1] if via else shape
            if touched & set(layers) and overlaps(reach, box):
                intruders.append(f"{net} ({via or layer})")
        for intruder in intruders[:5]:
            self.fault("corridor", f"{intruder} has a shape in the corridor")
        if len(intruders) > 5:
            self.fault("corridor", f"{len(intruders) - 5} more shapes lie in the corridor")
        for name, pin in self.design["pins"].items():
            if pin["at"] is not None and box[0] <= pin["at"][0] <= box[2] and pin["at"][1] <= box[3]:
                self.fault("corridor", f"pin {name} lies in the corridor")
        self.notes.append(f"corridor: {self.um(box[0]):.3f} {self.um(box[1]):.3f} {self.um(box[2]):.3f} {self.um(box[3]):.3f} um"
                          f" on {' '.join(layers)}")

    def side(self, pin):
        x, y = pin["at"]
        x0, y0, x1, y1 = self.design["die"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    def pins(self):
        wanted = [(re.compile(r"^lookup_"), "west"), (re.compile(r"^learn_"), "east"), (re.compile(r"^stream_"), "north")]
        signal_pins = {name: pin for name, pin in self.design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in signal_pins.items():
            if pin["at"] is None:
                self.fault("pins", f"{name} is not placed")
                continue
            side = next((edge for pattern, edge in wanted if pattern.match(name)), "south")
            if self.side(pin) != side:
                self.fault("pins", f"{name} is on the {self.side(pin)} edge, not the {side}")
        north = sorted((pin["at"][0], name) for name, pin in signal_pins.items()
                       if pin["at"] is not None and self.side(pin) == "north")
        order = [name for x, name in north]
        expected = []
        for stream, span in self.settings["north_spans"]:
            data = sorted((name for name in signal_pins if re.fullmatch(rf"{stream}_data\[\d+\]", name)),
                          key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
            expected += data + [f"{stream}_valid", f"{stream}_ready"]
            span_x = [self.um(signal_pins[name]["at"][0]) for name in data if signal_pins[name]["at"]]
            if span_x and (min(span_x) < span[0] or max(span_x) > span[1]):
                self.fault("pins", f"{stream} leaves its span {span[0]} to {span[1]} um")
        if order != expected:
            first = next((index for index, (a, b) in enumerate(zip(order, expected)) if a != b), min(len(order), len(expected)))
            self.fault("pins", f"north pins are out of order at position {first}: "
                       f"{order[first] if first < len(order) else 'none'} where {expected[first] if first < len(expected) else 'none'} belongs")
        self.notes.append(f"pins: {len(signal_pins)} placed, {len(order)} on the north edge")

    def macros(self):
        core_mid = self.design["die"][1] + (self.design["die"][3] - self.design["die"][1]) / 2
        margin = (self.settings["margin_x"] * self.dbu, self.settings["margin_y"] * self.dbu)
        core = [self.design["die"][0] + margin[0], self.design["die"][1] + margin[1],
                self.design["die"][2] - margin[0], self.design["die"][3] - margin[1]]
        blocks = {name: component for name, component in self.design["components"].items()
                  if self.masters.get(component["master"], {}).get("block")}
        if len(blocks) != 22:
            self.fault("macros", f"{len(blocks)} macros, not 22")
        boxes = {}
        for name, component in sorted(blocks.items()):
            if component["status"] not in ("FIXED", "COVER") and component["status"] != "PLACED":
                self.fault("macros", f"{name} is {component['status']}")
                continue
            orient = component["orient"]
            box = self.box_of(name)
            boxes[name] = box
            north = (box[1] + box[3]) / 2 > core_mid
            allowed = [str(x) for x in self.settings["macro_orient_north" if north else "macro_orient_south"]]
            if orient not in PORTRAIT:
                self.fault("macros", f"{name} is turned to {orient}")
            elif orient not in allowed:
                self.fault("macros", f"{name} is {orient} in the {'north' if north else 'south'} half, not {' or '.join(allowed)}")
            if not covers(core, box):
                self.fault("macros", f"{name} leaves the core")
        names = sorted(boxes)
        for index, name in enumerate(names):
            for other in names[index + 1:]:
                if overlaps(boxes[name], boxes[other]):
                    self.fault("macros", f"{name} overlaps {other}")
        pairs = {}
        for name in names:
            match = re.search(r"gen_bank\[(\d+)\]", name)
            if match:
                pairs.setdefault(f"bank {match.group(1)}", []).append(name)
            elif self.design["components"][name]["master"] == "fakeram_256x128":
                match = re.search(r"pair(\d)", name)
                pairs.setdefault(f"learn pair {match.group(1) if match else '?'}", []).append(name)
        for pair, members in sorted(pairs.items()):
            if len(members) != 2:
                self.fault("macros", f"{pair} has {len(members)} macros")
                continue
            west, east = sorted(members, key=lambda name: boxes[name][0])
            if blocks[west]["orient"] not in ("MY", "R180") or blocks[east]["orient"] not in ("R0", "MX"):
                self.fault("macros", f"{pair} does not face across its channel ({blocks[west]['orient']}, {blocks[east]['orient']})")
            channel = self.um(boxes[east][0] - boxes[west][2])
            if channel < self.settings["pair_channel_least"]:
                self.fault("macros", f"{pair} has a channel of {channel:.2f} um")
        self.notes.append(f"macros: {len(blocks)}, {len(pairs)} facing pairs")

    def chains(self):
        components, nets = self.design["components"], self.design["nets"]
        pins_of = {}
        for net, data in nets.items():
            for inst, pin in data["connections"]:
                pins_of.setdefault(inst, {})[pin] = net
        def direction(inst, pin):
            if inst == "PIN":
                port = self.design["pins"].get(pin)
                return "OUTPUT" if port and port["direction"] == "INPUT" else "INPUT"
            if inst not in components:
                return "INPUT"
            master = self.masters.get(components[inst]["master"], {"pins": {}})
            return master["pins"].get(pin, "INPUT")
        def driver(net):
            for inst, pin in nets.get(net, {"connections": []})["connections"]:
                if direction(inst, pin) == "OUTPUT":
                    return inst, pin
            return None
        def clock_port(inst):
            net = pins_of.get(inst, {}).get("CLK")
            for _ in range(64):
                found = driver(net) if net else None
                if found is None:
                    return None
                cell, pin = found
                if cell == "PIN":
                    return pin
                net = pins_of.get(cell, {}).get("CLK") or pins_of.get(cell, {}).get("A")
            return None
        # a spare flop whose clock pin is still tied taps a chain but is no link of it
        prefix = f"{self.settings['spare_prefix'][0]}_"
        def tapped(inst):
            return inst.startswith(prefix) and clock_port(inst) is None
        taps = {}
        def follow(net, seen):
            found = []
            for inst, pin in nets.get(net, {"connections": []})["connections"]:
                if inst == "PIN":
                    if direction(inst, pin) == "INPUT":
                        found.append(("PIN", pin))
                elif pin == "SI" and tapped(inst):
                    taps[inst] = current
                elif pin == "SI":
                    found.append((inst, pin))
                elif inst in components and direction(inst, pin) == "INPUT" and PASS_THROUGH.match(components[inst]["master"]):
                    out = pins_of[inst].get("Y")
                    if out and out not in seen:
                        seen.add(out)
                        found += follow(out, seen)
            return found
        scan_flops = {name for name, component in components.items()
                      if "SI" in self.masters.get(component["master"], {"pins": {}})["pins"]}
        other_flops = [name for name, component in components.items()
                       if "CLK" in self.masters.get(component["master"], {"pins": {}})["pins"]
                       and name not in scan_flops and not component["master"].startswith(("ICG", "DFFASRHQN"))
                       and not name.startswith(f"{self.settings['spare_prefix'][0]}_")]
        for name in other_flops[:10]:
            self.fault("chains", f"{name} ({components[name]['master']}) has no scan twin")
        chained, lengths = set(), {}
        ports = sorted((name for name in self.design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                       key=lambda name: int(re.search(r"\d+", name).group(0)))
        expected_chains = int(self.settings["scan_core_chains"]) + 1
        if len(ports) != expected_chains:
            self.fault("chains", f"{len(ports)} scan inputs, not {expected_chains}")
        current = None
        for port in ports:
            index = int(re.search(r"\d+", port).group(0))
            current = index
            net, chain, seen = self.design["pins"][port]["net"], [], set()
            while True:
                targets = follow(net, seen)
                flops = [inst for inst, pin in targets if inst != "PIN"]
                outs = [pin for inst, pin in targets if inst == "PIN" and pin.startswith("scan_out")]
                if outs and not flops:
                    if outs != [f"scan_out[{index}]"]:
                        self.fault("chains", f"chain {index} ends at {outs}")
                    break
                if len(flops) != 1 or outs:
                    self.fault("chains", f"chain {index} forks or stops after {len(chain)} flops ({len(flops)} scan inputs, {outs})")
                    break
                flop = flops[0]
                if flop in chained:
                    self.fault("chains", f"chain {index} meets {flop} again")
                    break
                chained.add(flop)
                chain.append(flop)
                net = pins_of[flop].get("QN")
                if net is None:
                    self.fault("chains", f"chain {index} stops at {flop}, whose output is open")
                    break
            if not chain:
                continue
            clocks = {clock_port(flop) for flop in chain}
            if len(clocks) != 1:
                self.fault("chains", f"chain {index} spans the clocks {sorted(map(str, clocks))}")
            clock = clocks.pop()
            lengths[index] = (len(chain), clock)
            tail, frontier, seen, crossing = chain[-1], [pins_of[chain[-1]].get("D")], set(), None
            for _ in range(6):
                following = []
                for net in frontier:
                    source = driver(net) if net else None
                    if source is None or source[0] == "PIN" or source[0] in seen or source[0] not in components:
                        continue
                    seen.add(source[0])
                    if "CLK" in pins_of.get(source[0], {}):
                        if clock_port(source[0]) != clock:
                            crossing = source[0]
                        continue
                    following += [net for pin, net in pins_of[source[0]].items()
                                  if direction(source[0], pin) == "INPUT" and pin not in ("VDD", "VSS")]
                frontier = following
            if crossing:
                self.fault("chains", f"chain {index} ends on {tail}, which samples {crossing} of another clock")
        missing = scan_flops - chained - set(taps)
        if missing:
            self.fault("chains", f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        register = int(self.settings["scan_register_chain"])
        core = [length for index, (length, clock) in lengths.items() if index != register]
        if register in lengths and lengths[register][1] != "reg_clk":
            self.fault("chains", f"chain {register} runs on {lengths[register][1]}, not reg_clk")
        if any(clock != "core_clk" for index, (length, clock) in lengths.items() if index != register):
            self.fault("chains", "a core chain runs on another clock than core_clk")
        if core and max(core) - min(core) > max(2, 0.02 * max(core)):
            self.fault("chains", f"core chains range from {min(core)} to {max(core)} flops")
        # and again with every tapped spare threaded into its chain
        spares = {index: sum(1 for chain in taps.values() if chain == index) for index in lengths}
        threaded = [length + spares[index] for index, (length, clock) in lengths.items() if index != register]
        if threaded and max(threaded) - min(threaded) > max(2, 0.02 * max(threaded)):
            self.fault("chains", f"core chains with their spares range from {min(threaded)} to {max(threaded)} flops")
        self.notes.append("chains: " + ", ".join(f"{index}:{length}" for index, (length, clock) in sorted(lengths.items())))
        self.notes.append(f"spare flops tapped: {len(taps)}, by chain " + ", ".join(
            f"{index}:{spares[index]}" for index in sorted(lengths)))

    def layers(self):
        allowed = tcl_list(" ".join(self.settings["signal_layers"]).replace("-", " "))
        top = layer_number(allowed[-1])
        for name, pin in self.design["pins"].items():
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and (layer_number(pin["layer"]) or 99) > top:
                self.fault("layers", f"pin {name} is on {pin['layer']}")
        vias = dict(self.lef_vias)
        vias.update(self.design["vias"])
        for name, net in self.design["nets"].items():
            used = set()
            for layer in net["layers"]:
                used |= vias.get(layer, {layer})
            high = [layer for layer in used if (layer_number(layer) or 0) > top]
            if high:
                self.fault("layers", f"signal net {name} uses {sorted(high)}")
        mesh = set()
        for net, use, layer, shape, via in self.design["special"]:
            if (layer_number(layer) or 0) > top:
                if use not in ("POWER", "GROUND"):
                    self.fault("layers", f"special net {net} ({use}) uses {layer}")
                mesh.add(layer)
        for layer in ("M8", "M9"):
            if layer not in mesh:
                self.fault("layers", f"the supply mesh has nothing on {layer}")


MUTATIONS = {
    "macro_turned": ("macros", lambda design, settings: first_macro(design, north=True).update(orient="R90")),
    "north_macro_flipped": ("macros", lambda design, settings: first_macro(design, north=True).update(orient="MX")),
    "cell_in_keepout": ("keepout", lambda design, settings: first_cell(design).update(
        at=(settings["keepout_center_x"] * design["dbu"], settings["keepout_center_y"] * design["dbu"]))),
    "blockage_dropped": ("keepout", lambda design, settings: design["blockages"].pop(
        next(index for index, (kind, box) in enumerate(design["blockages"]) if kind == "M3"))),
    "rail_in_keepout": ("keepout", lambda design, settings: design["special"].append(
        ("VDD", "POWER", "M2", [settings["keepout_center_x"] * design["dbu"] - 5000, settings["keepout_center_y"] * design["dbu"],
                                settings["keepout_center_x"] * design["dbu"] + 5000, settings["keepout_center_y"] * design["dbu"] + 18], None))),
    "wire_in_keepout": ("keepout", lambda design, settings: next(iter(design["nets"].values()))["shapes"].append(
        ("M3", [settings["keepout_center_x"] * design["dbu"], settings["keepout_center_y"] * design["dbu"] - 5000,
                settings["keepout_center_x"] * design["dbu"] + 18, settings["keepout_center_y"] * design["dbu"] + 5000], None))),
    "wire_in_corridor": ("corridor", lambda design, settings: next(iter(design["nets"].values()))["shapes"].append(
        ("M5", [settings["keepout_center_x"] * design["dbu"], 20000,
                settings["keepout_center_x"] * design["dbu"] + 24, 30000], None))),
    "cell_in_corridor": ("corridor", lambda design, settings: first_cell(design).update(
        at=(settings["keepout_center_x"] * design["dbu"], 20000))),
    "pin_in_corridor": ("corridor", lambda design, settings: design["pins"]["reg_req"].update(
        at=(settings["keepout_center_x"] * design["dbu"], design["die"][1]))),
    "north_pins_swapped": ("pins", lambda design, settings: swap_pins(design, "stream_in1_data[3]", "stream_in1_data[4]")),
    "pin_on_wrong_edge": ("pins", lambda design, settings: design["pins"]["lookup_key[0]"].update(
        at=(design["die"][2], design["pins"]["lookup_key[0]"]["at"][1]))),
    "chain_broken": ("chains", lambda design, settings: break_chain(design)),
    "chain_ends_on_crossing": ("chains", lambda design, settings: cross_chain_tail(design)),
    "spares_on_one_chain": ("chains", lambda design, settings: gather_spare_taps(design, settings)),
    "signal_on_m8": ("layers", lambda design, settings: next(iter(design["nets"].values()))["layers"].add("M8")),
    "macros_doubled": ("utilization", lambda design, settings: double_macros(design)),
    "slvt_everywhere": ("flavours", lambda design, settings: all_slvt(design)),
}


def first_macro(design, north):
    mid = (design["die"][1] + design["die"][3]) / 2
    name = sorted(name for name, component in design["components"].items()
                  if component["master"].startswith("fakeram") and (component["at"][1] > mid) == north)[0]
    return design["components"][name]


def first_cell(design):
    name = sorted(name for name, component in design["components"].items() if component["master"].startswith("SDFH"))[0]
    return design["components"][name]


def swap_pins(design, first, second):
    design["pins"][first]["at"], design["pins"][second]["at"] = design["pins"][second]["at"], design["pins"][first]["at"]


def break_chain(design):
    for net in design["nets"].values():
        kept = [connection for connection in net["connections"] if connection[1] != "SI"]
        if len(kept) != len(net["connections"]):
            net["connections"] = kept
            return


def gather_spare_taps(design, settings):
    prefix = f"{settings['spare_prefix'][0]}_"
    taps = []
    for net in design["nets"].values():
        kept = [connection for connection in net["connections"] if not (connection[0].startswith(prefix) and connection[1] == "SI")]
        taps += [connection for connection in net["connections"] if connection not in kept]
        net["connections"] = kept
    if not taps:
        raise ValueError("no spare flop taps a chain")
    design["nets"][design["pins"]["scan_in[0]"]["net"]]["connections"] += taps


def cross_chain_tail(design):
    pins_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            pins_of.setdefault(inst, {})[pin] = name
    net = design["pins"]["scan_out[15]"]["net"]
    for _ in range(8):
        driver = next((inst, pin) for inst, pin in design["nets"][net]["connections"] if pin in ("QN", "Y"))
        if driver[1] == "QN":
            break
        net = pins_of[driver[0]]["A"]
    tail = driver[0]
    source = next(name for name, component in sorted(design["components"].items())
                  if component["master"].startswith("SDFH") and name != tail and "u_reg_bridge" not in name)
    old, new = pins_of[tail]["D"], pins_of[source]["QN"]
    design["nets"][old]["connections"].remove((tail, "D"))
    design["nets"][new]["connections"].append((tail, "D"))


def all_slvt(design):
    for component in design["components"].values():
        if component["master"].endswith("_ASAP7_75t_L") or component["master"].endswith("_ASAP7_75t_R"):
            component["master"] = component["master"].rsplit("_", 1)[0] + "_SL"


def double_macros(design):
    for name, component in list(design["components"].items()):
        if component["master"].startswith("fakeram"):
            design["components"][name + "_copy"] = dict(component)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--expect-failures", action="store_true", help="apply each mutation and require the check to fail on it")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings, args.platform)
        masters, lef_vias = read_lefs(args.platform)
        design = read_def(args.def_file, lef_vias)
        checker = Checker(design, settings, masters, lef_vias)
        faults = checker.run()
    except (Fault, OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"floorplan check could not run: {error}")
        return 1
    for note in checker.notes:
        print(note)
    for kind, text in faults:
        print(f"FAIL {kind}: {text}")
    if not args.expect_failures:
        print(f"floorplan check: {'passed' if not faults else f'{len(faults)} faults'}")
        return 1 if faults else 0
    if faults:
        print("the layout itself fails, so the mutations prove nothing")
        return 1
    missed = 0
    for name, (kind, mutate) in MUTATIONS.items():
        mutated = copy.deepcopy(design)
        try:
            mutate(mutated, settings)
            found = Checker(mutated, settings, masters, lef_vias).run()
        except (Fault, KeyError, ValueError, IndexError, StopIteration) as error:
            print(f"mutation {name}: could not run ({error})")
            missed += 1
            continue
        kinds = {fault_kind for fault_kind, text in found}
        caught = kind in kinds
        missed += not caught
        print(f"mutation {name}: {'caught' if caught else 'MISSED'} ({len(found)} faults: {', '.join(sorted(kinds)) or 'none'})")
    print(f"{len(MUTATIONS) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
