#!/usr/bin/env python3
"""Windows of the die that given nets' wiring crosses, and the DRC draws that ran them on that layout."""
import argparse
import hashlib
import json
import os
import re
import sys

from drc_windows import window_cells

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def record_nets(path, moved):
    nets = []
    with open(path) as handle:
        text = handle.read()
    rerouted = re.search(r"^nets rerouted: (\d+)\s*(.*)$", text, flags=re.M)
    if not rerouted or len(rerouted.group(2).split()) != int(rerouted.group(1)):
        sys.exit(f"{path}: no complete 'nets rerouted' line")
    nets += rerouted.group(2).split()
    if moved:
        others = re.search(r"^nets whose DEF wiring differs .*not rerouted by the ECO: (\d+)\s*(.*)$", text, flags=re.M)
        if not others or len(others.group(2).split()) != int(others.group(1)):
            sys.exit(f"{path}: no complete list of the nets whose wiring moved")
        nets += others.group(2).split()
    return nets


def statement_boxes(tokens, dbu):
    boxes, layer, previous, index, virtual = [], None, None, 0, False
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_KEYWORDS:
            layer, previous = tokens[index + 1], None
            index += 2
            continue
        if token == "VIRTUAL":
            virtual = True
        elif token == "RECT" and previous is not None:
            values = [int(value) for value in tokens[index + 2:index + 6]]
            boxes.append((layer, previous[0] + values[0], previous[1] + values[1], previous[0] + values[2], previous[1] + values[3]))
            index += 7
            continue
        elif token == "(" and layer is not None:
            end = tokens.index(")", index)
            fields = tokens[index + 1:end]
            x = previous[0] if fields[0] == "*" else int(fields[0])
            y = previous[1] if fields[1] == "*" else int(fields[1])
            if previous is not None and not virtual:
                boxes.append((layer, min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
            else:
                boxes.append((layer, x, y, x, y))
            previous, virtual = (x, y), False
            index = end + 1
            continue
        index += 1
    return [(layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu) for layer, x0, y0, x1, y1 in boxes]


def net_wiring(path, names):
    wanted = set(names)
    wiring, dbu, die, inside, current, text = {}, None, None, False, None, []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = values[:4]
            elif re.match(r"^NETS \d+ ;", stripped):
                inside = True
            elif stripped == "END NETS":
                break
            elif inside:
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    current, text = (name if name in wanted else None), []
                if current:
                    text.append(stripped)
                    if stripped.endswith(";"):
                        tokens = " ".join(text).replace("(", " ( ").replace(")", " ) ").split()
                        wiring[current] = statement_boxes(tokens[tokens.index("+"):] if "+" in tokens else [], dbu)
                        current = None
    if dbu is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    for name in names:
        if name not in wiring:
            sys.exit(f"{path}: no net {name}")
    return wiring, [value / dbu for value in die]


def window_box(die, pitch, column, row):
    return (die[0] + column * pitch[0], die[1] + row * pitch[1], die[0] + (column + 1) * pitch[0], die[1] + (row + 1) * pitch[1])


def crossed(boxes, die, pitch, columns, rows, margin):
    cells = set()
    for _, x0, y0, x1, y1 in boxes:
        first_column = max(0, int((x0 - margin - die[0]) // pitch[0]))
        last_column = min(columns - 1, int((x1 + margin - die[0]) // pitch[0]))
        first_row = max(0, int((y0 - margin - die[1]) // pitch[1]))
        last_row = min(rows - 1, int((y1 + margin - die[1]) // pitch[1]))
        cells |= {(column, row) for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)}
    return cells


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A draw counts only when its report holds a finished DRC check of this very DEF. Markers of the
# rules that the check failed on are placed in windows, so a window of a failed draw can still be clean.
def read_draw(run, def_hash, columns, rows):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"{report_path} not found: a draw counts only when its run has finished")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if check is None or check.get("status") not in ("pass", "fail"):
        sys.exit(f"{report_path}: no finished drc check")
    same_layout = any(key.endswith(".def") and value == def_hash for key, value in report.get("inputs", {}).items())
    failed_rules = {item["name"].split("/", 1)[1] for item in check.get("items", [])
                    if item.get("status") == "fail" and item.get("name", "").startswith("rule/")}
    markers = []
    if failed_rules:
        with open(os.path.join(run, "drc", "violations.txt")) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 5 and fields[0] in failed_rules:
                    markers.append([float(value) for value in fields[1:]])
    cells = window_cells(os.path.join(run, "drc"), columns, rows)
    if not cells or len(set(cells)) != len(cells):
        sys.exit(f"{run}: no window files, or two that map to one window")
    return {"name": os.path.basename(os.path.normpath(run)), "status": check["status"], "same": same_layout,
            "cells": set(cells), "markers": markers}


def verdict(draw, box):
    if not draw["same"]:
        return "another layout"
    if draw["status"] == "pass":
        return "pass"
    inside = [m for m in draw["markers"] if m[0] < box[2] and box[0] < m[2] and m[1] < box[3] and box[1] < m[3]]
    return f"fail, {len(inside)} markers" if inside else "clean in a failed draw"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout whose nets are placed")
    parser.add_argument("--nets", default="", help="net names, separated by spaces or commas")
    parser.add_argument("--record", help="an ECO's record.txt, whose rerouted nets are taken")
    parser.add_argument("--moved", action="store_true", help="with --record, also the nets whose wiring the router moved")
    parser.add_argument("--grid", default="38x19", help="columns x rows of the die's windows")
    parser.add_argument("--margin", type=float, default=0.1, help="um around each wire, via and patch")
    parser.add_argument("--planned", action="append", default=[], help="a stopped draw, whose window files show what its seed would run")
    parser.add_argument("runs", nargs="*", help="finished sign-off output folders, each with drc/ and report.json")
    args = parser.parse_args()

    names = args.nets.replace(",", " ").split() + (record_nets(args.record, args.moved) if args.record else [])
    if not names:
        sys.exit("no nets: give --nets or --record")
    names = list(dict.fromkeys(names))
    columns, rows = (int(value) for value in args.grid.split("x"))
    wiring, die = net_wiring(args.def_path, names)
    pitch = ((die[2] - die[0]) / columns, (die[3] - die[1]) / rows)

    by_net = {name: crossed(boxes, die, pitch, columns, rows, args.margin) for name, boxes in wiring.items()}
    needed = sorted(set().union(*by_net.values()))
    print(f"{'net':<28} windows (column, row)")
    for name in names:
        print(f"{name:<28} " + (" ".join(f"{column},{row}" for column, row in sorted(by_net[name])) or "none, no wiring left"))

    def_hash = sha256(args.def_path)
    draws = [read_draw(run, def_hash, columns, rows) for run in args.runs]
    planned = {}
    for run in args.planned:
        cells = window_cells(os.path.join(run, "drc"), columns, rows)
        if not cells:
            sys.exit(f"{run}: no window files")
        planned[os.path.basename(os.path.normpath(run))] = set(cells)

    print(f"\n{'window':<8} {'box (um)':<30} draws that ran it")
    missing = []
    for cell in needed:
        box = window_box(die, pitch, *cell)
        ran = [f"{draw['name']} ({verdict(draw, box)})" for draw in draws if cell in draw["cells"]]
        ran += [f"{name} (planned, not run)" for name, cells in planned.items() if cell in cells]
        box_text = " ".join(f"{value:.2f}" for value in box)
        print(f"{cell[0]},{cell[1]:<5} {box_text:<30} {', '.join(ran) or '-'}")
        checked = [draw for draw in draws if cell in draw["cells"] and draw["same"]]
        if not checked:
            missing.append(cell)
    failed = [cell for cell in needed for draw in draws
              if cell in draw["cells"] and draw["same"] and verdict(draw, window_box(die, pitch, *cell)).startswith("fail")]

    print(f"\n{len(names)} nets cross {len(needed)} windows; {len(needed) - len(missing)} checked on this layout by a finished draw, "
          f"{len(missing)} in none")
    for name, cells in planned.items():
        print(f"planned {name}: {len(cells & set(needed))} of the {len(needed)} windows")
    if missing or failed:
        print("net windows: FAIL" + (f", not checked: {' '.join(f'{c},{r}' for c, r in missing)}" if missing else "")
              + (f", markers in: {' '.join(f'{c},{r}' for c, r in failed)}" if failed else ""))
        return 1
    print("net windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
