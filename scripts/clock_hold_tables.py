#!/usr/bin/env python3
"""Tables of the clock and hold trace: tree levels, skew before and after routing, hold buffers by
stage and path, repair cells and SLVT share by stage."""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_kinds import cell_kind  # noqa: E402

INSTANCE = re.compile(r"^\s*(\S+_ASAP7_75t_\S+|fakeram\S*)\s+(\S+)\s*\(", re.M)
PORT_GROUPS = ("stream_in", "stream_out", "lookup", "learn", "reg", "scan_in")


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def instances(netlist):
    return {name.replace("\\", ""): cell for cell, name in INSTANCE.findall(Path(netlist).read_text())}


def level_table(trace, corners):
    lines = []
    for tree in ("register", "macro"):
        lines.append(f"{tree} tree")
        lines.append(f"{'level':>5} {'cells':>5}  {'masters':<44}" + "".join(
            f"{corner + ' wire':>11}{corner + ' cell':>11}{corner + ' out':>17}" for corner in corners) + f"{'net um':>8}")
        per_corner = {}
        for corner in corners:
            cells = read_tsv(trace / f"clock_cells_{corner}.tsv")
            outputs = {row["cell"]: float(row["output_ps"]) for row in cells}
            groups = defaultdict(list)
            for row in cells:
                if row["tree"] != tree:
                    continue
                wire = float(row["input_ps"]) - outputs.get(row["driver"], 0.0)
                groups[int(row["level"])].append((row, wire, float(row["output_ps"]) - float(row["input_ps"])))
            per_corner[corner] = groups
        for level in sorted(per_corner[corners[0]]):
            rows = per_corner[corners[0]][level]
            masters = Counter(re.sub(r"_ASAP7_75t_\w+", "", row["master"]) for row, _, _ in rows)
            text = f"{level:>5} {len(rows):>5}  {', '.join(f'{m} {n}' for m, n in masters.most_common(4)):<44}"
            for corner in corners:
                group = per_corner[corner][level]
                low = min(float(row["output_ps"]) for row, _, _ in group)
                high = max(float(row["output_ps"]) for row, _, _ in group)
                text += (f"{statistics.mean(w for _, w, _ in group):>11.1f}{statistics.mean(c for _, _, c in group):>11.1f}"
                         f"{f'{low:.1f} to {high:.1f}':>17}")
            text += f"{statistics.mean(float(row['length_um']) for row, _, _ in rows):>8.0f}"
            lines.append(text)
        sinks = [row for row in read_tsv(trace / f"clock_sinks_{corners[0]}.tsv") if row["tree"] == tree]
        kinds = Counter((row["kind"], row["level"]) for row in sinks)
        lines.append("sinks: " + ", ".join(f"{n} {kind} behind level {level}" for (kind, level), n in sorted(kinds.items())))
        lines.append("")
    return lines


def sink_arrivals(trace, corner, kind="flop"):
    return {row["pin"]: row for row in read_tsv(trace / f"clock_sinks_{corner}.tsv") if row["kind"] == kind}


def chain(cells, name):
    found = []
    while name in cells:
        found.append(name)
        name = cells[name]["driver"]
    return found[::-1]


