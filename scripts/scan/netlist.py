"""Flat structural Verilog as written by the layout flow: ports, instances and their pin nets."""
import re

DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_statements(text):
    """Split on semicolons that are not inside an escaped name."""
    statements = []
    start = 0
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\\":
            while position < length and not text[position].isspace():
                position += 1
            continue
        if char == ";":
            statements.append(text[start:position])
            start = position + 1
        position += 1
    tail = text[start:].strip()
    if tail and tail != "endmodule":
        statements.append(tail)
    return statements


def net_key(token):
    """One spelling a net: an escaped name keeps its backslash, without the closing blank."""
    token = token.strip()
    if token.startswith("\\"):
        return token.split()[0]
    return re.sub(r"\s+", "", token)


def split_top_commas(text):
    parts = []
    depth = 0
    current = []
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[position:end] + " ")
            position = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        position += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def parse_connection(expression):
    """A net name, a constant, or a concatenation given as a list, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        return [net_key(part) for part in split_top_commas(inner)]
    if not expression:
        return None
    return net_key(expression)


def parse_pins(body):
    pins = {}
    for part in split_top_commas(body):
        match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, re.S)
        if not match:
            raise NetlistError(f"unparsed connection: {part.strip()[:80]}")
        pins[match.group(1)] = parse_connection(match.group(2))
    return pins


class Netlist:
    def __init__(self, path, output_pins):
        """output_pins maps a cell name to the set of its output pins."""
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = []
        self.driver = {}
        self.loads = {}
        text = strip_comments(open(path).read())
        for statement in split_statements(text):
            self._statement(statement.strip())
        self._connect(output_pins)

    def _ports(self, kind, statement):
        match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed declaration: {statement[:80]}")
        names = [net_key(name) for name in split_top_commas(match.group(5))]
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def _statement(self, statement):
        if not statement:
            return
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            self._ports(word, statement)
            return
        if word == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                raise NetlistError(f"unparsed assign: {statement[:80]}")
            self.aliases.append((parse_connection(match.group(1)), parse_connection(match.group(2))))
            return
        if word in DECLARATIONS:
            return
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        self.instances[net_key(name)] = (cell, parse_pins(body) if body.strip() else {})

    def _connect(self, output_pins):
        for name, (cell, pins) in self.instances.items():
            if not pins:
                continue
            outputs = output_pins.get(cell)
            if outputs is None:
                raise NetlistError(f"no pin directions for cell {cell} ({name})")
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                for bit in nets:
                    if bit is None or re.match(r"\d+'[bhd]", bit):
                        continue
                    if pin in outputs:
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has several drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for target, source in self.aliases:
            if isinstance(target, list) or isinstance(source, list):
                raise NetlistError("concatenated assign is not handled")
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


def read_output_pins(paths):
    """Output pins of every module in Verilog model files."""
    outputs = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;)\[]", body):
                for part in declaration.group(1).split(","):
                    words = part.split()
                    if not words or words[0] in ("input", "inout", "output"):
                        break
                    pins.add(words[-1])
            outputs[name] = pins
    return outputs


def rewire(text, instance, pin, net):
    """Connect one pin of one instance to another net, in the netlist's own text."""
    spelled = instance + " " if instance.startswith("\\") else instance
    start = re.search(r"^\s*\w+\s+" + re.escape(spelled) + r"\s*\(", text, re.M)
    if not start:
        raise NetlistError(f"instance {instance} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise NetlistError(f"pin {pin} of {instance} not found")
    return text[:start.start()] + changed + text[end:]
