#!/usr/bin/env python3
"""Routed cells by kind at each stage, and hold buffers by the class of their endpoints."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

PLANNED_CELLS = 48000

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},.;:=])
  | (?P<bad>.)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def read_lef_pins(paths):
    """Pin directions and bus widths of every cell, and the set of block (macro) cells."""
    cells = {}
    blocks = set()
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "CLASS" and cell and pin is None and words[1] == "BLOCK":
                blocks.add(cell)
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                cells[cell][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    buses = {}
    for cell, pins in cells.items():
        grouped = defaultdict(list)
        for pin, direction in pins.items():
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                grouped[match.group(1)].append((int(match.group(2)), pin, direction))
            else:
                grouped[pin].append((None, pin, direction))
        buses[cell] = {
            base: [(pin, direction) for _, pin, direction in sorted(bits, key=lambda bit: -(bit[0] or 0))]
            for base, bits in grouped.items()
        }
    return buses, blocks


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            raise NetlistError(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: "
                               f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "ident"
        tokens.append((kind, value, match.start()))
    return tokens


class Parser:
    """A flat structural netlist: port and wire declarations, net assigns and named-pin instances."""

    def __init__(self, text, path, cells):
        self.text = text
        self.path = path
        self.cells = cells
        self.tokens = tokenize(text, path)
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def fail(self, message, index=None):
        index = self.position if index is None else index
        offset = self.tokens[min(index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token_kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        if kind is not None and token_kind != kind:
            self.fail(f"expected a {kind}, found {value!r}")
        self.position += 1
        return value

    def parse(self):
        self.take("module")
        self.module = self.take(kind="ident")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take(kind="ident")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            start = self.position
            word = self.take()
            if word == "endmodule":
                break
            if word in DIRECTIONS or word == "wire":
                self.declaration(word)
            elif word == "assign":
                self.assign()
            elif self.tokens[start][0] == "ident" and word in self.cells:
                self.instance(word)
            elif self.tokens[start][0] == "ident" and self.peek() is not None and self.peek() not in ";=":
                self.fail(f"instance of unknown cell {word!r}", start)
            else:
                self.fail(f"statement not understood, starting {word!r}", start)
        if self.position != len(self.tokens):
            self.fail("text after endmodule (only one flat module is read)")
        return self

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def declaration(self, word):
        width = self.range()
        while True:
            name = self.take(kind="ident")
            if width:
                self.widths[name] = width
            if word in DIRECTIONS:
                for bit in self.bits_of(name):
                    self.ports[bit] = word
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """The bits of a connection, most significant first; a constant bit is None."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.tokens[self.position][0]
        if kind == "number":
            text = self.take()
            width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
            return [None] * width
        name = self.take(kind="ident")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take(kind="number"))
            if self.peek() == ":":
                self.take(":")
                low = int(self.take(kind="number"))
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def assign(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, cell):
        name = self.take(kind="ident")
        if name in self.instances:
            self.fail(f"instance {name} given twice")
        pins = self.cells[cell]
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take(kind="ident")
            if pin not in pins:
                self.fail(f"{cell} has no pin {pin}")
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if bits:
                if len(bits) != len(pins[pin]):
                    self.fail(f"{name}.{pin} takes {len(pins[pin])} bits, given {len(bits)}")
                for (bit_pin, direction), net in zip(pins[pin], bits):
                    connections[bit_pin] = (net, direction)
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"expected ',' or ')' after pin {pin}, found {self.peek()!r}")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, connections)


def parse_netlist(arguments):
    path, cells = arguments
    parser = Parser(Path(path).read_text(), path, cells).parse()
    return parser.instances, parser.ports, parser.aliases


REPAIR_BUFFER = re.compile(r"(rebuffer|split|wire|load_slew|max_cap|max_length|fanout|buffer)\d+$")
SYNTHESIZED = re.compile(r"_\d+_$")
SPARE = re.compile(r"spare_[a-z]+\d*_\d+_[a-z0-9]+")


