import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")
HEADER = ["name", "direction", "edge", "order", "layer", "x", "y"]


def read_abstract(path):
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "", "rects": []}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["rects"].append((layer, *map(float, words[1:5])))
    if size is None:
        sys.exit(f"{path} has no SIZE")
    return size, pins


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    return "inside"


def table_rows(lef):
    (width, height), pins = read_abstract(lef)
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["rects"]) != 1:
            sys.exit(f"pin {name} has {len(pin['rects'])} shapes in {lef}")
        rect = pin["rects"][0]
        layer, x0, y0, x1, y1 = rect
        rows.append([name, pin["direction"], edge_of(rect, width, height), 0, layer, (x0 + x1) / 2, (y0 + y1) / 2])
    # west and east pins count from the south end, north and south pins from the west end
    ordered = []
    for edge in EDGES + ("inside",):
        on_edge = [row for row in rows if row[2] == edge]
        on_edge.sort(key=lambda row: (row[6], row[5]) if edge in ("west", "east") else (row[5], row[6]))
        for number, row in enumerate(on_edge, 1):
            row[3] = number
        ordered += on_edge
    return ordered


def write(args):
    rows = table_rows(args.lef)
    with open(args.out, "w") as handle:
        handle.write("\t".join(HEADER) + "\n")
        for name, direction, edge, order, layer, x, y in rows:
            handle.write(f"{name}\t{direction}\t{edge}\t{order}\t{layer}\t{x:.4f}\t{y:.4f}\n")
    print(f"pin table: {args.out}, {len(rows)} pins")


def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^\s;,]+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def north_spans(settings):
    text = open(settings).read()
    match = re.search(r"set north_spans \{(.*?)\n\}", text, re.S)
    if not match:
        sys.exit(f"no north_spans in {settings}")
    return {stream: (float(low), float(high))
            for stream, low, high in re.findall(r"(\w+)\s+\{([\d.]+)\s+([\d.]+)\}", match.group(1))}


def planned_edge(name):
    for prefix, edge in (("lookup_", "west"), ("learn_", "east"), ("stream_", "north")):
        if name.startswith(prefix):
            return edge
    return "south"


def check(args):
    failures = []
    fail = failures.append

    rows = []
    with open(args.table) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"the pin table's header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, direction, edge, order, layer, x, y = fields
            rows.append((number, name, direction, edge, int(order), layer, float(x), float(y)))
        except ValueError:
            fail(f"row {number} of the pin table cannot be read: {line!r}")

    # rows run edge by edge, each edge numbered from 1
    previous_edge, expected = None, 1
    for number, name, direction, edge, order, layer, x, y in rows:
        if edge != previous_edge:
            if previous_edge in EDGES and edge in EDGES and EDGES.index(edge) < EDGES.index(previous_edge):
                fail(f"row {number}: the {edge} edge comes after the {previous_edge} edge")
            previous_edge, expected = edge, 1
        if order != expected:
            fail(f"row {number}: pin {name} is number {order} on the {edge} edge where row order gives {expected}")
        expected = order + 1

    # each row against the abstract
    abstract = {row[0]: row for row in table_rows(args.lef)}
    seen = set()
    for number, name, direction, edge, order, layer, x, y in rows:
        if name in seen:
            fail(f"pin {name} has two rows")
        seen.add(name)
        if name not in abstract:
            fail(f"pin {name} of the table is not in the abstract")
            continue
        _, lef_direction, lef_edge, lef_order, lef_layer, lef_x, lef_y = abstract[name]
        if (direction, edge, order, layer) != (lef_direction, lef_edge, lef_order, lef_layer):
            fail(f"pin {name}: the table gives {direction} {edge} {order} {layer}, "
                 f"the abstract {lef_direction} {lef_edge} {lef_order} {lef_layer}")
        if abs(x - lef_x) > 0.0005 or abs(y - lef_y) > 0.0005:
            fail(f"pin {name}: the table puts its centre at {x} {y}, the abstract at {lef_x:.4f} {lef_y:.4f}")
    for name in abstract:
        if name not in seen:
            fail(f"pin {name} of the abstract has no row")

    # against the netlist's ports and the planned edges
    ports = netlist_ports(args.netlist, args.top)
    if not ports:
        fail(f"no ports of {args.top} read from {args.netlist}")
    table = {row[1]: row for row in rows}
    for name, direction in ports.items():
        if name not in table:
            fail(f"port {name} has no row in the pin table")
        elif table[name][2] != direction:
            fail(f"pin {name} is {table[name][2]} in the table and {direction} in the netlist")
    for name, row in table.items():
        if name not in ports:
            fail(f"pin {name} of the table is no port of the netlist")
        elif row[3] != planned_edge(name):
            fail(f"pin {name} is on the {row[3]} edge, not {planned_edge(name)}")

    # north spans west to east: data from bit 0, then valid and ready
    last_end = None
    for stream, (low, high) in north_spans(args.settings).items():
        bits = sorted(int(match.group(1)) for name in ports if (match := re.fullmatch(rf"{stream}_data\[(\d+)\]", name)))
        planned = [f"{stream}_data[{bit}]" for bit in bits] + [f"{stream}_valid", f"{stream}_ready"]
        last_x = None
        for name in planned:
            if name not in table:
                fail(f"north span {stream} lacks {name}")
                continue
            _, _, _, edge, order, _, x, _ = table[name]
            if not low <= x <= high:
                fail(f"pin {name} at {x} um is outside its span {low} to {high}")
            if last_x is not None and x <= last_x:
                fail(f"pin {name} at {x} um is not east of the pin before it in span {stream}")
            last_x = x
        if last_end is not None and low <= last_end:
            fail(f"span {stream} starts west of the span before it")
        last_end = high

    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[3] == edge)}" for edge in EDGES)
    print(f"pin table: {len(rows)} rows ({counts})")
    for message in failures:
        print(f"FAIL {message}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", help="write the table from the abstract")
    parser.add_argument("--check", dest="table", help="read a table back")
    parser.add_argument("--netlist")
    parser.add_argument("--settings")
    parser.add_argument("--top", default="arles_l2t")
    args = parser.parse_args()
    if args.out:
        write(args)
        return 0
    if not (args.table and args.netlist and args.settings):
        parser.error("--check needs --netlist and --settings")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
