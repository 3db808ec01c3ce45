import argparse
import collections
import hashlib
import re
import sys

TOLERANCE_PS = 0.1


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def def_sections(path):
    """Die area in um, instances by master and pins by direction from a DEF."""
    units, die, masters, pins = 1000.0, None, collections.Counter(), {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(value / units for value in numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
            elif words[0] == "END" and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    pins[pin] = {"direction": "", "use": ""}
                for key in ("DIRECTION", "USE"):
                    if key in words and pin:
                        pins[pin][key.lower()] = words[words.index(key) + 1].lower()
    return die, masters, pins


def check_gds(args, fail):
    import klayout.db as db

    die, masters, _ = def_sections(args.def_file)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"the GDS cannot be read: {str(error).splitlines()[0]}")
        return
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        fail(f"the GDS's top cells are {', '.join(cell.name for cell in tops)}, not {args.top} alone")
        return
    top = tops[0]
    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    if die is None or any(abs(a - b) > 0.0005 for a, b in zip(found, die)):
        fail(f"the GDS spans {found} um, the final DEF's die area is {die}")
    placed = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA") or "_VIA" in name:
            continue
        placed[name] += instance.size() if instance.is_regular_array() else 1
    for name in sorted(set(placed) | set(masters)):
        if placed[name] != masters[name]:
            fail(f"cell {name}: {placed[name]} instances in the GDS, {masters[name]} in the final DEF")
    if digest(args.gds) != digest(args.reference):
        fail(f"the GDS differs from the final stage's {args.reference}")
    print(f"gds: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, "
          f"{sum(placed.values())} instances of {len(placed)} cells")


def check_netlist(args, fail):
    sys.path.insert(0, args.scripts)
    from pin_table import netlist_ports

    ports = netlist_ports(args.netlist, args.top)
    _, _, pins = def_sections(args.def_file)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    for name, pin in signals.items():
        if name not in ports:
            fail(f"port {name} of the final layout is missing from the netlist")
        elif pin["direction"] != ports[name]:
            fail(f"port {name} is {ports[name]} in the netlist and {pin['direction']} in the final layout")
    for name in ports:
        if name not in signals:
            fail(f"port {name} of the netlist is not in the final layout")
    if digest(args.netlist) != digest(args.reference):
        fail(f"the netlist differs from the final stage's {args.reference}")
    print(f"netlist: {len(ports)} ports, {len(signals)} signal pins in the final layout")


def read_spef(path):
    header, names, nets = [], {}, {}
    section = "header"
    with open(path, errors="replace") as handle:
        for line in handle:
            if section == "header":
                if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                    section = "body"
                elif line.startswith("*"):
                    header.append(line.strip())
                    continue
                else:
                    continue
            if line.startswith("*D_NET"):
                words = line.split()
                nets[words[1]] = float(words[2])
            elif line.startswith("*") and section == "body" and not nets:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    return header, {names.get(key, key): cap for key, cap in nets.items()}


def check_spef(args, fail):
    header, nets = read_spef(args.spef)
    reference_header, reference_nets = read_spef(args.reference)
    design = [line for line in header if line.startswith("*DESIGN ")]
    if design != [f'*DESIGN "{args.top}"']:
        fail(f"SPEF header names the design {design}, not {args.top}")
    for line in sorted(set(header) ^ set(reference_header)):
        fail(f"SPEF header line {line!r} is in only one of the hand-off and final SPEF")
    missing = [name for name in reference_nets if name not in nets]
    for name in missing[:10]:
        fail(f"net {name} has no parasitics in the SPEF")
    if len(missing) > 10:
        fail(f"{len(missing)} nets of the final SPEF have no parasitics in the SPEF")
    for name in [name for name in nets if name not in reference_nets][:10]:
        fail(f"net {name} of the SPEF is not in the final SPEF")
    changed = [name for name in nets if name in reference_nets and abs(nets[name] - reference_nets[name]) > 1e-9]
    if changed:
        fail(f"{len(changed)} nets have another total capacitance than in the final SPEF, first {changed[0]}")
    if digest(args.spef) != digest(args.reference):
        fail(f"the SPEF differs from the final stage's {args.reference}")
    print(f"spef: {len(nets)} nets, {len(header)} header lines")


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 3:
                sys.exit(f"{path}:{number}: cannot read {line!r}")
            summary[tuple(words[:-1])] = words[-1]
    return summary


def check_sdc(args, fail):
    text = open(args.sdc).read().splitlines()
    for number, line in enumerate(text, 1):
        code = line.split("#", 1)[0]
        if re.match(r"\s*source\b", code):
            fail(f"{args.label}: line {number} sources another file")
        for word in ("at_mean_arrival", "mean_clock_arrival", "-reference_pin", "{*}", "proc "):
            if word in code:
                fail(f"{args.label}: line {number} uses {word.strip()}, which a standalone SDC cannot")
    for clock in ("core_clk", "reg_clk"):
        if not any(re.match(rf"\s*create_clock\s+-name\s+{clock}\b", line) for line in text):
            fail(f"{args.label}: no create_clock for {clock}")

    signed, standalone = read_summary(args.signed), read_summary(args.standalone)
    groups = collections.defaultdict(list)
    for key in sorted(set(signed) | set(standalone)):
        if key[0] == "note":
            if key not in signed or key not in standalone:
                print(f"{args.label}: note, {' '.join(key[1:])} only with the "
                      f"{'signed-off' if key in signed else 'standalone'} constraints")
            continue
        if key not in signed or key not in standalone:
            groups[key[0], key[1] if len(key) > 2 else ""].append((key, signed.get(key, "none"), standalone.get(key, "none")))
            continue
        if key[0] == "endpoints" or key[0] == "unconstrained":
            if signed[key] != standalone[key]:
                groups[key[0], key[1]].append((key, signed[key], standalone[key]))
        elif abs(float(signed[key]) - float(standalone[key])) > TOLERANCE_PS:
            groups[key[0], key[1]].append((key, signed[key], standalone[key]))
    for (kind, check), entries in sorted(groups.items()):
        key, before, after = max(entries, key=lambda entry: abs(float(entry[1]) - float(entry[2]))
                                 if "none" not in entry[1:] else float("inf"))
        name = " ".join(key[2:]) if len(key) > 2 else key[1]
        if kind == "clock":
            fail(f"{args.label}: worst {key[2]} slack of {key[1]} is {before} ps with the signed-off constraints, {after} ps with the standalone ones")
        elif kind == "endpoints":
            fail(f"{args.label}: {key[1]} endpoints timed {before} with the signed-off constraints, {after} with the standalone ones")
        elif kind == "unconstrained":
            fail(f"{args.label}: unconstrained endpoint {key[1]} only with the {'signed-off' if after == 'none' else 'standalone'} constraints")
        elif kind == "input":
            fail(f"{args.label}: {len(entries)} inputs differ in {check} slack, {name} {before} against {after} ps")
        else:
            fail(f"{args.label}: {len(entries)} endpoints differ in {check} slack, {name} {before} against {after} ps")
    compared = sum(1 for key in signed if key[0] in ("end", "input", "clock"))
    clocks = ", ".join(f"{key[1]} {key[2]} {signed[key]}" for key in sorted(signed) if key[0] == "clock")
    print(f"{args.label}: {compared} slacks compared within {TOLERANCE_PS} ps; worst ({clocks} ps)")


def liberty_pin(path, name):
    """The text of one pin group of a Liberty file, or None."""
    text = open(path).read()
    match = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text, re.M)
    if not match:
        return None
    depth, end = 1, match.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return text[match.end():end - 1]


