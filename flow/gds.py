import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="layer map and reader settings (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="cell layouts (GDS)")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # absolute LEF paths, because the technology's own are relative to where the DEF lies
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # replace each cell's abstract with its drawn layout
    drawn = set()
    for gds in args.cells:
        library = db.Layout()
        library.read(gds)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index() or source.name in drawn:
                continue
            target.clear()
            target.copy_tree(source)
            drawn.add(source.name)

    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used - drawn if not name.startswith("VIA") and "_VIA" not in name
                     and layout.cell(name).child_cells() == 0)
    allowed = [name for name in missing if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    refused = [name for name in missing if name not in allowed]
    for name in allowed:
        print(f"gds: {name} has no drawn layout and keeps its abstract")
    if refused:
        for name in refused:
            print(f"gds: {name} has no drawn layout", file=sys.stderr)
        sys.exit(1)

    # written under another name first, so that a failed run leaves no GDS behind
    partial = args.out[:-len(".gds")] + ".partial.gds"
    layout.write(partial)
    os.replace(partial, args.out)
    print(f"gds: {args.out}, {len(drawn)} cells drawn, {len(allowed)} abstracts kept")


if __name__ == "__main__":
    main()
