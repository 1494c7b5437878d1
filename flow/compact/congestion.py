"""Draws a placed layout with the global route's congestion: cells in grey, each gcell that the
global route's congestion report lists as a red square, darker the more tracks it lacks against
the adjusted capacity, and drawn at least MARK um wide so that single gcells stay visible.
Usage: congestion.py SHAPES CONGESTION_REPORT IMAGE [--width PIXELS]
"""

import argparse
import importlib.util
import os
import re

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("picture", os.path.join(HERE, "..", "picture.py"))
picture_module = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(picture_module)

CELL_COLOUR = 0xd0d0d0
MARK = 14.0
# Congestion (tracks over the adjusted capacity) by shade: 1, 2 to 4, 5 and more
SHADES = ((1, 0xffa0a0), (4, 0xff4040), (10 ** 9, 0xa00000))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes")
    parser.add_argument("report")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    picture = picture_module.Picture()
    picture.layer("die", 0xffffff, 0x000000, 1)
    picture.layer("core", 0xffffff, 0x999999, 1)
    picture.layer("macro", picture_module.MACRO_COLOUR, 0x333333)
    picture.layer("cell", CELL_COLOUR, CELL_COLOUR)
    for _, colour in SHADES:
        picture.layer(f"congestion_{colour:06x}", colour, colour)
    picture.layer("label", 0x000000, 0x000000)
    die = None
    with open(arguments.shapes) as shapes:
        for line in shapes:
            kind, group, *box = line.split()
            box = db.DBox(*map(float, box))
            if kind in ("die", "core", "macro", "cell"):
                picture.box(kind, box)
            if kind == "die":
                die = box
            if kind == "macro":
                picture.text("label", group.split(".")[0], box.center().x, box.center().y, centred=True)
    if die is None:
        raise SystemExit(f"congestion: no die in {arguments.shapes}")

    markers = 0
    tracks = 0
    congestion = None
    with open(arguments.report) as report:
        for line in report:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                congestion = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if congestion is None:
                    raise SystemExit(f"congestion: a box without its congestion in {arguments.report}")
                x1, y1, x2, y2 = map(float, match.groups())
                centre = db.DPoint((x1 + x2) / 2, (y1 + y2) / 2)
                half = max(MARK, x2 - x1) / 2
                colour = next(colour for limit, colour in SHADES if congestion <= limit)
                picture.box(f"congestion_{colour:06x}",
                            db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
                markers += 1
                tracks += congestion
                congestion = None
    picture.text("label", f"{markers} gcells over the adjusted capacity by {tracks} tracks in all",
                 die.left + 20, die.bottom - 40)
    view = db.DBox(die.left - 20, die.bottom - 80, die.right + 20, die.top + 20)
    picture.save(arguments.image, view, arguments.width)
    print(f"congestion: {markers} gcells, {tracks} tracks, drawn to {arguments.image}")


if __name__ == "__main__":
    main()
