#!/usr/bin/env python3
"""Correlation of two parasitic extractions of one layout, on the nets that an ECO changed and on
base nets matched to them by routed length, layer mix and fanout."""

import argparse
import json
import math
import re
import statistics
import sys
from collections import defaultdict

LOWER_METALS = ("M1", "M2", "M3")
MATCHES_PER_NET = 4
LEAST_MATCHED = 200


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# spef

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT")


def read_spef(path, keep_couplings=False):
    """Per net: total, ground and coupling capacitance (fF), resistance sum (ohm), loads, and with
    keep_couplings each coupling as (own node, other node, fF)."""
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    section = None
    net = None
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            where = f"{path}:{number}"
            key = words[0]
            if key == "*C_UNIT":
                capacitance_unit = float(words[1]) * UNITS[words[2].upper()] * 1e3
            elif key == "*R_UNIT":
                resistance_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key in HEADER_KEYS:
                pass
            elif key in ("*NAME_MAP", "*PORTS"):
                section = key
            elif key == "*D_NET":
                if capacitance_unit is None or resistance_unit is None:
                    raise InputError(f"{where}: a net before the units")
                if len(words) != 3:
                    raise InputError(f"{where}: unparsed net header: {line.strip()}")
                name = plain(names.get(words[1], words[1]))
                if name in nets:
                    raise InputError(f"{where}: net {name} given twice")
                net = {"total": float(words[2]) * capacitance_unit, "ground": 0.0, "coupling": 0.0,
                       "resistance": 0.0, "loads": 0, "nodes": set(), "couplings": []}
                nets[name] = net
                section = "*D_NET"
            elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                section = key
            elif key == "*END" and net is not None:
                net["nodes"] = frozenset(net["nodes"])
                net = None
                section = None
            elif section == "*NAME_MAP" and len(words) == 2 and re.fullmatch(r"\*\d+", key):
                names[key] = words[1]
            elif section == "*PORTS" and len(words) == 2 and words[1] in ("I", "O", "B"):
                pass
            elif section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                # a load is an instance input or an output port
                direction = words[2]
                if (key == "*I" and direction == "I") or (key == "*P" and direction == "O"):
                    net["loads"] += 1
                net["nodes"].add(words[1])
            elif section == "*CONN" and key in ("*C", "*L", "*S", "*D"):
                pass
            elif section == "*CAP" and len(words) == 3:
                net["ground"] += float(words[2]) * capacitance_unit
            elif section == "*CAP" and len(words) == 4:
                value = float(words[3]) * capacitance_unit
                net["coupling"] += value
                if keep_couplings:
                    net["couplings"].append((words[1], words[2], value))
            elif section == "*RES" and len(words) == 4:
                net["resistance"] += float(words[3]) * resistance_unit
            else:
                raise InputError(f"{where}: unparsed line: {line.strip()[:120]}")
    if net is not None:
        raise InputError(f"{path}: the last net has no *END")
    if not nets:
        raise InputError(f"{path}: no nets")
    return names, nets


def node_net(node, names, nets, pin_nets):
    """The net that a SPEF node belongs to: an internal node names its net, a pin node its instance."""
    owner, _, _ = node.partition(":")
    name = plain(names.get(owner, owner))
    if name in nets:
        return name
    pin = plain(names.get(owner, owner)) + ":" + node.partition(":")[2]
    return pin_nets.get(pin, "?" + pin)


def neighbour_couplings(names, nets, net_name):
    pin_nets = {}
    for name, net in nets.items():
        for node in net["nodes"]:
            owner, _, pin = node.partition(":")
            pin_nets[plain(names.get(owner, owner)) + ":" + pin] = name
    totals = defaultdict(float)
    for first, second, value in nets[net_name]["couplings"]:
        other = [node_net(node, names, nets, pin_nets) for node in (first, second)]
        other = [name for name in other if name != net_name]
        totals[other[0] if other else net_name] += value
    return totals


# def

