#!/usr/bin/env python3
"""Fewest screened seeds, chosen greedily, whose DRC draws together hold every window of the die."""
import argparse
import os
import sys

from drc_screen import sha256


def read_rows(path, layout):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: not a row of seed, hash, count, seconds and windows")
            seed, digest, count, _, cells = fields
            if digest != layout:
                sys.exit(f"{path}:{number}: seed {seed} was screened on another GDS")
            windows = {tuple(int(value) for value in cell.split(",")) for cell in cells.split()}
            if len(windows) != int(count):
                sys.exit(f"{path}:{number}: seed {seed} lists {len(windows)} windows, not {count}")
            rows[seed] = windows
    return rows


def cell_text(cells):
    return " ".join(f"{column},{row}" for column, row in sorted(cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="seed and window table of drc_screen.py")
    parser.add_argument("--gds", required=True, help="the layout that the plan is for")
    parser.add_argument("--grid", default="38x19", help="columns x rows of the die's windows")
    parser.add_argument("--given", default="", help="seeds whose draws run anyway, such as the release run's default")
    parser.add_argument("--plan", help="file for the chosen seeds, on one line")
    args = parser.parse_args()

    columns, rows_count = (int(value) for value in args.grid.split("x"))
    die = {(column, row) for column in range(columns) for row in range(rows_count)}
    if not os.path.isfile(args.gds):
        sys.exit(f"{args.gds} not found")
    rows = read_rows(args.table, sha256(args.gds))
    if not rows:
        sys.exit(f"{args.table}: no screened seeds")
    outside = set().union(*rows.values()) - die
    if outside:
        sys.exit(f"{args.table}: windows off the {args.grid} grid: {cell_text(outside)}")
    given = args.given.replace(",", " ").split()
    for seed in given:
        if seed not in rows:
            sys.exit(f"given seed {seed} is not in {args.table}")

    # times each window was drawn, by how rare it is
    drawn = {cell: sum(cell in cells for cells in rows.values()) for cell in die}
    never = {cell for cell, count in drawn.items() if count == 0}
    print(f"{len(rows)} seeds screened, {len(rows[next(iter(rows))])} windows each, "
          f"{len(die) - len(never)} of {len(die)} windows drawn by at least one")
    for bound in (1, 2, 5):
        print(f"  windows drawn by {bound} or fewer seeds: {sum(1 for count in drawn.values() if count <= bound)}")

    covered = set().union(*(rows[seed] for seed in given)) if given else set()
    chosen = []
    while True:
        gains = [(len(cells - covered), -index, seed) for index, (seed, cells) in enumerate(rows.items())
                 if seed not in chosen and seed not in given]
        if not gains or max(gains)[0] == 0:
            break
        gain, _, seed = max(gains)
        chosen.append(seed)
        covered |= rows[seed]

    # drop any seed that the later choices made redundant
    for seed in list(reversed(chosen)):
        rest = set().union(*(rows[other] for other in chosen + given if other != seed))
        if rest >= covered:
            chosen.remove(seed)

    print(f"\n{'draw':<16} {'new':>5} {'covered':>8}")
    running = set()
    for seed in given + chosen:
        new = rows[seed] - running
        running |= rows[seed]
        label = f"{seed} (given)" if seed in given else seed
        print(f"{label:<16} {len(new):>5} {len(running):>8}")
    print(f"plan: {len(chosen)} draws besides {len(given)} given, {len(running)} of {len(die)} windows")

    if args.plan:
        with open(args.plan, "w") as handle:
            handle.write(" ".join(chosen) + "\n")
    missing = die - running
    if missing:
        print(f"drc plan: FAIL, {len(missing)} windows in no screened draw: {cell_text(missing)}")
        return 1
    print("drc plan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