def cell_kind(name, cell, blocks):
    if cell in blocks:
        return "macros"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "taps, fill and decap"
    # spare cells and their ties stand apart from the functional count
    if SPARE.fullmatch(name):
        return "spares"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if (name.startswith("clkbuf_") or re.fullmatch(r"register_clock_delay_\d+", name) or name == "macro_clock_root_buffer"
            or re.fullmatch(r"macro_clock_trunk_\d+", name) or re.fullmatch(r"macro_clock_(hub_[a-z_]+|pair_\d+)", name)):
        return "clock tree"
    if re.fullmatch(r"(input|output)\d+|input_\S+", name):
        return "port buffers"
    if REPAIR_BUFFER.fullmatch(name):
        return "repair buffers"
    if re.fullmatch(r"remap\d+", name):
        return "repair gates"
    # synthesized cells and registers keep the names that synthesis gave them
    if SYNTHESIZED.fullmatch(name) or "." in name or "$" in name:
        if cell.startswith("ICG"):
            return "clock tree"
        if re.match(r"(DFF|SDF|DHL|DLL)", cell):
            return "flops"
        return "logic"
    return "other (" + re.sub(r"\d+", "N", name) + ")"


FUNCTIONAL_ORDER = ["logic", "flops", "clock tree", "hold buffers", "repair buffers", "repair gates", "port buffers"]


def kinds_table(stages, blocks):
    counts = {stage: Counter(cell_kind(name, cell, blocks) for name, (cell, _) in netlist[0].items())
              for stage, netlist in stages.items()}
    others = sorted({kind for counter in counts.values() for kind in counter
                     if kind not in FUNCTIONAL_ORDER + ["spares", "macros", "taps, fill and decap"]})
    rows = FUNCTIONAL_ORDER + others
    names = list(stages)
    lines = [f"{'kind':<28}" + "".join(f"{stage:>10}" for stage in names)]
    for kind in rows:
        lines.append(f"{kind:<28}" + "".join(f"{counts[stage][kind]:>10}" for stage in names))
    totals = {stage: sum(counts[stage][kind] for kind in rows) for stage in names}
    lines.append(f"{'functional cells':<28}" + "".join(f"{totals[stage]:>10}" for stage in names))
    for kind in ("spares", "macros", "taps, fill and decap"):
        lines.append(f"{kind:<28}" + "".join(f"{counts[stage][kind]:>10}" for stage in names))
    # flavour share of the functional cells, by the suffix of the kit's cell names
    slvt = {stage: sum(1 for name, (cell, _) in stages[stage][0].items()
                       if cell.endswith("_ASAP7_75t_SL") and cell_kind(name, cell, blocks) in rows)
            for stage in names}
    lines.append(f"{'SLVT share':<28}" + "".join(f"{100.0 * slvt[stage] / max(totals[stage], 1):>9.1f}%" for stage in names))
    final = names[-1]
    lines.append("")
    lines.append(f"{final} functional cells: {totals[final]} against the planned {PLANNED_CELLS:,} "
                 f"({100.0 * (totals[final] - PLANNED_CELLS) / PLANNED_CELLS:+.1f}%)")
    return lines, others


def load_class(cell, pin, blocks):
    if cell in blocks:
        return "macro input"
    if cell.startswith("SDFH") and pin == "SI":
        return "scan-in pin"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell) and pin == "D":
        return "data pin"
    if cell.startswith("ICG") and pin == "ENA":
        return "data pin"
    if re.match(r"(DFF|SDF|DHL|DLL|ICG)", cell):
        return f"{cell.split('_')[0]} {pin} pin"
    return "logic"