def read_lef_vias(path):
    """Cut count of each fixed via of the technology LEF."""
    cuts = {}
    via = None
    layer = None
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                cuts[via] = [None, 0]
            elif via and words[:1] == ["LAYER"]:
                layer = words[1]
            elif via and words[:1] == ["RECT"] and layer and re.fullmatch(r"V\d", layer):
                cuts[via] = [layer, cuts[via][1] + 1]
            elif via and words[:1] == ["END"] and words[1:2] == [via]:
                via = None
    return {name: tuple(value) for name, value in cuts.items() if value[0]}


def read_def(path, via_cuts):
    """Per net: routed length by metal (um), cut count by via layer, doubled length (um) where two
    segments of the net overlap on one track, and its pins."""
    vias = dict(via_cuts)
    nets = {}
    dbu = None
    section = None
    text = ""
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "VIAS" and section is None:
                section = "VIAS"
            elif words[0] == "END" and words[1:2] == ["VIAS"]:
                section = None
            elif section == "VIAS" and words[0] == "-":
                rects = re.findall(r"\+ RECT (V\d)", line)
                layers = re.search(r"\+ LAYERS \S+ (V\d) \S+", line)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                if rects:
                    vias[words[1]] = (rects[0], len(rects))
                elif layers and rowcol:
                    vias[words[1]] = (layers.group(1), int(rowcol.group(1)) * int(rowcol.group(2)))
                else:
                    raise InputError(f"{path}:{number}: unparsed via: {line.strip()[:120]}")
            elif words[0] == "NETS" and section is None:
                section = "NETS"
            elif words[0] == "END" and words[1:2] == ["NETS"]:
                if text:
                    raise InputError(f"{path}:{number}: a net without its closing ';'")
                section = None
            elif section == "NETS":
                text += " " + line.strip()
                if text.rstrip().endswith(";"):
                    name, net = parse_def_net(text, vias, dbu, f"{path}:{number}")
                    nets[name] = net
                    text = ""
    if dbu is None or not nets:
        raise InputError(f"{path}: no units or no nets")
    return nets


