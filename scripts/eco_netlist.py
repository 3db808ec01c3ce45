import gzip
import hashlib
import re

import numpy


# liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.gate_pins = set()
        self.next_state = None
        self.sequential = False
        self.clock_gate = False
        self.block = False

    @property
    def physical(self):
        return not self.inputs and not self.outputs


def read_liberty(files, blocks=()):
    cells = {}
    for file_name in files:
        opener = gzip.open if file_name.endswith(".gz") else open
        with opener(file_name, "rt") as handle:
            text = handle.read()
        library_cells = _parse_library(text)
        for cell in library_cells:
            if cell.name in blocks:
                cell.block = True
            cells.setdefault(cell.name, cell)
    return cells


def _parse_library(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = []
    stack = []
    cell = None
    pin = None
    for line in text.splitlines():
        line = line.strip()
        opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if opened:
            group, name = opened.groups()
            stack.append(group)
            if group == "cell":
                cell = Cell(name.strip())
                cells.append(cell)
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = {"name": name.strip(), "group": group}
            elif group in ("ff", "latch", "statetable"):
                cell.sequential = True
            continue
        if line.startswith("}"):
            group = stack.pop() if stack else None
            if group in ("pin", "bus") and pin is not None and len(stack) == 2:
                _close_pin(cell, pin)
                pin = None
            elif group == "cell":
                cell = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if not attribute or cell is None:
            continue
        key, value = attribute.groups()
        if key == "clock_gating_integrated_cell":
            cell.clock_gate = True
            cell.sequential = True
        elif key == "next_state":
            cell.next_state = value
        elif pin is not None and len(stack) == 3:
            pin[key] = value
    return cells


def _close_pin(cell, pin):
    name = pin["name"]
    direction = pin.get("direction")
    if pin["group"] == "bus":
        cell.block = True
    if direction == "input":
        cell.inputs.append(name)
        if pin.get("clock") == "true":
            cell.clocks.add(name)
        if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true":
            cell.gate_pins.add(name)
    elif direction == "output":
        cell.outputs[name] = pin.get("function")


# boolean functions of liberty, compiled to python over integers
def compile_function(text, mask_name="M"):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [term()]
        while peek() in ("+", "|"):
            take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def term():
        factors = [xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def xor():
        factors = [unary()]
        while peek() == "^":
            take()
            factors.append(unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def unary():
        if peek() == "!":
            take()
            return "(%s ^ %s)" % (mask_name, unary())
        value = atom()
        while peek() == "'":
            take()
            value = "(%s ^ %s)" % (mask_name, value)
        return value

    def atom():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return mask_name
        return "v_" + token

    result = expression()
    if position != len(tokens):
        raise ValueError("unparsed function: " + text)
    variables = sorted(set(re.findall(r"v_(\w+)", result)))
    return result, variables


def to_verilog(text, pins):
    result, _ = compile_function(text)
    result = result.replace("(M ^ ", "(~ ")
    result = re.sub(r"\bM\b", "1'b1", result)
    for pin, net in pins.items():
        result = re.sub(r"\bv_%s\b" % re.escape(pin), net, result)
    return result


# structural verilog
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        escaped, word, constant, number, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif word:
            tokens.append(("id", word))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        elif symbol:
            tokens.append(("sym", symbol))
    return tokens


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def canonical(self, net):
        seen = []
        while net in self.aliases:
            seen.append(net)
            net = self.aliases[net]
        for name in seen:
            self.aliases[name] = net
        return net


def read_netlist(file_name):
    with open(file_name) as handle:
        tokens = _tokens(handle.read())
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError("%s: expected %s, found %s" % (file_name, expected, token[1]))
        return token

    def bits_of(name):
        if name in netlist.widths:
            msb, lsb = netlist.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def expression():
        kind, value = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits.extend(expression())
                if peek()[1] == ",":
                    take()
                    continue
                take("}")
                return bits
        if kind == "const":
            take()
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(width)))]
        if kind == "id":
            take()
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take()
                    low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
            return bits_of(value)
        raise ValueError("%s: unexpected %s" % (file_name, value))

    def declaration(kind):
        width = None
        if peek()[1] == "[":
            take()
            msb = int(take()[1])
            take(":")
            lsb = int(take()[1])
            take("]")
            width = (msb, lsb)
        while True:
            name = take()[1]
            if width:
                netlist.widths[name] = width
            if kind in ("input", "output", "inout"):
                netlist.ports[name] = kind
            if peek()[1] == ",":
                take()
                continue
            take(";")
            return

    take("module")
    netlist.top = take()[1]
    while peek()[1] != ";":
        take()
    take(";")
    while True:
        kind, value = peek()
        if value == "endmodule" or kind is None:
            break
        if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
            take()
            declaration(value)
            continue
        if value == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            for target, source in zip(left, right):
                if target != source:
                    netlist.aliases[target] = source
            continue
        master = take()[1]
        if peek()[1] == "#":
            raise ValueError("%s: parameters on instance of %s" % (file_name, master))
        name = take()[1]
        take("(")
        pins = {}
        while peek()[1] != ")":
            take(".")
            pin = take()[1]
            take("(")
            bits = [] if peek()[1] == ")" else expression()
            take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            if peek()[1] == ",":
                take()
        take(")")
        take(";")
        netlist.instances[name] = (master, pins)
    # port bits and their aliases
    netlist.port_bits = {}
    for port, direction in netlist.ports.items():
        for bit in bits_of(port):
            netlist.port_bits[bit] = direction
    return netlist


