#!/usr/bin/env python3
"""A copy of a DEF with one instance pin moved onto another net, its wiring as it was."""
import argparse
import re
import sys


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", nargs=2, required=True, metavar=("INSTANCE", "PIN"))
    parser.add_argument("--to", required=True, help="the net that the pin joins")
    arguments = parser.parse_args()
    token = "( %s %s )" % (escaped(arguments.pin[0]), arguments.pin[1])
    target = escaped(arguments.to)
    removed = added = 0
    in_nets = False
    with open(arguments.def_path) as source, open(arguments.out, "w") as out:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("NETS ") and stripped.endswith(";"):
                in_nets = True
            elif stripped == "END NETS":
                in_nets = False
            if in_nets:
                if token in line:
                    line = line.replace(" " + token, "", 1) if " " + token in line else line.replace(token, "", 1)
                    removed += 1
                fields = stripped.split()
                if len(fields) > 1 and fields[0] == "-" and fields[1] == target:
                    line = line.replace("- %s" % target, "- %s %s" % (target, token), 1)
                    added += 1
            out.write(line)
    if removed != 1 or added != 1:
        print("def move pin: %s removed %d times, net %s found %d times" % (token, removed, arguments.to, added))
        return 1
    print("def move pin: %s/%s moved onto %s" % (arguments.pin[0], arguments.pin[1], arguments.to))
    return 0


if __name__ == "__main__":
    sys.exit(main())
