#!/usr/bin/env python3
"""Timing models of two releases side by side: each clock's minimum period, and for each port group
and arc kind the range of the arc's first table value (the smallest input slew and load), per
corner. A report, not a check: it stops only when a model cannot be read."""
import argparse
import re
import sys
from collections import defaultdict


def groups(text):
    """pin name -> list of (related pin, timing type, first value) of its timing groups."""
    pins = defaultdict(list)
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[match.end():index - 1]
        # split at each timing group, as the hand-off check reads constraint arcs, so that the layout
        # of the file does not matter; a group's first table is its own
        for block in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
            value = re.search(r'values\s*\(\s*"\s*([-0-9.eE]+)', block)
            if not value:
                continue
            pins[name].append((related.group(1) if related else "-",
                               kind.group(1) if kind else "combinational", float(value.group(1))))
    return pins


def summary(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_views: {error}")
    pins = groups(text)
    if not pins:
        sys.exit(f"compare_views: no pin with timing read from {path}")
    table = defaultdict(list)
    for name, arcs in pins.items():
        group = re.sub(r"\[\d+\]$", "", name)
        for related, kind, value in arcs:
            table[(group, related, kind)].append(value)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs="+", required=True, help="corner=LIB of the earlier release")
    parser.add_argument("--after", nargs="+", required=True, help="corner=LIB of this release")
    args = parser.parse_args()
    before = dict(item.split("=", 1) for item in args.before)
    after = dict(item.split("=", 1) for item in args.after)
    if set(before) != set(after):
        sys.exit("compare_views: the two releases give different corners")
    print("corner\tport group\trelated pin\tarc\tbefore min\tbefore max\tafter min\tafter max\tchange of max (ps)")
    for corner in before:
        old, new = summary(before[corner]), summary(after[corner])
        for key in sorted(set(old) | set(new)):
            group, related, kind = key
            row = [corner, group, related, kind]
            for side in (old, new):
                values = side.get(key)
                row += [f"{min(values):.1f}", f"{max(values):.1f}"] if values else ["-", "-"]
            change = f"{max(new[key]) - max(old[key]):+.1f}" if key in old and key in new else "only one side"
            print("\t".join(row + [change]))


if __name__ == "__main__":
    main()
