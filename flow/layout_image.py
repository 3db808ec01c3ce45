import sys

import klayout.lay as lay

# the bump mesh would hide everything below it
HIDDEN = {80, 85, 90}


def main():
    gds, png, layer_properties = sys.argv[1:4]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        if properties.source_layer in HIDDEN:
            properties.visible = False
            view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    view.save_image(png, 1600, 820)
    print(f"picture: {png}")


if __name__ == "__main__":
    main()