def hold_table(stages, blocks):
    names = list(stages)
    final = names[-1]
    instances, ports, aliases = stages[final]
    if aliases:
        raise NetlistError(f"{final}: net assigns are not followed in the hold trace")

    loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, (net, direction) in connections.items():
            if net is not None and direction == "input":
                loads[net].append((name, pin))

    def output_net(name):
        cell, connections = instances[name]
        nets = [net for net, direction in connections.values() if direction == "output" and net is not None]
        if len(nets) != 1:
            raise NetlistError(f"{final}: buffer {name} ({cell}) drives {len(nets)} nets")
        return nets[0]

    # Port and repair buffers pass the trace on like further hold buffers, because a hold buffer on
    # an input port sits ahead of the port's own buffer.
    passing = {"hold buffers", "port buffers", "repair buffers"}

    def classes(name, seen):
        found = set()
        net = output_net(name)
        if ports.get(net) == "output":
            found.add("output port")
        for load, pin in loads[net]:
            if cell_kind(load, instances[load][0], blocks) in passing:
                if load in seen:
                    raise NetlistError(f"{final}: buffers loop at {load}")
                found |= classes(load, seen | {load})
            else:
                found.add(load_class(instances[load][0], pin, blocks))
        return found

    first_stage = {}
    for stage in names:
        for name in stages[stage][0]:
            if re.fullmatch(r"hold\d+", name) and name not in first_stage:
                first_stage[name] = stage
    holds = [name for name in instances if re.fullmatch(r"hold\d+", name)]
    removed = Counter(stage for name, stage in first_stage.items() if name not in instances)

    table = defaultdict(Counter)
    for name in holds:
        found = classes(name, {name})
        if not found:
            label = "no load"
        elif len(found) == 1:
            label = found.pop()
        else:
            label = "mixed (" + ", ".join(sorted(found)) + ")"
        table[label][first_stage[name]] += 1

    added = [stage for stage in names if any(table[label][stage] for label in table) or removed[stage]]
    order = ["scan-in pin", "data pin", "macro input", "output port", "logic"]
    labels = [label for label in order if label in table] + sorted(label for label in table if label not in order)
    width = max([28] + [len(label) + 2 for label in labels])
    lines = [f"{'endpoint class':<{width}}" + "".join(f"{'at ' + stage:>10}" for stage in added) + f"{'total':>10}"]
    for label in labels:
        lines.append(f"{label:<{width}}" + "".join(f"{table[label][stage]:>10}" for stage in added)
                     + f"{sum(table[label].values()):>10}")
    lines.append(f"{'hold buffers in ' + final:<{width}}"
                 + "".join(f"{sum(table[label][stage] for label in table):>10}" for stage in added)
                 + f"{len(holds):>10}")
    if any(removed.values()):
        lines.append(f"{'added, gone by ' + final:<{width}}" + "".join(f"{removed[stage]:>10}" for stage in added)
                     + f"{sum(removed.values()):>10}")
    def unusual(label):
        parts = label[len("mixed ("):-1].split(", ") if label.startswith("mixed (") else [label]
        return any(part not in order for part in parts)

    return lines, [label for label in labels if unusual(label)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, metavar="STAGE=PATH",
                        help="stage netlists in flow order; the last one is traced")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="folder for cell_kinds.txt and hold_buffers.txt")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    buses, blocks = read_lef_pins(arguments.lef)
    stages = {}
    for item in arguments.netlist:
        stage, _, path = item.partition("=")
        if not path:
            parser.error(f"--netlist {item}: give STAGE=PATH")
        stages[stage] = path
    try:
        with ProcessPoolExecutor(max_workers=min(arguments.jobs, len(stages))) as pool:
            parsed = list(pool.map(parse_netlist, [(path, buses) for path in stages.values()]))
        stages = dict(zip(stages, parsed))
        kinds, others = kinds_table(stages, blocks)
        holds, odd_classes = hold_table(stages, blocks)
    except (NetlistError, OSError) as error:
        print(f"cell kinds: {error}", file=sys.stderr)
        return 1

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cell_kinds.txt").write_text("\n".join(kinds) + "\n")
    (out / "hold_buffers.txt").write_text("\n".join(holds) + "\n")
    print("\n".join(kinds))
    print()
    print("\n".join(holds))
    for kind in others:
        print(f"note: cells outside the known kinds: {kind}")
    for label in odd_classes:
        print(f"note: hold buffers ending outside the usual classes: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