def parse_def_net(text, vias, dbu, where):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{where}: unparsed net: {text[:120]}")
    name = plain(tokens[1])
    net = {"length": defaultdict(float), "cuts": defaultdict(int), "vias": 0, "pins": 0,
           "segments": defaultdict(list), "patches": 0}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        net["pins"] += 1
        index += 4
    layer = None
    point = None
    while index < len(tokens) - 1:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, point = tokens[index + 2], None
                index += 3
            elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN"):
                index += 3
            else:
                raise InputError(f"{where}: net {name}: unhandled '+ {keyword}'")
        elif token == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            if len(values) not in (2, 3):
                raise InputError(f"{where}: net {name}: unparsed point ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                add_segment(net, layer, point, (x, y), dbu, where, name)
            point = (x, y)
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise InputError(f"{where}: net {name}: unparsed patch")
            net["patches"] += 1
            index += 7
        elif token == "TAPER" or token == "VIRTUAL":
            index += 1
        elif token in vias:
            cut, count = vias[token]
            net["cuts"][cut] += count
            net["vias"] += 1
            index += 1
        else:
            raise InputError(f"{where}: net {name}: unparsed token '{token}'")
    return name, net


def add_segment(net, layer, start, end, dbu, where, name):
    if start[0] != end[0] and start[1] != end[1]:
        raise InputError(f"{where}: net {name}: diagonal segment on {layer}")
    length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
    net["length"][layer] += length
    if start[0] == end[0]:
        track = (layer, "v", start[0])
        low, high = sorted((start[1], end[1]))
    else:
        track = (layer, "h", start[1])
        low, high = sorted((start[0], end[0]))
    if high > low:
        net["segments"][track].append((low, high))


def doubled_length(net, dbu):
    """Length that more than one segment of the net covers on the same track."""
    doubled = 0
    for spans in net["segments"].values():
        spans.sort()
        reach = None
        for low, high in spans:
            if reach is not None and low < reach:
                doubled += min(high, reach) - low
            reach = high if reach is None else max(reach, high)
    return doubled / dbu


# matching and figures

def features(net):
    length = sum(net["length"].values())
    lower = sum(net["length"].get(metal, 0.0) for metal in LOWER_METALS)
    return length, (lower / length if length else 0.0)


def match_base(changed, candidates, per_net):
    """For each changed net, the base nets nearest by log length, lower-metal share and log fanout;
    ties by name, so that the choice is the same on every run."""
    chosen = {}
    for name in sorted(changed):
        length, share, loads = changed[name]
        scored = []
        for other, (other_length, other_share, other_loads) in candidates.items():
            distance = (abs(math.log(length / other_length)) / 0.25 + abs(share - other_share) / 0.1
                        + abs(math.log(max(loads, 1) / max(other_loads, 1))) / 0.5)
            scored.append((distance, other))
        scored.sort()
        for distance, other in scored[:per_net]:
            chosen.setdefault(other, (name, distance))
    return chosen


def quantile(values, fraction):
    values = sorted(values)
    if not values:
        return float("nan")
    position = fraction * (len(values) - 1)
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def rank_sum_test(first, second):
    """Two-sided Mann-Whitney U test, normal approximation with tie correction: (U, z, p)."""
    pooled = sorted([(value, 0) for value in first] + [(value, 1) for value in second])
    ranks = [0.0] * len(pooled)
    ties = 0.0
    start = 0
    while start < len(pooled):
        end = start
        while end + 1 < len(pooled) and pooled[end + 1][0] == pooled[start][0]:
            end += 1
        for index in range(start, end + 1):
            ranks[index] = (start + end) / 2 + 1
        count = end - start + 1
        ties += count ** 3 - count
        start = end + 1
    n1, n2 = len(first), len(second)
    rank_first = sum(rank for rank, (_, group) in zip(ranks, pooled) if group == 0)
    u = rank_first - n1 * (n1 + 1) / 2
    total = n1 + n2
    variance = n1 * n2 / 12 * ((total + 1) - ties / (total * (total - 1)))
    z = (u - n1 * n2 / 2) / math.sqrt(variance) if variance > 0 else 0.0
    p = math.erfc(abs(z) / math.sqrt(2))
    return u, z, p


RATIOS = (("total C", "total"), ("coupling C", "coupling"), ("ground C", "ground"), ("R", "resistance"))


def compare(args):
    for path in (args.layout_spef, args.signoff_spef, args.def_file, args.changed, args.tech_lef):
        open_text(path).close()
    with open_text(args.changed) as file:
        record = json.load(file)
    if args.changed_key not in record:
        raise InputError(f"{args.changed}: no key {args.changed_key}")
    changed_names = sorted(plain(name) for name in record[args.changed_key])

    wiring = read_def(args.def_file, read_lef_vias(args.tech_lef))
    _, layout = read_spef(args.layout_spef)
    _, signoff = read_spef(args.signoff_spef)
    # the bad case: the changed nets' capacitance in the layout's SPEF scaled, which must be found
    if args.scale_changed != 1.0:
        for name in changed_names:
            if name in layout:
                for key in ("total", "ground", "coupling"):
                    if key in layout[name]:
                        layout[name][key] *= args.scale_changed

    # a net without wire, such as a pin that the ECO left alone on its net, has no parasitics to compare
    for name in changed_names:
        if name not in wiring:
            raise InputError(f"changed net {name} is missing in the DEF")
    routed = sorted(name for name, net in wiring.items() if sum(net["length"].values()) > 0)
    for name in routed:
        for label, nets in (("layout's SPEF", layout), ("sign-off's SPEF", signoff)):
            if name not in nets:
                raise InputError(f"routed net {name} is missing in the {label}")

    def row_of(name):
        length, share = features(wiring[name])
        return length, share, signoff[name]["loads"]

    changed = {name: row_of(name) for name in changed_names if features(wiring[name])[0] > 0}
    unrouted = [name for name in changed_names if name not in changed]
    changed_set = set(changed_names)
    candidates = {name: row_of(name) for name in routed if name not in changed_set and signoff[name]["total"] > 0}
    per_net = MATCHES_PER_NET
    chosen = match_base(changed, candidates, per_net)
    while len(chosen) < LEAST_MATCHED:
        per_net += 1
        chosen = match_base(changed, candidates, per_net)

    dbu = 1000
    columns = ["net", "group", "matched_to", "length_um", "m1_m3_share", "fanout", "vias", "cuts_v1_v3",
               "doubled_um"]
    for label in ("layout", "signoff"):
        columns += [f"{label}_total_fF", f"{label}_coupling_fF", f"{label}_ground_fF", f"{label}_r_ohm"]
    columns += ["ratio_total", "ratio_coupling", "ratio_ground", "ratio_r"]
    rows = []
    groups = [("changed", name, "-") for name in sorted(changed)]
    groups += [("base", name, chosen[name][0]) for name in sorted(chosen)]
    for group, name, matched in groups:
        net = wiring[name]
        length, share = features(net)
        values = [name, group, matched, f"{length:.3f}", f"{share:.3f}", str(signoff[name]["loads"]),
                  str(net["vias"]), str(sum(net["cuts"].get(cut, 0) for cut in ("V1", "V2", "V3"))),
                  f"{doubled_length(net, dbu):.3f}"]
        ratios = {}
        for key, field in (("total", "total"), ("coupling", "coupling"), ("ground", "ground"), ("r", "resistance")):
            ratios[key] = layout[name][field] / signoff[name][field] if signoff[name][field] > 0 else float("nan")
        for nets in (layout, signoff):
            values += [f"{nets[name]['total']:.4f}", f"{nets[name]['coupling']:.4f}",
                       f"{nets[name]['ground']:.4f}", f"{nets[name]['resistance']:.3f}"]
        values += [f"{ratios[key]:.4f}" for key in ("total", "coupling", "ground", "r")]
        rows.append(values)
    with open(args.out_tsv, "w") as file:
        file.write("\t".join(columns) + "\n")
        for values in rows:
            file.write("\t".join(values) + "\n")

    index = {column: position for position, column in enumerate(columns)}
    lines = [f"layout's SPEF   {args.layout_spef}", f"sign-off's SPEF {args.signoff_spef}", f"DEF             {args.def_file}",
             f"changed nets {len(changed_names)}, routed {len(changed)}, without wire {len(unrouted)}"
             + (f" ({', '.join(unrouted)})" if unrouted else ""),
             f"matched base nets {len(chosen)} ({per_net} nearest to each changed net by length, M1-M3 share and fanout)", ""]
    subsets = [("changed", lambda row: row[index["group"]] == "changed"),
               ("base", lambda row: row[index["group"]] == "base"),
               ("changed, M1-M3 share >= 0.9", lambda row: row[index["group"]] == "changed" and float(row[index["m1_m3_share"]]) >= 0.9),
               ("base, M1-M3 share >= 0.9", lambda row: row[index["group"]] == "base" and float(row[index["m1_m3_share"]]) >= 0.9)]
    lines.append(f"{'group':30s} {'ratio':11s} {'nets':>5s} {'median':>7s} {'p10':>7s} {'p90':>7s}")
    for label, test in subsets:
        selected = [row for row in rows if test(row)]
        for ratio_label, key in (("total C", "ratio_total"), ("coupling C", "ratio_coupling"),
                                 ("ground C", "ratio_ground"), ("R", "ratio_r")):
            values = [float(row[index[key]]) for row in selected if not math.isnan(float(row[index[key]]))]
            lines.append(f"{label:30s} {ratio_label:11s} {len(values):5d} {quantile(values, 0.5):7.3f} "
                         f"{quantile(values, 0.1):7.3f} {quantile(values, 0.9):7.3f}")
    lines.append("")

    # the verdict goes by the total capacitance and resistance, which the timer reads; the split
    # between ground and coupling follows the neighbours, which differ in the spare clusters
    verdicts = []
    for ratio_label, key, judged in (("total C", "ratio_total", True), ("R", "ratio_r", True),
                                     ("coupling C", "ratio_coupling", False), ("ground C", "ratio_ground", False)):
        first = [float(row[index[key]]) for row in rows if row[index["group"]] == "changed"]
        second = [float(row[index[key]]) for row in rows if row[index["group"]] == "base"]
        first = [value for value in first if not math.isnan(value)]
        second = [value for value in second if not math.isnan(value)]
        _, z, p = rank_sum_test(first, second)
        shift = statistics.median(first) - statistics.median(second)
        differs = p < 0.01 and abs(shift) > 0.02
        if judged:
            verdicts.append(differs)
        lines.append(f"{ratio_label:11s} changed against matched base: median shift {shift:+.3f}, rank-sum z {z:+.2f}, "
                     f"p {p:.3g}: {'differ' if differs else 'no difference'}{'' if judged else ' (not judged)'}")
    lines.append("differ: p < 0.01 and a median shift over 0.02")
    overlapping = sorted((doubled_length(net, dbu), name) for name, net in wiring.items() if doubled_length(net, dbu) > 0)
    lines.append(f"nets of the DEF with doubled wire on one track: {len(overlapping)}, "
                 f"{sum(name in changed_set for _, name in overlapping)} of them changed")
    for value, name in reversed(overlapping[-10:]):
        lines.append(f"  {name} {value:.3f} um")
    lines.append("")
    lines.append("the changed nets " + ("differ from" if any(verdicts) else "do not differ from")
                 + " the matched base nets in the ratio of the two extractions")
    with open(args.out_summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if any(verdicts):
        print("extraction correlation: the changed nets differ from the matched base nets", file=sys.stderr)
        return 2
    return 0


def neighbours(args):
    tables = []
    for path in args.spef:
        names, nets = read_spef(path, keep_couplings=True)
        for net in args.net:
            if plain(net) not in nets:
                raise InputError(f"{path}: no net {net}")
        tables.append((path, nets, {net: neighbour_couplings(names, nets, plain(net)) for net in args.net}))
    lines = []
    for net in args.net:
        lines.append(f"net {net}")
        for label, (path, nets, _) in zip(("first", "second"), tables):
            entry = nets[plain(net)]
            lines.append(f"  {label}: {path}: total {entry['total']:.4f} fF, ground {entry['ground']:.4f}, "
                         f"coupling {entry['coupling']:.4f}, R {entry['resistance']:.2f} ohm")
        others = sorted(set().union(*(table[2][net].keys() for table in tables)))
        rows = [([table[2][net].get(other, 0.0) for table in tables], other) for other in others]
        rows.sort(key=lambda row: (-abs(row[0][-1] - row[0][0]), row[1]))
        lines.append(f"  {'neighbour':40s} " + " ".join(f"{'fF':>9s}" for _ in tables) + f" {'change':>9s}")
        for values, other in rows:
            lines.append(f"  {other:40s} " + " ".join(f"{value:9.4f}" for value in values) + f" {values[-1] - values[0]:+9.4f}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    return 0


# stage delays

POINT = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) ([\^v]) (\S+) \((\S+)\)$")
LINE = re.compile(r"^\s*([-\d.]+)?\s*([-\d.]+)\s+(clock network delay \(propagated\)|clock uncertainty|"
                  r"clock reconvergence pessimism|library setup time|data arrival time|data required time|slack \(\w+\))$")


def read_paths(path):
    """The paths of one run of scripts/extraction_paths.tcl: per path its stages and its totals."""
    paths = []
    report = None
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if text.startswith("path "):
                match = re.fullmatch(r"path (\S+) from (\S+) slack (-?[\d.]+)", text)
                if not match:
                    raise InputError(f"{where}: unparsed path line")
                paths.append({"end": match.group(1), "start": match.group(2), "slack": float(match.group(3)),
                              "stages": [], "totals": {}})
            elif text == "report begin":
                report = paths[-1]
                captured = False
            elif text == "report end":
                if "slack" not in report["totals"]:
                    raise InputError(f"{where}: a report without its slack")
                report = None
            elif report is not None and not captured:
                point = POINT.match(text)
                other = LINE.match(text)
                if point:
                    fanout, load, slew, delay, time, edge, pin, cell = point.groups()
                    report["stages"].append({"pin": pin, "cell": cell, "edge": edge, "load": load,
                                             "slew": float(slew), "delay": float(delay), "time": float(time)})
                elif other:
                    label = other.group(3)
                    value = float(other.group(1) if label.startswith("clock") or label == "library setup time" else other.group(2))
                    key = "slack" if label.startswith("slack") else label
                    side = "capture " if key == "clock network delay (propagated)" and key in report["totals"] else ""
                    report["totals"][side + key] = value
                    if key == "slack":
                        captured = True
                elif text.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type", "Fanout", "----",
                                      " ", "")) and not re.search(r"\d \S+ \(\S+\)$", text):
                    pass
                else:
                    raise InputError(f"{where}: unparsed report line: {text.strip()[:100]}")
            elif text.startswith("parasitics ") or report is not None:
                pass
            else:
                raise InputError(f"{where}: unparsed line: {text[:100]}")
    if not paths:
        raise InputError(f"{path}: no paths")
    return paths


