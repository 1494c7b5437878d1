"""Draws the routed layout from its GDS: the routing layers of the top cell, cells as outlines."""

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour and stipple, by the kit's layer map; the upper layers are stippled so that
# the lower ones show through
LAYERS = [
    (8, 0x9aa0a6, 0, "Metal1"),
    (10, 0x4e79a7, 0, "Metal2"),
    (30, 0x59a14f, 0, "Metal3"),
    (50, 0xe15759, 2, "Metal4"),
    (67, 0xf28e2b, 3, "Metal5"),
    (126, 0xb07aa1, 1, "TopMetal1"),
]


def main():
    gds_file, image_file = sys.argv[1:3]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("inst-color", "#c0c0c0")
    index = view.load_layout(gds_file, False)
    view.clear_layers()
    for layer, colour, stipple, name in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = stipple
        view.insert_layer(view.end_layers(), properties)
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(image_file, 1100, 700)


if __name__ == "__main__":
    main()
