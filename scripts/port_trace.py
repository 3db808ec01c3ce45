#!/usr/bin/env python3
"""Port traces of arles_l2t, compared between two RTL versions."""
import argparse
import os
import re
import sys

HEX = re.compile(r"[0-9a-fA-FxXzZ]+$")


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


def compare_streams(key, reference, new, problems):
    """Problems found are appended; returns the cycles compared."""
    instance, domain = key
    if reference.ports != new.ports:
        problems.append(f"{instance} {domain}: port lists differ")
        return 0
    names = [name for name, _ in reference.ports]
    first = None
    differing_lines = 0
    per_port = [0] * len(names)
    for cycle, (old_values, new_values) in enumerate(zip(reference.lines, new.lines)):
        if old_values == new_values:
            continue
        differing_lines += 1
        changed = [index for index, (old, value) in enumerate(zip(old_values, new_values)) if old != value]
        for index in changed:
            per_port[index] += 1
        if first is None:
            first = (cycle, changed, old_values, new_values)
    compared = min(len(reference.lines), len(new.lines))
    if first is not None:
        cycle, changed, old_values, new_values = first
        shown = ", ".join(f"{names[index]} {old_values[index]} -> {new_values[index]}" for index in changed[:6])
        more = f" and {len(changed) - 6} more" if len(changed) > 6 else ""
        problems.append(f"{instance} {domain}: first difference at cycle {cycle} in {shown}{more}")
        counts = ", ".join(f"{names[index]} {count}" for index, count in enumerate(per_port) if count)
        problems.append(f"{instance} {domain}: {differing_lines} of {compared} cycles differ ({counts})")
    if len(reference.lines) != len(new.lines):
        problems.append(f"{instance} {domain}: line counts differ, {len(reference.lines)} in the reference "
                        f"and {len(new.lines)} in the new trace")
    return compared


def compare_files(name, reference_path, new_path):
    problems = []
    try:
        reference = read_trace(reference_path)
        new = read_trace(new_path)
    except (TraceError, OSError, UnicodeDecodeError) as error:
        print(f"{name}: {error}")
        print(f"{name}: FAIL, not compared")
        return False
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
            cycles[key[1]] = cycles.get(key[1], 0) + compare_streams(key, reference[key], new[key], problems)
            instances[key[1]] = instances.get(key[1], 0) + 1
    for problem in problems:
        print(f"{name}: {problem}")
    counted = ", ".join(f"{domain} {cycles[domain]} cycles over {instances[domain]} "
                        f"instance{'s' if instances[domain] > 1 else ''}" for domain in cycles)
    print(f"{name}: {counted}, {'FAIL' if problems else 'same'}")
    return not problems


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
    failed = [name for name, reference, new in pairs if not compare_files(name, reference, new)]
    if failed:
        print(f"port trace comparison FAIL: {len(failed)} of {len(pairs)} runs differ or could not be compared "
              f"({' '.join(failed)})")
        return 1
    print(f"port trace comparison PASS: {len(pairs)} run{'s' if len(pairs) > 1 else ''} the same")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="two trace files, or two folders with RUN.trace in each")
    compare_parser.add_argument("reference")
    compare_parser.add_argument("new")
    compare_parser.add_argument("runs", nargs="*")
    shift_parser = commands.add_parser("shift", help="a copy with one port or one domain delayed by one cycle")
    shift_parser.add_argument("input")
    shift_parser.add_argument("output")
    shift_parser.add_argument("--instance", required=True)
    target = shift_parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--port")
    target.add_argument("--domain")
    arguments = parser.parse_args()
    return compare(arguments) if arguments.command == "compare" else shift(arguments)


if __name__ == "__main__":
    sys.exit(main())