# random simulation
def random_word(name, width, seed="eco"):
    data = hashlib.shake_256((seed + ":" + name).encode()).digest(width // 4)
    first = int.from_bytes(data[: width // 8], "little")
    second = int.from_bytes(data[width // 8:], "little")
    # an eighth of the patterns lean to 0 and an eighth to 1, for wide gates
    eighth = width // 8
    low = (1 << eighth) - 1
    word = first & ((1 << (4 * eighth)) - 1)
    word |= (first & second) & (low << (4 * eighth))
    word |= (first | second) & (low << (5 * eighth))
    return word | (bus_word(name, width) << (6 * eighth))


def bus_word(name, width):
    """A quarter of the patterns give each bus a small value or its complement, to reach compares with constants."""
    count = width // 4
    match = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", name)
    if match:
        base, index = match.group(1) + match.group(3), int(match.group(2))
    else:
        base, index = name, 0
    cached = _bus_cache.get((base, width))
    if cached is None:
        data = hashlib.shake_256(("bus:" + base).encode()).digest(count * 4)
        draws = numpy.frombuffer(data, dtype=numpy.uint32).astype(numpy.uint64)
        sizes = draws % 10
        values = (draws >> numpy.uint64(8)) & ((numpy.uint64(1) << sizes) - numpy.uint64(1))
        flips = (draws >> numpy.uint64(30)) & numpy.uint64(1)
        cached = (values, flips)
        _bus_cache[(base, width)] = cached
    values, flips = cached
    bits = ((values >> numpy.uint64(min(index, 63))) & numpy.uint64(1)) ^ flips if index < 64 else flips
    return int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")


_bus_cache = {}


class Model:
    """A netlist against the cells: drivers, loads, cut points and the order of its gates."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.cuts = {}
        self.ends = {}
        self.functions = {}
        canonical = netlist.canonical
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise ValueError("no library cell %s (instance %s)" % (master, name))
            if cell.physical:
                continue
            for pin, net in pins.items():
                net = canonical(net)
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.block or cell.sequential:
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell.outputs:
                        self.cuts[canonical(net)] = "%s/%s" % (name, pin)
                self._add_ends(name, cell, pins)
            else:
                self.gates.append(name)
        for bit, direction in netlist.port_bits.items():
            net = canonical(bit)
            if direction == "input":
                self.cuts[net] = bit
                self.driver[net] = ("", bit)
            else:
                self.ends["port " + bit] = ("buf", {"A": net}, None)
                self.loads.setdefault(net, []).append(("", bit))
        self._order()

    def _add_ends(self, name, cell, pins):
        canonical = self.netlist.canonical
        nets = {pin: canonical(net) for pin, net in pins.items()}
        if cell.block:
            for pin, net in nets.items():
                if pin.split("[")[0] not in cell.outputs and pin not in cell.clocks:
                    self.ends["%s/%s" % (name, pin)] = ("buf", {"A": net}, pin)
        elif cell.clock_gate:
            enable = " + ".join(sorted(cell.gate_pins))
            self.ends[name + "/enable"] = (enable, {pin: nets[pin] for pin in cell.gate_pins if pin in nets},
                                           sorted(cell.gate_pins))
        elif cell.next_state:
            used = {pin: nets[pin] for pin in cell.inputs if pin in nets and pin not in cell.clocks}
            self.ends[name + "/next"] = (cell.next_state, used, "D" if "D" in used else None)

    def _order(self):
        waiting = {}
        ready = []
        for name in self.gates:
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            count = 0
            for pin in cell.inputs:
                net = self.netlist.canonical(pins.get(pin, ""))
                if net in self.driver and self.driver[net][0] and net not in self.cuts:
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.netlist.instances[name]
            for pin, net in pins.items():
                if pin in self.cells[master].outputs:
                    for load, _ in self.loads.get(self.netlist.canonical(net), []):
                        if load in waiting and load != name:
                            waiting[load] -= 1
                            if waiting[load] == 0:
                                ready.append(load)
        if len(order) != len(self.gates):
            raise ValueError("%d gates in combinational loops" % (len(self.gates) - len(order)))
        self.gates = order
        self.rank = {name: index for index, name in enumerate(order)}

    def function(self, expression):
        if expression not in self.functions:
            body, variables = compile_function(expression)
            self.functions[expression] = (eval("lambda M, %s: %s" % (
                ", ".join("v_" + name for name in variables) or "_", body)), variables)
        return self.functions[expression]

    def simulate(self, width, extra=()):
        """Random patterns, then one pattern for each assignment in extra (by cut name; a cut that an
        assignment leaves out takes a random bit there)."""
        total = width + len(extra)
        mask = (1 << total) - 1
        values = {}
        for net, name in self.cuts.items():
            word = random_word(name, width)
            if extra:
                spare = random_word(name + ":extra", max(64, len(extra) * 8))
                for index, assignment in enumerate(extra):
                    bit = assignment[name] if name in assignment else (spare >> index) & 1
                    word |= int(bit) << (width + index)
            values[net] = word
        width = total
        for port, level in self.constants.items():
            net = self.netlist.canonical(port)
            if net in values:
                values[net] = mask if level else 0
        values["1'b0"] = 0
        values["1'b1"] = mask
        for name in self.gates:
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            for output, text in cell.outputs.items():
                if output not in pins or text is None:
                    continue
                function, variables = self.function(text)
                arguments = [values.get(self.netlist.canonical(pins.get(pin, "")), 0) for pin in variables]
                values[self.netlist.canonical(pins[output])] = function(mask, *arguments) if variables else function(mask, 0)
        self.values = values
        self.mask = mask
        return values

    def end_value(self, key):
        expression, nets, _ = self.ends[key]
        if expression == "buf":
            return self.values.get(nets["A"], 0)
        function, variables = self.function(expression)
        arguments = [self.values.get(nets.get(pin, ""), 0) for pin in variables]
        return function(self.mask, *arguments) if variables else function(self.mask, 0)


def read_def_places(file_name):
    places = {}
    with open(file_name) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    places[name.replace("\\", "")] = (master, int(x), int(y))
    return places
