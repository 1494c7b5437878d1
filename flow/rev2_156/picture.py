"""Draws the speed grade's layout from the shapes that flow/rev2_156/picture.tcl lists, with its clock
gates and SRAM branches."""

import argparse
import importlib.util
from pathlib import Path

import klayout.db as db

# Revision 2's drawing and through it the base's, loaded by path since flow/ is not a package
spec = importlib.util.spec_from_file_location(
    "picture_rev2", Path(__file__).resolve().parent.parent / "rev2" / "picture.py")
rev2 = importlib.util.module_from_spec(spec)
spec.loader.exec_module(rev2)
base = rev2.base

SRAM_BRANCH_COLOUR = 0x00e0ff
SRAM_BRANCH_WIDTH = 9.0
SRAM_BUFFER_MARK = 80.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    arguments = parser.parse_args()

    picture = base.Picture()
    picture.layer("die", 0xffffff, 0x000000, 1)
    picture.layer("core", 0xffffff, 0x999999, 1)
    picture.layer("topmetal1", 0xf4e4b0, 0xe8d090, 1)
    picture.layer("metal5", 0xc0e0c0, 0xa0d0a0, 1)
    picture.layer("macro", base.MACRO_COLOUR, 0x333333)
    colours = set()
    macros = []
    wires = {"trunk": [], "branch": []}
    hold_cells = []
    spares = []
    pins = []
    gates = []
    sram_buffers = {}
    sram_wires = []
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
                colour = base.colour_of(group)
                name = f"cell_{colour:06x}"
                picture.layer(name, colour, colour)
                picture.box(name, box)
                colours.add(colour)
            elif kind in ("eco", "hold"):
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
            elif kind == "gate":
                gates.append(box)
            elif kind == "sram_buffer":
                sram_buffers[group] = box
            elif kind == "sram_wire":
                sram_wires.append(box)
            else:
                raise SystemExit(f"picture: unknown shape {kind} {group}")
    if die is None:
        raise SystemExit("picture: no die box in the shapes")
    if not gates:
        raise SystemExit("picture: no clock gates in the shapes")
    if not sram_buffers or not sram_wires:
        raise SystemExit("picture: no SRAM branches in the shapes")

    # Clock wires, with the SRAM branches over the other branches and under the trunk
    picture.layer("branch", base.BRANCH_COLOUR, base.BRANCH_COLOUR)
    picture.layer("sram_branch", SRAM_BRANCH_COLOUR, 0x000000, 0, 2)
    picture.layer("trunk", base.TRUNK_COLOUR, base.TRUNK_COLOUR)
    for box in wires["branch"]:
        picture.box("branch", base.wire_box(box, base.BRANCH_WIDTH))
    for box in sram_wires:
        picture.box("sram_branch", base.wire_box(box, SRAM_BRANCH_WIDTH))
    for box in wires["trunk"]:
        picture.box("trunk", base.wire_box(box, base.TRUNK_WIDTH))
    if spares:
        picture.layer("spare", base.SPARE_COLOUR, base.SPARE_COLOUR)
        for box in spares:
            centre = box.center()
            picture.box("spare", db.DBox(centre, centre).enlarged(base.SPARE_MARK / 2, base.SPARE_MARK / 2))
    if hold_cells:
        picture.layer("eco_ring", 0xffffff, base.ECO_RING_COLOUR, 1, 3)
        picture.layer("eco", base.ECO_COLOUR, 0x000000, 0, 2)
        for box in hold_cells:
            centre = box.center()
            picture.box("eco_ring", db.DBox(centre, centre).enlarged(base.ECO_RING / 2, base.ECO_RING / 2))
            picture.box("eco", db.DBox(centre, centre).enlarged(base.ECO_CELL / 2, base.ECO_CELL / 2))

    picture.layer("gate", rev2.GATE_COLOUR, rev2.GATE_FRAME, 0, 2)
    for box in gates:
        centre = box.center()
        picture.box("gate", rev2.ring(centre, rev2.GATE_RING, rev2.GATE_RING_WIDTH))
        picture.box("gate", rev2.disc(centre, rev2.GATE_CENTRE))

    # SRAM branch buffers as open squares over the gates, since a gated branch's buffer stands at its gate
    picture.layer("sram_buffer", 0xffffff, SRAM_BRANCH_COLOUR, 1, 3)
    for box in sram_buffers.values():
        centre = box.center()
        picture.box("sram_buffer", db.DBox(centre, centre).enlarged(SRAM_BUFFER_MARK / 2, SRAM_BUFFER_MARK / 2))

    if pins:
        picture.layer("pin", base.PIN_COLOUR, base.PIN_COLOUR)
        for box in pins:
            mark = base.PIN_MARK
            picture.box("pin", box.enlarged(max(0, (mark - box.width()) / 2), max(0, (mark - box.height()) / 2)))

    picture.layer("label", 0x000000, 0x000000)
    for name, box in macros:
        label = name.split(".")[0]
        picture.text("label", label, box.center().x, box.center().y, centred=True)

    # Legend below the die, in rows of four entries
    entries = [(f"cell_{colour:06x}", unit) for unit, colour in base.UNIT_COLOURS.items() if colour in colours]
    if base.WRAPPER_COLOUR in colours:
        entries.append((f"cell_{base.WRAPPER_COLOUR:06x}", "SRAM wrappers"))
    if base.OTHER_COLOUR in colours:
        entries.append((f"cell_{base.OTHER_COLOUR:06x}", "other"))
    entries.append(("macro", "SRAM"))
    if wires["trunk"]:
        entries.append(("trunk", "clock trunk"))
    if wires["branch"]:
        entries.append(("branch", "clock branch"))
    entries.append(("sram_branch", "SRAM branches"))
    if spares:
        entries.append(("spare", f"spares ({len(spares)})"))
    if hold_cells:
        entries.append(("eco", "12-beat hold"))
    entries.append(("gate", f"clock gates ({len(gates)})"))
    if pins:
        entries.append(("pin", "pins"))
    text_size = base.TEXT_SIZE
    row_height = 1.7 * text_size
    column_width = die.width() / 4
    rows = (len(entries) + 3) // 4
    legend_top = die.bottom - row_height
    for index, (layer, label) in enumerate(entries):
        x = die.left + (index % 4) * column_width
        y = legend_top - (index // 4) * row_height
        picture.box(layer, db.DBox(x, y - text_size, x + 1.5 * text_size, y))
        picture.text("label", label, x + 2.2 * text_size, y - text_size / 2)

    margin = 0.5 * text_size
    view_box = db.DBox(die.left - margin, legend_top - rows * row_height - margin, die.right + margin, die.top + margin)
    picture.save(arguments.image, view_box, arguments.width)


if __name__ == "__main__":
    main()
