#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^(flops \(\d+\)|\S+)\s+(slow|fast)\s+(-?[0-9.]+)\s+(-|-?[0-9.]+)(?:\s+(-?[0-9.]+)\s+(-?[0-9.]+))?\s*$")


def read_table(path):
    rows = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("item"):
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        item, corner, arrival, offset = match.group(1), match.group(2), float(match.group(3)), match.group(4)
        rows.append((item.replace("\\", ""), corner, arrival, None if offset == "-" else float(offset)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="hold the clock arrivals of the layout to the plan's macro branch")
    parser.add_argument("table", help="clock arrival table of the routed layout")
    parser.add_argument("--macros", type=int, default=22, help="macro clock pins that the table must hold at each corner")
    parser.add_argument("--early-fast-ps", type=float, default=50.0, help="least offset of a macro ahead of the flops at FF")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
    except (OSError, ValueError) as error:
        print(f"clock check: could not run ({error})")
        return 1

    faults = []
    for corner in ("slow", "fast"):
        flops = [row for row in rows if row[1] == corner and row[0].startswith("flops")]
        macros = [row for row in rows if row[1] == corner and row[3] is not None]
        if len(flops) != 1:
            faults.append(f"{corner}: {len(flops)} flop rows, not 1")
        if len(macros) != arguments.macros:
            faults.append(f"{corner}: {len(macros)} macro rows, not {arguments.macros}")
        if macros:
            least = min(macros, key=lambda row: row[3])
            print(f"{corner}: flops' mean {flops[0][2] if flops else 'missing'} ps, macro offsets {least[3]:.1f} "
                  f"to {max(row[3] for row in macros):.1f} ps")
        if corner == "fast":
            for item, _, _, offset in macros:
                if offset < arguments.early_fast_ps:
                    faults.append(f"{item} is {offset:.1f} ps ahead of the flops at FF, under {arguments.early_fast_ps:.0f}")

    for fault in faults:
        print(f"clock check: {fault}")
    print(f"clock check: {'passed' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
