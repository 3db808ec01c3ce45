#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws ran on, per draw and together."""
import argparse
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as db


# straps of the power grid by direction, as GDS layer numbers of M5 to M9
VERTICAL_STRAPS = (50, 70, 90)
HORIZONTAL_STRAPS = (60, 80)


# A window's file holds the die's boundary and every shape near the window. The grid's straps run
# through every window and are cut at its edges with a thin margin across their length, so the
# widest cut strap layer of each direction gives the window's place on that axis.
def strap_step(boxes, layers, along_x, pitch):
    spans = []
    for layer in layers:
        box = boxes.get(layer)
        if box is None:
            continue
        low, high = (box.left, box.right) if along_x else (box.bottom, box.top)
        if high - low < 2 * pitch:
            spans.append((high - low, (low + high) / 2))
    if not spans:
        return None
    return int(max(spans)[1] / pitch)


def window_cells(drc_dir, columns, rows):
    cells = []
    for path in sorted(glob.glob(os.path.join(drc_dir, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"{path}: {len(tops)} top cells")
        die = tops[0].dbbox()
        boxes = {}
        for index in layout.layer_indexes():
            box = tops[0].bbox_per_layer(index).to_dtype(layout.dbu)
            if not box.empty():
                boxes[layout.get_info(index).layer] = box
        column = strap_step(boxes, VERTICAL_STRAPS, True, die.width() / columns)
        row = strap_step(boxes, HORIZONTAL_STRAPS, False, die.height() / rows)
        if column is None or row is None or not (0 <= column < columns and 0 <= row < rows):
            sys.exit(f"{path}: no cut straps place the window")
        cells.append((column, row))
    return cells


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True, help="columns x rows of the die's windows, such as 38x19")
    parser.add_argument("--gds", help="count only draws whose report names this GDS's SHA-256 among its inputs")
    parser.add_argument("--all", action="store_true", help="fail unless the draws together cover every window")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    args = parser.parse_args()

    columns, rows_count = (int(value) for value in args.grid.split("x"))
    windows = columns * rows_count
    layout = sha256(args.gds) if args.gds else None
    union = set()
    rows = []
    for run in args.runs:
        report_path = os.path.join(run, "report.json")
        if not os.path.isfile(report_path):
            sys.exit(f"{report_path} not found")
        with open(report_path) as file:
            report = json.load(file)
        check = report.get("checks", {}).get("drc")
        if check is None:
            sys.exit(f"{report_path}: no drc check")
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        if violations is None:
            sys.exit(f"{report_path}: no drc_violations figure")
        cells = window_cells(os.path.join(run, "drc"), columns, rows_count)
        if not cells:
            sys.exit(f"{run}: no window files")
        if len(set(cells)) != len(cells):
            sys.exit(f"{run}: two window files map to one window")
        # the report's own count of windows must match the files and the grid
        noted = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in check.get("notes", [])]
        noted = [match for match in noted if match]
        if not noted or (int(noted[0].group(1)), int(noted[0].group(2))) != (len(cells), windows):
            sys.exit(f"{report_path}: the report does not say that the deck ran on {len(cells)} of {windows} windows")
        status = check.get("status")
        new = 0
        if layout and not any(key.endswith(".gds") and value == layout for key, value in report.get("inputs", {}).items()):
            status = "another layout"
        else:
            new = len(set(cells) - union)
            union |= set(cells)
        rows.append((os.path.basename(os.path.normpath(run)), status, len(cells), new, violations))

    print(f"{'draw':<24} {'status':<15} {'windows':>8} {'new':>5} {'violations':>10}")
    for row in rows:
        print(f"{row[0]:<24} {row[1]:<15} {row[2]:>8} {row[3]:>5} {row[4]:>10}")
    share = 100.0 * len(union) / windows
    print(f"together: {len(union)} of {windows} windows ({share:.1f}%)")
    failed = [row for row in rows if row[1] != "pass" or row[4] != 0]
    if failed:
        print(f"draws with violations, not passed or of another layout: {', '.join(row[0] for row in failed)}")
    missing = sorted({(column, row) for column in range(columns) for row in range(rows_count)} - union)
    if args.all and missing:
        print(f"not covered, {len(missing)} windows (column,row): " + " ".join(f"{column},{row}" for column, row in missing))
    if failed or (args.all and missing):
        print("drc coverage: FAIL")
        return 1
    print("drc coverage: PASS" + ("" if args.all else ", coverage of the whole die not required"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