def skew_table(stages, corner):
    lines = []
    arrivals = {}
    for label, trace in stages.items():
        cells = {row["cell"]: row for row in read_tsv(trace / f"clock_cells_{corner}.tsv")}
        sinks = sink_arrivals(trace, corner)
        arrivals[label] = (cells, sinks)
        ordered = sorted(sinks.values(), key=lambda row: float(row["arrival_ps"]))
        values = [float(row["arrival_ps"]) for row in ordered]
        lines.append(f"{label} at {corner}: {len(values)} flops, mean {statistics.mean(values):.1f}, "
                     f"{values[0]:.1f} to {values[-1]:.1f} ps, skew {values[-1] - values[0]:.1f} ps")
        for row in (ordered[0], ordered[-1]):
            path = chain(cells, row["driver"])
            lines.append(f"  {row['pin']} {float(row['arrival_ps']):.1f} ps, leaf net {row['net']} "
                         f"{row['length_um']} um, rule {row['rule']}")
            lines.append("    " + " > ".join(
                f"{name.replace(chr(92), '')} {float(cells[name]['output_ps']):.1f}" for name in path[7:]))
    labels = list(stages)
    if len(labels) == 2:
        (_, before), (_, after) = arrivals[labels[0]], arrivals[labels[1]]
        change = sorted((float(after[pin]["arrival_ps"]) - float(before[pin]["arrival_ps"]), pin) for pin in before)
        values = [value for value, _ in change]
        lines.append(f"{labels[1]} less {labels[0]} at {corner}: mean {statistics.mean(values):+.1f}, "
                     f"{values[0]:+.1f} ({change[0][1]}) to {values[-1]:+.1f} ({change[-1][1]})")
        buckets = Counter(int(value // 5) * 5 for value in values)
        lines.append("  flops by change (ps): " + ", ".join(f"{b:+d}..{b + 5:+d} {buckets[b]}" for b in sorted(buckets)))
        # where the change arises along each flop's clock path
        cells_before, sinks_before = arrivals[labels[0]]
        cells_after, sinks_after = arrivals[labels[1]]
        shares = defaultdict(list)
        for pin in sinks_before:
            path = chain(cells_after, sinks_after[pin]["driver"])
            previous = 0.0
            for name in path:
                delta = float(cells_after[name]["output_ps"]) - float(cells_before[name]["output_ps"])
                shares[int(cells_after[name]["level"])].append(delta - previous)
                previous = delta
            shares["flop pin"].append(float(sinks_after[pin]["arrival_ps"]) - float(sinks_before[pin]["arrival_ps"]) - previous)
        lines.append("  change added at each level, over the flops behind it (mean, least, most, ps):")
        for level in sorted(shares, key=lambda key: (isinstance(key, str), key)):
            values = shares[level]
            lines.append(f"    {str(level):>8} {statistics.mean(values):+6.1f} {min(values):+6.1f} {max(values):+6.1f}")
    lines.append("")
    return lines


def port_group(start):
    if "/" in start:
        return "flop or macro"
    base = re.sub(r"\[.*", "", start)
    for prefix in PORT_GROUPS:
        if base.startswith(prefix):
            return prefix + "*"
    return base


def hold_tables(paths_file, netlists):
    names = {stage: {name for name in instances(path) if re.fullmatch(r"hold\d+", name)} for stage, path in netlists.items()}
    first = {}
    for stage, found in names.items():
        for name in found:
            first.setdefault(name, stage)
    rows = read_tsv(paths_file)
    stages = [stage for stage in netlists if any(first.get(row["buffer"]) == stage for row in rows)]
    table = defaultdict(Counter)
    ends = defaultdict(set)
    slacks = defaultdict(list)
    starts = defaultdict(Counter)
    for row in rows:
        pin = row["end"].rsplit("/", 1)[-1] if "/" in row["end"] else "port"
        group = port_group(row["start"])
        if group == "flop or macro":
            group = "macro output" if "u_macro/" in row["start"] else ("flop to scan-in" if pin == "SI" else "flop to data pin")
        else:
            group = f"{group} to {'scan-in' if pin == 'SI' else 'data pin'}"
        table[group][first[row["buffer"]]] += 1
        ends[group].add(row["end"])
        slacks[group].append(float(row["slack_ps"]))
        starts[group][re.sub(r"\[\d+\]", "[*]", row["start"])] += 1
    width = max(len(group) for group in table) + 2
    lines = [f"{'path class':<{width}}" + "".join(f"{stage:>8}" for stage in stages)
             + f"{'total':>8}{'ends':>7}{'each':>6}{'least slack':>13}"]
    for group in sorted(table, key=lambda key: -sum(table[key].values())):
        total = sum(table[group].values())
        lines.append(f"{group:<{width}}" + "".join(f"{table[group][stage]:>8}" for stage in stages)
                     + f"{total:>8}{len(ends[group]):>7}{total / len(ends[group]):>6.1f}{min(slacks[group]):>13.1f}")
    lines.append(f"{'all':<{width}}" + "".join(f"{sum(table[g][stage] for g in table):>8}" for stage in stages)
                 + f"{len(rows):>8}")
    lines.append("")
    lines.append("top sources by count:")
    counted = Counter()
    for group in table:
        for start, count in starts[group].items():
            counted[(start, group)] += count
    for (start, group), count in counted.most_common(12):
        lines.append(f"  {count:>5}  {start}  ({group})")
    masters = Counter(row["master"] for row in rows)
    lines.append("masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    lines.append("")
    return lines


def stage_tables(netlists):
    stages = {stage: instances(path) for stage, path in netlists.items()}
    first = {}
    for stage, found in stages.items():
        for name in found:
            first.setdefault(name, stage)
    final = list(stages)[-1]
    lines = ["repair cells of the final netlist by the stage that first holds them"]
    lines.append(f"{'kind':<24}" + "".join(f"{stage:>9}" for stage in stages) + f"{'total':>9}")
    groups = defaultdict(Counter)
    for name, cell in stages[final].items():
        kind = cell_kind(name, cell, set())
        if kind in ("repair buffers", "repair gates", "hold buffers"):
            label = re.sub(r"\d+$", "", name) if kind != "hold buffers" else "hold"
            groups[f"{kind} ({label})"][first[name]] += 1
    for label in sorted(groups):
        lines.append(f"{label:<24}" + "".join(f"{groups[label][stage]:>9}" for stage in stages)
                     + f"{sum(groups[label].values()):>9}")
    lines.append("")
    lines.append("SLVT share of the placed cells (spares and ties in, macros, taps and fill out)")
    lines.append(f"{'stage':<10}{'cells':>8}{'SLVT':>8}{'share':>8}   SLVT by kind")
    for stage, found in stages.items():
        kinds = Counter()
        total = slvt = 0
        for name, cell in found.items():
            kind = cell_kind(name, cell, set())
            if kind == "taps, fill and decap" or cell.startswith("fakeram") or re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                continue
            total += 1
            if cell.endswith("_SL"):
                slvt += 1
                kinds[kind] += 1
        lines.append(f"{stage:<10}{total:>8}{slvt:>8}{100.0 * slvt / total:>7.1f}%   "
                     + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True, help="folder with the clock and hold probes' output")
    parser.add_argument("--netlist", action="append", required=True, metavar="STAGE=PATH", help="stage netlists in flow order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    trace = Path(arguments.trace)
    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    for stage, path in netlists.items():
        if not Path(path).is_file():
            print(f"clock and hold tables: no netlist for {stage} at {path}", file=sys.stderr)
            return 1
    lines = ["# clock tree levels, routed and extracted"] + level_table(trace / "eco", ["slow", "fast"])
    lines += ["# clock tree levels, clock tree stage, placement estimate"] + level_table(trace / "cts", ["slow", "fast"])
    for corner in ("slow", "fast"):
        lines += [f"# flop arrivals at {corner}"] + skew_table({"cts": trace / "cts", "eco": trace / "eco"}, corner)
    lines += ["# hold buffers by path class and stage (shortest path through each, fast corner, func mode)"]
    lines += hold_tables(trace / "hold" / "hold_paths_fast.tsv", netlists)
    lines += ["# repair cells and SLVT"] + stage_tables(netlists)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
