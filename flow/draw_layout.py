import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan

COLOURS = {"die": 0x808080, "macro": 0x3050c0, "logic": 0x30a030, "flop": 0xd08020, "keepout": 0xe02020, "pin": 0xffff00}


def main():
    def_file, png, platform = sys.argv[1:4]
    masters, vias = check_floorplan.read_lefs(platform)
    design = check_floorplan.read_def(def_file, vias)
    placed = check_floorplan.Checker(design, None, masters, vias)
    layout = db.Layout()
    layout.dbu = 1.0 / design["dbu"]
    top = layout.create_cell(design.get("name", "top"))
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}

    # outline, macros, cells and pins; taps and end caps are left out
    top.shapes(layers["die"]).insert(db.Box(*[int(value) for value in design["die"]]))
    for name, component in design["components"].items():
        if component["at"] is None or check_floorplan.PHYSICAL.match(component["master"]):
            continue
        if masters[component["master"]]["block"]:
            kind = "macro"
        elif component["master"].startswith(("SDF", "DFF")):
            kind = "flop"
        else:
            kind = "logic"
        top.shapes(layers[kind]).insert(db.Box(*[int(value) for value in placed.box_of(name)]))
    for kind, box in design["blockages"]:
        if kind == "placement":
            top.shapes(layers["keepout"]).insert(db.Box(*[int(value) for value in box]))
    for pin in design["pins"].values():
        if pin["at"]:
            x, y = (int(value) for value in pin["at"])
            top.shapes(layers["pin"]).insert(db.Box(x - 400, y - 400, x + 400, y + 400))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for index, (kind, colour) in enumerate(COLOURS.items()):
        properties = lay.LayerProperties()
        properties.source = f"{index}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1600, 820)


if __name__ == "__main__":
    main()
