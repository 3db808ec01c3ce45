#!/usr/bin/env python3
"""Write a run-time copy of the kit's cell models for every threshold flavour a netlist uses."""
import argparse
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # dff.v repeats the flip-flops of the sequential file without their tables
    sources = sorted(name for name in os.listdir(args.models)
                     if name.endswith(".v") and name != "dff.v")
    if not sources:
        sys.exit(f"no cell models in {args.models}")
    kit_text = "".join(open(os.path.join(args.models, name)).read() + "\n" for name in sources)
    kit_cells = set(re.findall(r"^\s*module\s+(\w+)" + KIT_SUFFIX + r"\b", kit_text, re.M))
    kit_cells |= set(re.findall(r"^\s*module\s+(\w+)" + KIT_SUFFIX + r"\s*;", kit_text, re.M))

    netlist_text = open(args.netlist).read()
    used = set(re.findall(r"^\s*(\w+?)(_ASAP7_75t_(?:R|L|SL|SRAM))\s", netlist_text, re.M))
    missing = sorted(cell + suffix for cell, suffix in used if cell not in kit_cells)
    if missing:
        sys.exit("cells without a kit model: " + " ".join(missing))

    # the primitives are guarded by defines, so every copy after the first leaves them out
    flavours = sorted({suffix for _, suffix in used})
    with open(args.out, "w") as out:
        for suffix in flavours:
            out.write(kit_text.replace(KIT_SUFFIX, suffix))
    print(f"{len(used)} cell types in {len(flavours)} flavours ({' '.join(flavours)}) written to {args.out}")


if __name__ == "__main__":
    main()