def stage_table(args):
    first = read_paths(args.first)
    second = read_paths(args.second)
    if [(path["end"], path["start"]) for path in first] != [(path["end"], path["start"]) for path in second]:
        raise InputError("the two runs report different paths")
    lines = [f"first  {args.first}", f"second {args.second}", ""]
    for one, other in zip(first, second):
        if [stage["pin"] for stage in one["stages"]] != [stage["pin"] for stage in other["stages"]]:
            raise InputError(f"the paths to {one['end']} pass different pins")
        lines.append(f"path to {one['end']} from {one['start']}: slack {one['slack']:.2f} and {other['slack']:.2f} ps, "
                     f"{one['slack'] - other['slack']:+.2f}")
        lines.append(f"  {'pin':48s} {'kind':4s} {'load':>7s} {'load':>7s} {'slew':>7s} {'slew':>7s} {'delay':>7s} {'delay':>7s} {'change':>7s}")
        cell_change = net_change = 0.0
        for index, (a, b) in enumerate(zip(one["stages"], other["stages"])):
            output = a["load"] is not None
            kind = "cell" if output and index else ("net" if index else "-")
            change = a["delay"] - b["delay"]
            if kind == "cell":
                cell_change += change
            elif kind == "net":
                net_change += change
            lines.append(f"  {a['pin'][-48:]:48s} {kind:4s} {a['load'] or '-':>7s} {b['load'] or '-':>7s} {a['slew']:7.2f} "
                         f"{b['slew']:7.2f} {a['delay']:7.2f} {b['delay']:7.2f} {change:+7.2f}")
        for key in ("clock network delay (propagated)", "capture clock network delay (propagated)",
                    "clock reconvergence pessimism", "library setup time"):
            if key in one["totals"] and key in other["totals"]:
                lines.append(f"  {key:48s} {'':4s} {'':7s} {'':7s} {'':7s} {'':7s} {one['totals'][key]:7.2f} "
                             f"{other['totals'][key]:7.2f} {one['totals'][key] - other['totals'][key]:+7.2f}")
        lines.append(f"  data path: cells {cell_change:+.2f} ps, nets {net_change:+.2f} ps")
        lines.append("")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("compare", help="ratios of the two extractions, changed against matched base nets")
    table.add_argument("--layout-spef", required=True)
    table.add_argument("--signoff-spef", required=True)
    table.add_argument("--def", dest="def_file", required=True)
    table.add_argument("--tech-lef", required=True)
    table.add_argument("--changed", required=True, help="JSON record that lists the changed nets")
    table.add_argument("--changed-key", default="nets_rerouted")
    table.add_argument("--out-tsv", required=True)
    table.add_argument("--out-summary", required=True)
    table.add_argument("--scale-changed", type=float, default=1.0,
                       help="scale the changed nets' capacitance in the layout's SPEF, for the bad case")
    coupling = commands.add_parser("neighbours", help="coupling of named nets to each neighbour in two SPEFs")
    coupling.add_argument("--spef", action="append", required=True)
    coupling.add_argument("--net", action="append", required=True)
    coupling.add_argument("--out", required=True)
    stages = commands.add_parser("stages", help="stage delays of two runs of extraction_paths.tcl side by side")
    stages.add_argument("--first", required=True)
    stages.add_argument("--second", required=True)
    stages.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"compare": compare, "neighbours": neighbours, "stages": stage_table}[args.command](args)
    except (InputError, ValueError, KeyError, IndexError) as error:
        print(f"extraction correlation: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
