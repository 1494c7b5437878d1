"""Draws the placed layout from the shapes that flow/picture.tcl lists, cells coloured by unit."""

import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "u_intake": 0x1f77b4,
    "u_est": 0x2ca02c,
    "u_seq": 0x9467bd,
    "u_bmu": 0xd62728,
    "u_acs": 0xff7f0e,
    "u_soft": 0x8c564b,
    "u_regs": 0xe377c2,
    "u_ahb": 0x17becf,
}
OTHER_COLOUR = 0x7f7f7f


def main():
    shapes_file, image_file = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placed")
    layers = {}
    styles = {}

    def layer(name, fill, frame, dither):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
            styles[name] = (fill, frame, dither)
        return layers[name]

    with open(shapes_file) as shapes:
        for line in shapes:
            kind, group, *box = line.split()
            box = db.DBox(*map(float, box))
            if kind == "die":
                target = layer("die", 0xffffff, 0x000000, 1)
            elif kind == "core":
                target = layer("core", 0xffffff, 0x999999, 1)
            elif kind == "macro":
                target = layer("macro", 0xbbbbbb, 0x333333, 0)
            elif kind == "cell":
                unit = group.split("[")[0] if group.startswith("g_") else group
                colour = UNIT_COLOURS.get(unit, OTHER_COLOUR)
                target = layer(f"cell_{colour:06x}", colour, colour, 0)
            elif kind == "strap" and group == "TopMetal1":
                target = layer("topmetal1", 0xf4e4b0, 0xe8d090, 1)
            elif kind == "strap":
                target = layer("metal5", 0xc0e0c0, 0xa0d0a0, 1)
            elif kind == "pin":
                target = layer("pin", 0xff0000, 0xff0000, 0)
            else:
                raise SystemExit(f"picture: unknown shape kind {kind}")
            top.shapes(target).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, index in layers.items():
        fill, frame, dither = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_file, 1600, 1040)


if __name__ == "__main__":
    main()