def pin_arcs(body):
    """Related pin, timing type and first constraint value of each timing group."""
    arcs = []
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        value = re.search(r'rise_constraint\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"\s*([-0-9.e]+)', group)
        arcs.append((related.group(1) if related else "", kind.group(1) if kind else "",
                     float(value.group(1)) if value else None))
    return arcs


def check_reset(args, fail):
    wanted = (f"recovery_{args.edge}", f"removal_{args.edge}")
    if not args.libs or not args.sdcs:
        fail("reset: name both the timing models (--libs) and the standalone SDCs (--sdcs)")
    for path in args.libs:
        label = path.rsplit("/", 1)[-1]
        try:
            body = liberty_pin(path, args.port)
        except OSError as error:
            fail(f"{label}: cannot be read ({error.strerror})")
            continue
        if body is None:
            fail(f"{label}: no pin {args.port}")
            continue
        arcs = pin_arcs(body)
        found = {}
        for related, kind, value in arcs:
            if related == args.clock and kind in wanted:
                found[kind] = value
        for kind in wanted:
            if kind not in found:
                kinds = ", ".join(f"{other} from {related}" for related, other, _ in arcs) or "none"
                fail(f"{label}: {args.port} has no {kind} arc from {args.clock} (its arcs: {kinds})")
            elif found[kind] is None:
                fail(f"{label}: the {kind} arc of {args.port} has no rise constraint")
        if len(found) == len(wanted) and None not in found.values():
            print(f"{label}: {args.port} {wanted[0]} {found[wanted[0]]:.1f} ps, {wanted[1]} {found[wanted[1]]:.1f} ps "
                  f"from {args.clock} (first table entry)")

    for path in args.sdcs:
        label = path.rsplit("/", 1)[-1]
        try:
            lines = [line.split("#", 1)[0].strip() for line in open(path)]
        except OSError as error:
            fail(f"{label}: cannot be read ({error.strerror})")
            continue
        port = re.escape(args.port)
        delays = {}
        for line in lines:
            words = re.fullmatch(r"set_input_delay\s+-clock\s+(\S+)\s+(-clock_fall\s+)?(-max|-min)\s+([-0-9.]+)\s+"
                                 r"\[get_ports\s+\{?" + port + r"\}?\]", line)
            if words:
                if words.group(1) != args.clock or not words.group(2):
                    fail(f"{label}: {args.port} has an input delay from {words.group(1)} "
                         f"{'falling' if words.group(2) else 'rising'}, not from the falling edge of {args.clock}")
                delays[words.group(3)] = float(words.group(4))
            elif re.match(r"(set_max_delay|set_false_path|set_multicycle_path)\b", line) and re.search(
                    r"\[get_ports\s+\{?[^]]*\b" + port + r"\b", line):
                fail(f"{label}: {line.split()[0]} on {args.port} would take its release out of the recovery and removal checks")
        for side in ("-max", "-min"):
            if side not in delays:
                fail(f"{label}: {args.port} has no {side} input delay from the falling edge of {args.clock}")
        if len(delays) == 2:
            print(f"{label}: {args.port} input delay from {args.clock} falling, max {delays['-max']:.3f}, min {delays['-min']:.3f} ps")


