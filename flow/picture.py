"""Draws a layout from the shapes that flow/picture.tcl lists."""

import argparse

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
# The SRAMs' wrappers hold the pin flip-flops beside each macro
WRAPPER_UNITS = ("u_sbuf", "u_vram", "g_wram")
WRAPPER_COLOUR = 0x505050
OTHER_COLOUR = 0xa0a0a0
MACRO_COLOUR = 0xbbbbbb
TRUNK_COLOUR = 0x000000
BRANCH_COLOUR = 0x1010ff
ECO_COLOUR = 0x00e000
ECO_RING_COLOUR = 0xff00ff
SPARE_COLOUR = 0x202020
PIN_COLOUR = 0xff0000

# Drawn widths in microns, so that wires and markers stay visible at about 2 um a pixel
TRUNK_WIDTH = 7.0
BRANCH_WIDTH = 5.0
PIN_MARK = 8.0
ECO_CELL = 20.0
ECO_RING = 70.0
SPARE_MARK = 12.0
TEXT_SIZE = 36.0
# KLayout's third font, which scales with the text and has lower case
TEXT_FONT = 2


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.layers = {}
        self.styles = {}

    # Layers are drawn in the order of their first use, the last on top
    def layer(self, name, fill, frame, dither=0, width=1):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.layers) + 1, 0, name)
            self.styles[name] = (fill, frame, dither, width)
        return self.layers[name]

    def box(self, name, box):
        self.top.shapes(self.layers[name]).insert(box)

    def text(self, name, string, x, y, centred=False):
        text = db.DText(string, db.DTrans(db.DVector(x, y)), TEXT_SIZE, TEXT_FONT)
        text.valign = db.VAlign.VAlignCenter
        if centred:
            text.halign = db.HAlign.HAlignCenter
        self.top.shapes(self.layers[name]).insert(text)

    def save(self, image_file, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-point-mode", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for name, index in self.layers.items():
            fill, frame, dither, line = self.styles[name]
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(view_box)
        view.save_image(image_file, width, round(width * view_box.height() / view_box.width()))


def colour_of(unit):
    if unit.startswith(WRAPPER_UNITS):
        return WRAPPER_COLOUR
    return UNIT_COLOURS.get(unit, OTHER_COLOUR)


def wire_box(box, width):
    """The segment's centre line, widened to the drawn width."""
    centre = box.center()
    if box.width() >= box.height():
        return db.DBox(box.left, centre.y - width / 2, box.right, centre.y + width / 2)
    return db.DBox(centre.x - width / 2, box.bottom, centre.x + width / 2, box.top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    arguments = parser.parse_args()

    picture = Picture()
    picture.layer("die", 0xffffff, 0x000000, 1)
    picture.layer("core", 0xffffff, 0x999999, 1)
    picture.layer("topmetal1", 0xf4e4b0, 0xe8d090, 1)
    picture.layer("metal5", 0xc0e0c0, 0xa0d0a0, 1)
    picture.layer("macro", MACRO_COLOUR, 0x333333)
    colours = set()
    macros = []
    wires = {"trunk": [], "branch": []}
    eco_cells = []
    hold_cells = []
    spares = []
    pins = []
    die = None
    with open(arguments.shapes) as shapes:
        for line in shapes:
            kind, group, *box = line.split()
            box = db.DBox(*map(float, box))
            if kind == "die":
                die = box
                picture.box("die", box)
            elif kind == "core":
                picture.box("core", box)
            elif kind == "macro":
                picture.box("macro", box)
                macros.append((group, box))
            elif kind == "cell":
                colour = colour_of(group)
                name = f"cell_{colour:06x}"
                picture.layer(name, colour, colour)
                picture.box(name, box)
                colours.add(colour)
            elif kind == "eco":
                eco_cells.append(box)
            elif kind == "hold":
                hold_cells.append(box)
            elif kind == "spare":
                spares.append(box)
            elif kind == "strap" and group == "TopMetal1":
                picture.box("topmetal1", box)
            elif kind == "strap":
                picture.box("metal5", box)
            elif kind == "wire" and group in wires:
                wires[group].append(box)
            elif kind == "pin":
                pins.append(box)
            else:
                raise SystemExit(f"picture: unknown shape {kind} {group}")
    if die is None:
        raise SystemExit("picture: no die box in the shapes")

    # Clock wires with the trunk over the branches, then the ECO's cells with a ring each
    picture.layer("branch", BRANCH_COLOUR, BRANCH_COLOUR)
    picture.layer("trunk", TRUNK_COLOUR, TRUNK_COLOUR)
    for box in wires["branch"]:
        picture.box("branch", wire_box(box, BRANCH_WIDTH))
    for box in wires["trunk"]:
        picture.box("trunk", wire_box(box, TRUNK_WIDTH))
    if spares:
        picture.layer("spare", SPARE_COLOUR, SPARE_COLOUR)
        for box in spares:
            centre = box.center()
            picture.box("spare", db.DBox(centre, centre).enlarged(SPARE_MARK / 2, SPARE_MARK / 2))
    if eco_cells or hold_cells:
        picture.layer("eco_ring", 0xffffff, ECO_RING_COLOUR, 1, 3)
        picture.layer("eco", ECO_COLOUR, 0x000000, 0, 2)
        for box in eco_cells + hold_cells:
            centre = box.center()
            picture.box("eco_ring", db.DBox(centre, centre).enlarged(ECO_RING / 2, ECO_RING / 2))
            picture.box("eco", db.DBox(centre, centre).enlarged(ECO_CELL / 2, ECO_CELL / 2))

    # Pins as marks of a few pixels on the die's edge
    if pins:
        picture.layer("pin", PIN_COLOUR, PIN_COLOUR)
        for box in pins:
            picture.box("pin", box.enlarged(max(0, (PIN_MARK - box.width()) / 2), max(0, (PIN_MARK - box.height()) / 2)))

    # SRAM names, such as u_vram0 for u_vram0.u_macro and g_wram[2] for g_wram[2].u_wram.u_macro
    picture.layer("label", 0x000000, 0x000000)
    for name, box in macros:
        label = name.split(".")[0]
        picture.text("label", label, box.center().x, box.center().y, centred=True)

    # Legend below the die, in rows of four entries
    entries = [(f"cell_{colour:06x}", unit) for unit, colour in UNIT_COLOURS.items() if colour in colours]
    if WRAPPER_COLOUR in colours:
        entries.append((f"cell_{WRAPPER_COLOUR:06x}", "SRAM wrappers"))
    if OTHER_COLOUR in colours:
        entries.append((f"cell_{OTHER_COLOUR:06x}", "other"))
    entries.append(("macro", "SRAM"))
    if wires["trunk"]:
        entries.append(("trunk", "clock trunk"))
    if wires["branch"]:
        entries.append(("branch", "clock branch"))
    if spares:
        entries.append(("spare", f"spares ({len(spares)})"))
    if eco_cells:
        entries.append(("eco", f"ECO cells ({len(eco_cells)})"))
    if hold_cells:
        entries.append(("eco", f"12-beat hold ({len(hold_cells)})"))
    if pins:
        entries.append(("pin", "pins"))
    row_height = 1.7 * TEXT_SIZE
    column_width = die.width() / 4
    rows = (len(entries) + 3) // 4
    legend_top = die.bottom - row_height
    for index, (layer, label) in enumerate(entries):
        x = die.left + (index % 4) * column_width
        y = legend_top - (index // 4) * row_height
        picture.box(layer, db.DBox(x, y - TEXT_SIZE, x + 1.5 * TEXT_SIZE, y))
        picture.text("label", label, x + 2.2 * TEXT_SIZE, y - TEXT_SIZE / 2)

    margin = 0.5 * TEXT_SIZE
    view_box = db.DBox(die.left - margin, legend_top - rows * row_height - margin, die.right + margin, die.top + margin)
    picture.save(arguments.image, view_box, arguments.width)


if __name__ == "__main__":
    main()
