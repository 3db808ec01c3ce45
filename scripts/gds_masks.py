#!/usr/bin/env python3
"""Layers of the GDS that differ between a released layout and its metal-only ECO."""
import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(lyt):
    text = open(lyt).read()
    names = {}
    for mapping in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
            names[(int(layer), int(datatype))] = name
    return names


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("%s: %d top cells" % (path, len(tops)))
    return layout, tops[0]


def instances(layout, top):
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[(layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())] += 1
    return placed


def cell_layers(layout, name):
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def top_region(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    region = db.Region(top.shapes(index))
    return region


def main():
    parser = argparse.ArgumentParser(description="GDS layers that differ between two layouts of one die")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech", required=True, help="the .lyt with the layer map")
    parser.add_argument("--allowed", default="", help="layer names that may differ, separated by commas")
    parser.add_argument("--cells", default="", help="pattern of the cells that the layout places (not vias)")
    args = parser.parse_args()
    names = layer_names(args.tech)
    allowed = {name for name in args.allowed.split(",") if name}

    before, before_top = read_top(args.before)
    after, after_top = read_top(args.after)

    # placed cells, and the via cells that wiring places in the top cell
    placed_before = instances(before, before_top)
    placed_after = instances(after, after_top)
    changed = collections.Counter()
    cell_pattern = re.compile(args.cells) if args.cells else None
    moved_cells = 0
    for key in set(placed_before) | set(placed_after):
        difference = placed_after[key] - placed_before[key]
        if not difference:
            continue
        name = key[0]
        if cell_pattern and cell_pattern.match(name):
            moved_cells += abs(difference)
            continue
        layout = after if after.has_cell(name) else before
        for layer in cell_layers(layout, name):
            changed[layer] += abs(difference)

    # the top cell's own shapes, layer by layer
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in sorted(keys):
        difference = top_region(before, before_top, key) ^ top_region(after, after_top, key)
        if not difference.is_empty():
            changed[key] += difference.count()

    print("placed cells added, removed or moved: %d" % moved_cells)
    failed = moved_cells > 0
    for key in sorted(keys):
        name = names.get(key, "%d/%d" % key)
        count = changed.get(key, 0)
        verdict = "same"
        if count:
            verdict = "differs (%d shapes or via instances)" % count
            if name.split(".")[0] not in allowed:
                verdict += ", not allowed"
                failed = True
        print("%-10s %-8s %s" % (name, "%d/%d" % key, verdict))
    masks = sorted({names.get(key, "%d/%d" % key).split(".")[0] for key in changed})
    print("masks that differ: %s" % (" ".join(masks) or "none"))
    if failed:
        sys.exit("gds masks: FAIL")
    print("gds masks: PASS, only %s may differ" % (" ".join(sorted(allowed)) or "no layer"))


if __name__ == "__main__":
    main()