def minimum_period(path, clock):
    """The values of a clock pin's minimum_period arcs, None without such an arc."""
    body = liberty_pin(path, clock)
    if body is None:
        return None
    values = None
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
        if not re.search(r"timing_type\s*:\s*minimum_period\s*;", group):
            continue
        values = values or []
        for table in re.findall(r'(?:rise|fall)_constraint\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)', group):
            values += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", table)]
    return values


def check_period(args, fail):
    limit = args.grade - args.margin
    bound = f"{limit:.1f} ps ({args.grade:g} ps less {args.margin:g} ps of margin)"
    if not args.libs:
        fail("period: no slow timing model named (--libs)")
    for path, required in [(path, True) for path in args.libs] + [(path, False) for path in args.optional_libs]:
        label = path.rsplit("/", 1)[-1]
        try:
            values = minimum_period(path, args.clock)
        except OSError as error:
            fail(f"period: {label} cannot be read ({error.strerror})")
            continue
        if values is None:
            if required:
                fail(f"period: {label} has no minimum_period arc on {args.clock}")
            else:
                print(f"period: {label} has no minimum_period arc on {args.clock}, not checked")
        elif not values:
            fail(f"period: {label} has a minimum_period arc on {args.clock} without a value that can be read")
        elif max(values) > limit:
            fail(f"period: {label} {args.clock} minimum period {max(values):.1f} ps > {bound}")
        else:
            print(f"period: {label} {args.clock} minimum period {max(values):.1f} ps <= {bound}")


