import argparse
import collections
import json
import os
import re
import sys

import doubled_wire


def def_wiring(file_name):
    """Each net's routing text in a DEF's NETS section, with its connections apart."""
    nets = {}
    with open(file_name) as handle:
        inside = False
        name = None
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                nets[name] = [[], []]
                part = 0
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if name is None:
                continue
            if "+ ROUTED" in stripped or "+ USE" in stripped:
                part = 1
            nets[name][part].append(stripped)
    return {name: (" ".join(pins), " ".join(wires)) for name, (pins, wires) in nets.items()}


def wiring_statements(text):
    """A net's routing text as a count of its statements, each a path, patch or via on one layer."""
    statements = re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(M\d.*?)(?=\bNEW\b|\+|;|$)", text)
    return collections.Counter(" ".join(statement.split()) for statement in statements)


def statement_layers(statement):
    """Metal and cut layers that one routing statement draws on; a via has both its metals."""
    layers = {statement.split()[0]}
    via = re.search(r"\)\s+(?!RECT\b)([A-Za-z]\w*)\s*$", statement)
    if via:
        cut = re.match(r"(?i)via(\d)_?(\d)", via.group(1))
        if cut:
            layers |= {"M" + cut.group(1), "V" + cut.group(1), "M" + cut.group(2)}
    return layers


def changed_layers_of(before, after):
    """Layers of the statements that the ECO added or removed; statements kept in place do not count."""
    old = wiring_statements(before)
    new = wiring_statements(after)
    layers = set()
    for statement in (old - new) + (new - old):
        layers |= statement_layers(statement)
    return layers


def layer_order(name):
    return (int(name[1:]), name[0] == "V")


def kind_of(master):
    return re.sub(r"x\d+(p\d+)?(f|DC)?_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description="record of a metal-only ECO run")
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-moved", action="store_true", help="record wires of other nets that moved, without failing")
    args = parser.parse_args()

    with open(os.path.join(args.build, "patch", "patch.json")) as handle:
        patch = json.load(handle)
    with open(os.path.join(args.build, "route", "log.txt")) as handle:
        route_log = handle.read()
    rerouted = re.findall(r"^metal ECO: net (\S+) rerouted", route_log, flags=re.M)
    # a net that lost a pin keeps its wire but for the branch to that pin
    trimmed = re.findall(r"^metal ECO: net (\S+) keeps its wire, trimmed by ([1-9]\d*) of", route_log, flags=re.M)
    rerouted += [name for name, _ in trimmed]
    slack = re.findall(r"^slack at metal ECO, .*$", route_log, flags=re.M)
    if not re.search(r"^metal ECO: every cell kept its master and place", route_log, flags=re.M):
        sys.exit("the routing log does not confirm that every cell kept its place")

    before = def_wiring(os.path.join(args.build, "base", args.top + ".def"))
    after = def_wiring(os.path.join(args.build, "final", args.top + ".def"))
    rewired = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    others = [name for name in rewired if name not in rerouted]
    changed_layers = set()
    for name in rewired:
        changed_layers |= changed_layers_of(before.get(name, ("", ""))[1], after.get(name, ("", ""))[1])

    # metal drawn twice on one track, such as a branch laid over the kept segment that it joins
    try:
        doubled_lines, doubled_nets, _ = doubled_wire.check(os.path.join(args.build, "final", args.top + ".def"), limit=40)
    except doubled_wire.DefError as error:
        sys.exit("the doubled wire check could not read the ECO DEF: %s" % error)

    seconds = {}
    for stage in ("synth", "patch", "route", "final"):
        path = os.path.join(args.build, stage, "seconds")
        seconds[stage] = float(open(path).read()) if os.path.exists(path) else None

    kinds = {}
    for spare in patch["spares"]:
        kinds.setdefault(kind_of(spare["master"]), []).append(spare["spare"])
    lines = ["changed ends: " + ", ".join(patch["changed"])]
    lines.append("patch: %d gates of the changed netlist, %d cells on spares" % (patch["patch_gates"], len(patch["spares"])))
    lines.append("spares by kind:")
    for kind, names in sorted(kinds.items()):
        lines.append("  %-8s %d  %s" % (kind, len(names), " ".join(names)))
    clocked = dict(re.findall(r"^metal ECO: spare (\S+) clocked from (\S+)", route_log, flags=re.M))
    for register in patch.get("registers", []):
        lines.append("new register %s on %s, clock from %s in the layout (chosen %s, %d sinks, %.1f um from %s)"
                     % (register["register"], register["spare"], clocked.get(register["spare"], "nothing"),
                        register["clock_leaf"], register["leaf_sinks"], register["leaf_distance_um"], register["nearest"]))
    lines.append("nets rerouted: %d  %s" % (len(rerouted), " ".join(rerouted)))
    lines.append("nets whose DEF wiring differs from the release: %d, of them not rerouted by the ECO: %d  %s"
                 % (len(rewired), len(others), " ".join(others[:40])))
    lines.append("layers whose wiring changed: %s" % " ".join(sorted(changed_layers, key=layer_order)))
    lines.append("nets with metal drawn twice on one track: %d  %s" % (len(doubled_nets), " ".join(doubled_nets)))
    lines.extend("  " + line for line in doubled_lines)
    lines.extend(slack)
    # the layout step's timing of the changed paths, every one of which must be read
    patch_slack = os.path.join(args.build, "route", "reports", "patch_slack.txt")
    if not os.path.exists(patch_slack):
        sys.exit("the layout step wrote no report of the changed paths: %s" % patch_slack)
    slack_lines = [line.rstrip() for line in open(patch_slack) if line.strip()]
    if not slack_lines:
        sys.exit("the report of the changed paths is empty: %s" % patch_slack)
    lines.extend(slack_lines)
    negative = []
    for line in slack_lines:
        found = re.findall(r"(setup|hold) (-?[0-9.]+) ps", line)
        if not found:
            sys.exit("a line of the changed paths' report gives no slack: %s" % line)
        negative += ["%s %s" % (line.split(":")[0], kind) for kind, value in found if float(value) < 0]
    total = sum(value for value in seconds.values() if value is not None)
    lines.append("run time: " + ", ".join("%s %s s" % (stage, "-" if value is None else "%.1f" % value)
                                          for stage, value in seconds.items()) + ", total %.1f s" % total)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump({"spares_used": [spare["spare"] for spare in patch["spares"]], "nets_rerouted": rerouted,
                   "nets_moved": others, "layers_changed": sorted(changed_layers, key=layer_order),
                   "nets_doubled": doubled_nets}, handle, indent=2)
    failures = []
    if others and not args.allow_moved:
        failures.append("wiring of %d nets that the ECO did not reroute has changed" % len(others))
    if negative:
        failures.append("%d changed paths under 0 ps in the layout's timing: %s" % (len(negative), ", ".join(negative[:10])))
    if doubled_nets:
        failures.append("%d nets have metal drawn twice on one track: %s" % (len(doubled_nets), " ".join(doubled_nets)))
    if failures:
        sys.exit("; ".join(failures))


if __name__ == "__main__":
    main()
