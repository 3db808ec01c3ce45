"""Feed points of the bump model on the top straps, as power.sources lines for the sign-off configuration.

Each rail has square pads on a square grid, and the VSS rows lie half a pitch north of the VDD rows.
A pad feeds every strap of its own net that lies wholly under it, at points spread along the strap.
The array is centred on the die unless --shift-x or --shift-y moves it, as the chip's bump grid need not
line up with the block, and pads then pushed off the die are dropped.
"""
import argparse
import math
import re
import sys


def read_straps(def_file, layer):
    straps = {"VDD": [], "VSS": []}
    units = 1000.0
    die = None
    net = None
    in_special = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                found = re.search(rf"\b{layer}\s+(\d+)\s+\+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
                if found and net in straps:
                    width, x1, y1, x2, y2 = found.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps[net].append([float(value) / units for value in (width, x1, y1, x2, y2)])
    if die is None:
        sys.exit(f"{def_file}: no DIEAREA")
    return die, straps


def centred(length, step, edge, shift=0.0):
    count = int((length - 2 * edge) // step) + 1
    first = (length - (count - 1) * step) / 2 + shift
    lowest = math.ceil((edge - first) / step)
    highest = math.floor((length - edge - first) / step)
    return {index: first + index * step for index in range(lowest, highest + 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--edge", type=float, default=4.0, help="least distance of a pad centre from the die edge")
    parser.add_argument("--spread", type=float, default=6.0, help="distance between points along a strap")
    parser.add_argument("--shift-x", type=float, default=0.0, help="move the whole bump array east by this much")
    parser.add_argument("--shift-y", type=float, default=0.0, help="move the whole bump array north by this much")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    for net in straps:
        vertical = [strap for strap in straps[net] if strap[1] == strap[3]]
        if not vertical:
            sys.exit(f"no vertical {args.layer} straps on {net}")
        straps[net] = vertical

    # one array of pad centres on the die, rows alternating between the rails every half pitch
    columns = list(centred(die[2] - die[0], args.pitch, args.edge, args.shift_x).values())
    rows = centred(die[3] - die[1], args.pitch / 2, args.edge, args.shift_y)
    rails = {
        "VDD": [y for index, y in rows.items() if index % 2 == 0],
        "VSS": [y for index, y in rows.items() if index % 2 == 1],
    }

    half = args.pad / 2
    counts = {}
    for net, net_rows in rails.items():
        points = []
        pads = 0
        for x in columns:
            for y in net_rows:
                fed = False
                for width, sx, sy1, _, sy2 in straps[net]:
                    if abs(sx - x) + width / 2 > half:
                        continue
                    low, high = min(sy1, sy2), max(sy1, sy2)
                    for offset in (-args.spread, 0.0, args.spread):
                        at = y + offset
                        if low <= at <= high:
                            points.append((sx, at))
                            fed = True
                pads += fed
        if not points:
            sys.exit(f"no pad of {net} lies over a strap")
        counts[net] = pads
        print(f"# {net}: {pads} pads, {len(points)} points")
        print(f"sources.{net} = [")
        for px, py in points:
            print(f'    ["{args.layer}", {px:.3f}, {py:.3f}],')
        print("]")
    if counts["VDD"] != counts["VSS"]:
        sys.exit(f"the rails have {counts['VDD']} and {counts['VSS']} pads")


if __name__ == "__main__":
    main()