def read_internal(path, fail, label):
    """The summary of scripts/internal_slack.tcl, or None when it cannot be read in full."""
    summary = {"clocks": {}, "unmatched": [], "unannotated": [], "paths": [], "checks": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{label}: no timing summary of the shipped netlist and parasitics ({error.strerror})")
        return None
    number = r"-?\d+(?:\.\d+)?"
    patterns = [
        ("grade", rf"grade ({number})"),
        ("clock", rf"clock (\S+) ({number})"),
        ("unmatched", r"unmatched (.+)"),
        ("unannotated", r"unannotated (\S+) (\S+)"),
        ("sequentials", r"sequentials registers (\d+) macros (\d+)"),
        ("path", rf"path (setup|hold) ({number}) (\S+) (\S+)"),
        ("check", rf"check (setup|hold) endpoints (\d+) negative (\d+) worst ({number}) (\S+) (\S+)"),
        ("empty", r"check (setup|hold) endpoints 0"),
        ("end", r"end"),
    ]
    for index, line in enumerate(lines, 1):
        for kind, pattern in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            fail(f"{label}: line {index} of {path} is not understood: {line!r}")
            return None
        words = match.groups()
        if kind == "grade":
            summary["grade"] = float(words[0])
        elif kind == "clock":
            summary["clocks"][words[0]] = float(words[1])
        elif kind in ("unmatched", "unannotated"):
            summary[kind].append(words)
        elif kind == "sequentials":
            summary["registers"], summary["macros"] = int(words[0]), int(words[1])
        elif kind == "path":
            summary["paths"].append((words[0], float(words[1]), words[2], words[3]))
        elif kind == "check":
            summary["checks"][words[0]] = (int(words[1]), int(words[2]), float(words[3]), words[4], words[5])
        elif kind == "empty":
            summary["checks"][words[0]] = (0, 0, None, "", "")
        elif index != len(lines):
            fail(f"{label}: {path} goes on after its end line")
            return None
    if not lines or lines[-1] != "end":
        fail(f"{label}: {path} stops before its end line")
        return None
    return summary


def check_internal(args, fail):
    label = f"internal {args.label}"
    summary = read_internal(args.summary, fail, label)
    if summary is None:
        return
    if summary.get("grade") != args.grade:
        fail(f"{label}: timed with a core period of {summary.get('grade', 'no')} ps, the grade's is {args.grade:g} ps")
    period = summary["clocks"].get(args.clock)
    if period is None:
        fail(f"{label}: the constraints have no clock {args.clock}")
    elif args.mode == "func" and abs(period - args.grade) > 1e-3:
        fail(f"{label}: {args.clock} has a period of {period:g} ps, the grade's is {args.grade:g} ps")
    for query in summary["unmatched"]:
        fail(f"{label}: constraint query {query[0]} matches nothing")
    for pin, net in summary["unannotated"][:10]:
        fail(f"{label}: net {net} (driver {pin}) has loads and no parasitics in the SPEF")
    if len(summary["unannotated"]) > 10:
        fail(f"{label}: {len(summary['unannotated'])} nets with loads have no parasitics in the SPEF")
    if not summary.get("registers") or not summary.get("macros"):
        fail(f"{label}: {summary.get('registers', 0)} registers and {summary.get('macros', 0)} macros found in the netlist")
    figures = []
    for check in ("setup", "hold"):
        if check not in summary["checks"]:
            fail(f"{label}: no {check} figure in {args.summary}")
            continue
        endpoints, negative, worst, start, end = summary["checks"][check]
        if not endpoints:
            fail(f"{label}: no {check} path inside the block is timed")
            continue
        listed = [path for path in summary["paths"] if path[0] == check]
        if len(listed) != negative or (worst < 0) != bool(negative):
            fail(f"{label}: {check} counts {negative} endpoints under 0 ps and lists {len(listed)}")
        if worst < 0:
            fail(f"{label}: {check} {worst:.1f} ps from {start} to {end}, {negative} of {endpoints} endpoints under 0 ps")
            for _, slack, other_start, other_end in sorted(listed, key=lambda path: path[1])[1:5]:
                print(f"{label}: also {check} {slack:.1f} ps from {other_start} to {other_end}")
        else:
            figures.append(f"{check} {worst:.1f} ps ({start} to {end})")
    if figures:
        print(f"{label}: worst {', '.join(figures)}; {summary['checks'].get('setup', (0,))[0]} setup endpoints "
              f"of {summary.get('registers', 0)} registers and {summary.get('macros', 0)} macros at {args.grade:g} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["gds", "netlist", "spef", "sdc", "reset", "period", "internal"])
    parser.add_argument("--top", default="arles_l2t")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--reference", help="the final stage's copy")
    parser.add_argument("--gds")
    parser.add_argument("--netlist")
    parser.add_argument("--scripts", default=sys.path[0])
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--signed", help="timing summary with the signed-off constraints")
    parser.add_argument("--standalone", help="timing summary with the standalone constraints")
    parser.add_argument("--label", default="sdc")
    parser.add_argument("--libs", nargs="*", default=[], help="timing models: for reset, those that must time the release; for period, the slow ones")
    parser.add_argument("--sdcs", nargs="*", default=[], help="standalone SDCs that must delay the reset's release")
    parser.add_argument("--port", default="core_rst_n")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--edge", default="rising", help="the clock edge of the recovery and removal arcs")
    parser.add_argument("--optional-libs", nargs="*", default=[], help="timing models checked where they carry the arc")
    parser.add_argument("--grade", type=float, help="the speed grade's core period in ps")
    parser.add_argument("--margin", type=float, default=10.0, help="the sign-off margin on the core period in ps")
    parser.add_argument("--summary", help="timing of the paths inside the block, from scripts/internal_slack.tcl")
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    args = parser.parse_args()

    failures = []
    checks = {"gds": check_gds, "netlist": check_netlist, "spef": check_spef, "sdc": check_sdc, "reset": check_reset,
              "period": check_period, "internal": check_internal}
    if args.view in ("period", "internal") and args.grade is None:
        parser.error("name the grade's core period with --grade")
    checks[args.view](args, failures.append)
    for message in failures:
        print(f"FAIL {message}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
