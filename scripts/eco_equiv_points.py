import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="the registers at which an ECO netlist differs from the frozen RTL's netlist")
    parser.add_argument("--report", required=True, help="report.json of sign-off's equivalence run against the frozen netlist")
    parser.add_argument("--patch", required=True, help="patch.json of the ECO")
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    expected = set()
    for end in patch["changed"]:
        instance = end.rsplit("/", 1)[0]
        expected.add(re.sub(r"\$.*$", "", instance).replace("\\", ""))

    with open(args.report) as handle:
        check = json.load(handle)["checks"].get("equiv")
    if check is None:
        sys.exit("the report has no equivalence check")
    failed = [item["name"] for item in check["items"] if item["status"] != "pass"]
    points_file = os.path.join(os.path.dirname(args.report), "equiv", "points.txt")
    if not os.path.exists(points_file):
        sys.exit("no points.txt beside the report: %s" % points_file)
    # A changed register differs from the frozen netlist's, or has no match there once its cone has
    # changed; a new register on a spare flop is only in the ECO netlist.
    new_spares = {register["spare"] for register in patch.get("registers", [])}
    differs = set()
    added = set()
    others = []
    for line in open(points_file):
        words = line.split()
        if not words:
            continue
        if words[:2] in (["differs", "registers"], ["unmatched", "registers"]) and len(words) == 3:
            differs.add(words[2])
        elif line.startswith("only in the final netlist:") and len(words) == 6:
            added.add(words[5])
        else:
            others.append(line.strip())
    print("patched ends: %s" % " ".join(sorted(expected)))
    print("failed items: %s" % (" ".join(failed) or "none"))
    print("registers that differ or have no match: %s" % (" ".join(sorted(differs)) or "none"))
    print("new registers on spare flops: %s (patch: %s)" % (" ".join(sorted(added)) or "none", " ".join(sorted(new_spares)) or "none"))
    for line in others[:20]:
        print("other point: " + line)
    if check["status"] != "fail" or failed != ["registers"] or differs != expected or added != new_spares or others:
        sys.exit("the ECO netlist does not differ from the frozen RTL at the patched registers alone")
    print("the ECO netlist differs from the frozen RTL at the patched registers and the new registers alone")


if __name__ == "__main__":
    main()
