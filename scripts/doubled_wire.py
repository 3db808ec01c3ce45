import argparse
import collections
import re
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class DefError(Exception):
    pass


def via_metals(name, vias):
    """The two metals that a via joins, from the DEF's VIAS section or its name (VIA23)."""
    if name in vias:
        return vias[name]
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if match:
        return ("M" + match.group(1), "M" + match.group(2))
    return None


def read_vias(lines):
    vias = {}
    for line in lines:
        stripped = line.strip()
        if not stripped.startswith("- "):
            continue
        metals = []
        for layer in re.findall(r"\bM\d+\b", stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""):
            if layer not in metals:
                metals.append(layer)
        if len(metals) == 2:
            vias[stripped.split()[1]] = tuple(metals)
    return vias


def net_segments(name, tokens, vias):
    """The segments of one net's regular wiring: (layer, vertical, track, low, high, line, text)."""
    segments = []
    index = 0
    routing = False
    layer = None
    previous = None
    virtual = False
    statement = None

    def point():
        nonlocal index
        values = []
        index += 1
        while index < len(tokens) and tokens[index][0] != ")":
            values.append(tokens[index][0])
            index += 1
        if index >= len(tokens) or len(values) not in (2, 3):
            raise DefError("net %s: a point that cannot be read near line %d" % (name, tokens[min(index, len(tokens) - 1)][1]))
        index += 1
        return values

    while index < len(tokens):
        word, line = tokens[index]
        if word == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1][0] in ROUTING
            index += 2
            if routing:
                layer, previous, statement = tokens[index][0], None, tokens[index][1]
                index += 1
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            layer, previous, statement = tokens[index + 1][0], None, tokens[index + 1][1]
            index += 2
        elif word == "(":
            values = point()
            if previous is None and "*" in values[:2]:
                raise DefError("net %s: a relative point with nothing before it at line %d" % (name, line))
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and not virtual and (x, y) != previous:
                if x == previous[0]:
                    segments.append((layer, True, x, min(y, previous[1]), max(y, previous[1]), statement, previous, (x, y)))
                elif y == previous[1]:
                    segments.append((layer, False, y, min(x, previous[0]), max(x, previous[0]), statement, previous, (x, y)))
                else:
                    raise DefError("net %s: a diagonal segment on %s at line %d" % (name, layer, line))
            previous = (x, y)
            virtual = False
        elif word == "RECT":
            index += 1
            if index >= len(tokens) or tokens[index][0] != "(":
                raise DefError("net %s: a patch that cannot be read at line %d" % (name, line))
            while index < len(tokens) and tokens[index][0] != ")":
                index += 1
            index += 1
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == ";":
            break
        else:
            # a via; the path goes on from it on the via's other metal
            metals = via_metals(word, vias)
            following = tokens[index + 1][0] if index + 1 < len(tokens) else ";"
            if metals is None or layer not in metals:
                if following == "(":
                    raise DefError("net %s: the path goes on past via %s on %s at line %d" % (name, word, layer, line))
            else:
                layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
    return segments


def read_def(file_name):
    """Each net's segments, the DEF's units per micron, and the number of nets read."""
    units = None
    vias = {}
    segments = {}
    count = 0
    with open(file_name) as handle:
        section = None
        via_lines = []
        name = None
        tokens = []
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("VIAS "):
                    section = "vias"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if section == "vias":
                if line.startswith("END VIAS"):
                    vias = read_vias(via_lines)
                    section = None
                else:
                    via_lines.append(line)
                continue
            if line.startswith("END NETS"):
                if name is not None:
                    raise DefError("net %s has no closing semicolon" % name)
                return segments, units, count
            stripped = line.strip()
            if name is None:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise DefError("line %d: expected a net" % number)
                name = stripped.split()[1].replace("\\", "")
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            tokens.extend((word, number) for word in TOKEN.findall(stripped))
            if stripped.endswith(";"):
                segments[name] = net_segments(name, tokens, vias)
                count += 1
                name = None
                tokens = []
    raise DefError("no END NETS in %s" % file_name)


def doubled(segments):
    """Pairs of collinear segments of one net and layer that share more than a point of their centre lines."""
    tracks = collections.defaultdict(list)
    for segment in segments:
        tracks[segment[:3]].append(segment)
    pairs = []
    for track in tracks.values():
        track.sort(key=lambda segment: (segment[3], -segment[4]))
        cover = None
        for segment in track:
            if cover is not None and segment[3] < cover[4]:
                pairs.append((segment, cover, min(segment[4], cover[4]) - segment[3]))
            if cover is None or segment[4] > cover[4]:
                cover = segment
    return pairs


def where(segment):
    (x0, y0), (x1, y1) = segment[6], segment[7]
    return "( %d %d ) ( %d %d ) line %d" % (x0, y0, x1, y1, segment[5])


def check(file_name, limit=None):
    """Findings as lines, and the nets with metal drawn twice."""
    segments, units, count = read_def(file_name)
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS in %s" % file_name)
    if count == 0:
        raise DefError("no nets in %s" % file_name)
    lines = []
    nets = []
    for name in sorted(segments):
        pairs = doubled(segments[name])
        if not pairs:
            continue
        nets.append(name)
        for segment, cover, length in pairs:
            if limit is None or len(lines) < limit:
                lines.append("net %s %s: %s lies on %s for %.3f um" % (name, segment[0], where(segment), where(cover), length / units))
    return lines, nets, count


def main():
    parser = argparse.ArgumentParser(description="nets of a DEF with metal drawn twice on one track")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=int, default=200, help="findings printed")
    args = parser.parse_args()
    try:
        lines, nets, count = check(args.def_file, args.limit)
    except (OSError, DefError, ValueError, IndexError) as error:
        print("doubled wire check could not read %s: %s" % (args.def_file, error))
        sys.exit(2)
    if lines:
        print("\n".join(lines))
    print("metal drawn twice: %d of %d nets in %s%s" % (len(nets), count, args.def_file, (": " + " ".join(nets)) if nets else ""))
    sys.exit(1 if nets else 0)


if __name__ == "__main__":
    main()
