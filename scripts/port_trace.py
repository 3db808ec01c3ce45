#!/usr/bin/env python3
"""Port traces of arles_l2t, compared between two RTL versions."""
import argparse
import os
import re
import sys

HEX = re.compile(r"[0-9a-fA-FxXzZ]+$")
HEX_DIGITS = re.compile(r"[0-9a-fA-F]+$")
STATUS_WORD = 0x0008
STATUS_FLAG_BITS = 0x0000000C


class TraceError(Exception):
    pass


class Stream:
    def __init__(self, ports):
        self.ports = ports
        self.lines = []


def read_trace(path):
    """(instance, domain) -> Stream, in the order of first appearance."""
    if not os.path.isfile(path):
        raise TraceError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise TraceError(f"{path}: empty")
    streams = {}
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            if not line.endswith("\n"):
                raise TraceError(f"{path}:{number}: last line cut short")
            fields = line.split()
            if len(fields) < 3:
                raise TraceError(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
            key = (fields[0], fields[1])
            if fields[2] == "ports":
                if key in streams:
                    raise TraceError(f"{path}:{number}: second port list for {key[0]} {key[1]}")
                ports = []
                for field in fields[3:]:
                    name, _, width = field.partition(":")
                    if not name or not width.isdigit() or int(width) == 0:
                        raise TraceError(f"{path}:{number}: bad port {field}")
                    ports.append((name, int(width)))
                if not ports:
                    raise TraceError(f"{path}:{number}: no ports for {key[0]} {key[1]}")
                streams[key] = Stream(ports)
                continue
            stream = streams.get(key)
            if stream is None:
                raise TraceError(f"{path}:{number}: {key[0]} {key[1]} has no port list before its values")
            if not fields[2].isdigit() or int(fields[2]) != len(stream.lines):
                raise TraceError(f"{path}:{number}: cycle {fields[2]} where {len(stream.lines)} is due")
            values = fields[3:]
            if len(values) != len(stream.ports):
                raise TraceError(f"{path}:{number}: {len(values)} values for {len(stream.ports)} ports")
            for value, (name, width) in zip(values, stream.ports):
                if not HEX.match(value) or len(value) != (width + 3) // 4:
                    raise TraceError(f"{path}:{number}: {name} value {value} does not fit {width} bits")
            stream.lines.append(values)
    if not any(stream.lines for stream in streams.values()):
        raise TraceError(f"{path}: no cycles")
    return streams


def read_owners(stream):
    """For each reg line, the (write, byte address) of the access whose data reg_rdata holds, or None.

    reg_rdata is loaded at the edge at which reg_ack rises, so it belongs to the request seen last
    before that edge until the next acknowledge rises.
    """
    names = [name for name, _ in stream.ports]
    if not {"reg_req", "reg_write", "reg_addr", "reg_ack"} <= set(names):
        raise TraceError("the reg domain lacks a request or acknowledge port")
    req, write, address, ack = (names.index(name) for name in ("reg_req", "reg_write", "reg_addr", "reg_ack"))
    owners = []
    request = None
    owner = None
    previous_ack = "0"
    for values in stream.lines:
        if values[req] == "1":
            request = (values[write], values[address])
        if values[ack] == "1" and previous_ack == "0":
            owner = None
            if request is not None and all(HEX_DIGITS.match(field) for field in request):
                owner = (int(request[0], 16), int(request[1], 16) & 0xFFFC)
        previous_ack = values[ack]
        owners.append(owner)
    return owners


def status_flag_difference(old, new, owner):
    """None where a reg_rdata difference is a STATUS error flag set on the new side, else the reason."""
    if owner is None:
        return "outside any read"
    write, address = owner
    if write:
        return f"on a write of 0x{address:04x}"
    if not HEX_DIGITS.match(old) or not HEX_DIGITS.match(new):
        return "with unknown bits"
    changed = int(old, 16) ^ int(new, 16)
    if address != STATUS_WORD:
        return f"on a read of 0x{address:04x}, not of STATUS"
    if changed & ~STATUS_FLAG_BITS:
        return f"on a read of STATUS, in bits 0x{changed & ~STATUS_FLAG_BITS:08x} outside 3:2"
    if changed & ~int(new, 16):
        return "on a read of STATUS, with a flag clear on the new side"
    return None


def compare_streams(key, reference, new, problems, allowed=None):
    """Problems found are appended, and allowed differences too where a list is given; returns the
    cycles compared."""
    instance, domain = key
    if reference.ports != new.ports:
        problems.append(f"{instance} {domain}: port lists differ")
        return 0
    names = [name for name, _ in reference.ports]
    owners = None
    if allowed is not None and domain == "reg" and "reg_rdata" in names:
        rdata = names.index("reg_rdata")
        owners = read_owners(reference)
        if owners != read_owners(new):
            owners = None
    first = None
    first_reason = None
    spans = []
    differing_lines = 0
    per_port = [0] * len(names)
    for cycle, (old_values, new_values) in enumerate(zip(reference.lines, new.lines)):
        if old_values == new_values:
            continue
        if owners is not None and cycle < len(owners):
            changed = [index for index, (old, value) in enumerate(zip(old_values, new_values)) if old != value]
            if changed == [rdata]:
                reason = status_flag_difference(old_values[rdata], new_values[rdata], owners[cycle])
                if reason is None:
                    values = (old_values[rdata], new_values[rdata])
                    if spans and spans[-1][1] == cycle - 1 and spans[-1][2] == values:
                        spans[-1][1] = cycle
                    else:
                        spans.append([cycle, cycle, values])
                    continue
                if first_reason is None:
                    first_reason = (f"{instance} {domain}: cycle {cycle} reg_rdata {old_values[rdata]} -> "
                                    f"{new_values[rdata]} {reason}")
        differing_lines += 1
        changed = [index for index, (old, value) in enumerate(zip(old_values, new_values)) if old != value]
        for index in changed:
            per_port[index] += 1
        if first is None:
            first = (cycle, changed, old_values, new_values)
    compared = min(len(reference.lines), len(new.lines))
    for start, end, (old, value) in spans:
        cycles = f"cycle {start}" if start == end else f"cycles {start} to {end}"
        allowed.append(f"{instance} {domain}: {cycles}, reg_rdata {old} -> {value} on a read of STATUS")
    if first is not None:
        cycle, changed, old_values, new_values = first
        shown = ", ".join(f"{names[index]} {old_values[index]} -> {new_values[index]}" for index in changed[:6])
        more = f" and {len(changed) - 6} more" if len(changed) > 6 else ""
        problems.append(f"{instance} {domain}: first difference at cycle {cycle} in {shown}{more}")
        counts = ", ".join(f"{names[index]} {count}" for index, count in enumerate(per_port) if count)
        problems.append(f"{instance} {domain}: {differing_lines} of {compared} cycles differ ({counts})")
        if first_reason is not None:
            problems.append(f"{first_reason}, which is no allowed difference")
    if len(reference.lines) != len(new.lines):
        problems.append(f"{instance} {domain}: line counts differ, {len(reference.lines)} in the reference "
                        f"and {len(new.lines)} in the new trace")
    return compared


def compare_files(name, reference_path, new_path, allow_status_flags=False):
    """Returns whether the run passed, and its allowed differences."""
    problems = []
    allowed = [] if allow_status_flags else None
    try:
        reference = read_trace(reference_path)
        new = read_trace(new_path)
    except (TraceError, OSError, UnicodeDecodeError) as error:
        print(f"{name}: {error}")
        print(f"{name}: FAIL, not compared")
        return False, 0
    for key in reference:
        if key not in new:
            problems.append(f"{key[0]} {key[1]}: missing from the new trace")
    for key in new:
        if key not in reference:
            problems.append(f"{key[0]} {key[1]}: not in the reference trace")
    cycles = {}
    instances = {}
    for key in reference:
        if key in new:
            try:
                compared = compare_streams(key, reference[key], new[key], problems, allowed)
            except TraceError as error:
                problems.append(f"{key[0]} {key[1]}: {error}")
                compared = 0
            cycles[key[1]] = cycles.get(key[1], 0) + compared
            instances[key[1]] = instances.get(key[1], 0) + 1
    for problem in problems:
        print(f"{name}: {problem}")
    for difference in allowed or []:
        print(f"{name}: allowed, {difference}")
    counted = ", ".join(f"{domain} {cycles[domain]} cycles over {instances[domain]} "
                        f"instance{'s' if instances[domain] > 1 else ''}" for domain in cycles)
    if problems:
        verdict = "FAIL"
    elif allowed:
        verdict = f"same but for {len(allowed)} allowed difference{'s' if len(allowed) > 1 else ''}"
    else:
        verdict = "same"
    print(f"{name}: {counted}, {verdict}")
    return not problems, len(allowed or [])


def compare(arguments):
    if os.path.isdir(arguments.reference) or os.path.isdir(arguments.new):
        if not (os.path.isdir(arguments.reference) and os.path.isdir(arguments.new)):
            print("port trace: give two files or two folders")
            return 1
        runs = arguments.runs or sorted({entry[:-len(".trace")] for folder in (arguments.reference, arguments.new)
                                         for entry in os.listdir(folder) if entry.endswith(".trace")})
        if not runs:
            print("port trace: no traces found")
            return 1
        pairs = [(run, os.path.join(arguments.reference, run + ".trace"), os.path.join(arguments.new, run + ".trace"))
                 for run in runs]
    else:
        if arguments.runs:
            print("port trace: run names go with folders only")
            return 1
        name = os.path.basename(arguments.new)
        pairs = [(name[:-len(".trace")] if name.endswith(".trace") else name, arguments.reference, arguments.new)]
    failed = []
    allowed = 0
    for name, reference, new in pairs:
        passed, differences = compare_files(name, reference, new, arguments.allow_status_flags)
        allowed += differences
        if not passed:
            failed.append(name)
    if failed:
        print(f"port trace comparison FAIL: {len(failed)} of {len(pairs)} runs differ or could not be compared "
              f"({' '.join(failed)})")
        return 1
    runs = f"{len(pairs)} run{'s' if len(pairs) > 1 else ''}"
    if arguments.allow_status_flags:
        print(f"port trace comparison PASS: {runs} the same but for {allowed} allowed difference"
              f"{'' if allowed == 1 else 's'} in STATUS bits 3:2")
    else:
        print(f"port trace comparison PASS: {runs} the same")
    return 0


def shift(arguments):
    """Each chosen value takes the one of the cycle before; cycle 0 keeps its own."""
    with open(arguments.input) as trace:
        lines = trace.readlines()
    chosen = {}
    previous = {}
    changed = 0
    output = []
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == arguments.instance:
            domain = fields[1]
            if fields[2] == "ports":
                names = [field.partition(":")[0] for field in fields[3:]]
                if arguments.port in names:
                    chosen[domain] = [names.index(arguments.port)]
                elif arguments.domain == domain:
                    chosen[domain] = list(range(len(names)))
            elif domain in chosen:
                values = fields[3:]
                original = list(values)
                if domain in previous:
                    for index in chosen[domain]:
                        values[index] = previous[domain][index]
                if values != original:
                    changed += 1
                    line = " ".join(fields[:3] + values) + "\n"
                previous[domain] = original
        output.append(line)
    if not chosen:
        print(f"port trace: {arguments.port or arguments.domain} not found for {arguments.instance}")
        return 1
    with open(arguments.output, "w") as trace:
        trace.writelines(output)
    print(f"port trace: {changed} lines changed in {arguments.output}")
    return 0 if changed else 1


def set_bits(arguments):
    """A copy with bits set in reg_rdata on every line that holds the data of a read of one address."""
    streams = read_trace(arguments.input)
    owners = {key: read_owners(stream) for key, stream in streams.items()
              if key[0] == arguments.instance and key[1] == "reg"}
    if not owners:
        print(f"port trace: no reg domain for {arguments.instance}")
        return 1
    address = int(arguments.address, 0) & 0xFFFC
    mask = int(arguments.mask, 0)
    with open(arguments.input) as trace:
        lines = trace.readlines()
    rdata = None
    changed = 0
    output = []
    for line in lines:
        fields = line.split()
        key = (fields[0], fields[1])
        if key in owners and fields[2] == "ports":
            rdata = [field.partition(":")[0] for field in fields[3:]].index("reg_rdata")
        elif key in owners:
            owner = owners[key][int(fields[2])]
            if owner == (0, address):
                value = fields[3 + rdata]
                fields[3 + rdata] = f"{int(value, 16) | mask:0{len(value)}x}"
                if fields[3 + rdata] != value:
                    changed += 1
                    line = " ".join(fields) + "\n"
        output.append(line)
    with open(arguments.output, "w") as trace:
        trace.writelines(output)
    print(f"port trace: {changed} lines changed in {arguments.output}")
    return 0 if changed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="two trace files, or two folders with RUN.trace in each")
    compare_parser.add_argument("reference")
    compare_parser.add_argument("new")
    compare_parser.add_argument("runs", nargs="*")
    compare_parser.add_argument("--allow-status-flags", action="store_true",
                                help="allow STATUS bits 3:2 set on the new side, on the reg lines of a STATUS read")
    shift_parser = commands.add_parser("shift", help="a copy with one port or one domain delayed by one cycle")
    shift_parser.add_argument("input")
    shift_parser.add_argument("output")
    shift_parser.add_argument("--instance", required=True)
    target = shift_parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--port")
    target.add_argument("--domain")
    set_parser = commands.add_parser("set", help="a copy with reg_rdata bits set while a read of one address holds it")
    set_parser.add_argument("input")
    set_parser.add_argument("output")
    set_parser.add_argument("--instance", required=True)
    set_parser.add_argument("--address", required=True)
    set_parser.add_argument("--mask", required=True)
    arguments = parser.parse_args()
    if arguments.command == "set":
        try:
            return set_bits(arguments)
        except (TraceError, OSError) as error:
            print(f"port trace: {error}")
            return 1
    return compare(arguments) if arguments.command == "compare" else shift(arguments)


if __name__ == "__main__":
    sys.exit(main())
