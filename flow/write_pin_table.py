"""Writes the block's pin table from the signal pins of a placed or routed DEF."""

import argparse
import csv
import fractions
import sys

EDGES = ("west", "south", "east", "north")


def fail(message):
    raise SystemExit(f"write_pin_table: {message}")


def microns(value):
    """Exact decimal text of a Fraction of a micron."""
    denominator = value.denominator
    for prime in (2, 5):
        while denominator % prime == 0:
            denominator //= prime
    if denominator != 1:
        fail(f"{value} um has no exact decimal form")
    sign = "-" if value < 0 else ""
    value = abs(value)
    places = 0
    while (value * 10 ** places).denominator != 1:
        places += 1
    whole = int(value * 10 ** places)
    if places == 0:
        return f"{sign}{whole}"
    text = str(whole).rjust(places + 1, "0")
    return f"{sign}{text[:-places]}.{text[-places:]}"


def turn(box, orient):
    """A pin shape's box turned by the pin's orientation about its origin."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    maps = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in maps:
        fail(f"unknown orientation {orient}")
    points = [maps[orient](x, y) for x, y in corners]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    """Units, die box and the signal pins' (name, layer, box) in database units."""
    units = die = None
    pins = []
    inside = False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        fail(f"DIEAREA of {path} is not a rectangle")
                    die = tuple(numbers)
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                pins.append(statement)
                statement = []
        else:
            fail(f"no complete PINS section in {path}")
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")

    signals = []
    for words in pins:
        if words[0] != "-":
            fail(f"cannot read pin statement {' '.join(words[:4])} in {path}")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        if words.count("LAYER") != 1 or sum(words.count(key) for key in ("PLACED", "FIXED", "COVER")) != 1:
            fail(f"pin {name} in {path} has not exactly one placed shape")
        at = words.index("LAYER")
        layer = words[at + 1]
        box = [int(words[at + k]) for k in (3, 4, 7, 8)]
        at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
        x, y = int(words[at + 2]), int(words[at + 3])
        x1, y1, x2, y2 = turn(box, words[at + 5])
        signals.append((name, layer, (x + x1, y + y1, x + x2, y + y2)))
    return units, die, signals


def edge_of(die, box):
    touching = [edge for edge, touch in zip(EDGES, (box[0] == die[0], box[1] == die[1],
                                                     box[2] == die[2], box[3] == die[3])) if touch]
    if len(touching) != 1:
        return None
    return touching[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True, help="release whose base DEF this is, for the title line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    units, die, pins = read_def(arguments.def_file)
    if not pins:
        fail(f"no signal pins in {arguments.def_file}")
    if die[:2] != (0, 0):
        fail(f"die of {arguments.def_file} does not start at the origin")

    rows = []
    for name, layer, box in pins:
        edge = edge_of(die, box)
        if edge is None:
            fail(f"pin {name} does not touch exactly one edge of the die")
        x1, y1, x2, y2 = (fractions.Fraction(value, units) for value in box)
        rows.append({"port": name, "layer": layer, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2,
                     "width": x2 - x1, "height": y2 - y1, "edge": edge})

    # Order runs west to east on the south and north edges, south to north on the others
    for edge in EDGES:
        along = "x" if edge in ("south", "north") else "y"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row[along])
        for position, row in enumerate(on_edge, 1):
            row["order"] = position
        places = [row[along] for row in on_edge]
        if len(set(places)) != len(places):
            fail(f"two pins share a place on the {edge} edge")
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))

    with open(arguments.output, "w", newline="") as out:
        out.write(f"# generated by flow/write_pin_table.py from the base's final DEF (10_fill.def) "
                  f"of release {arguments.release}\n")
        out.write(f"# die {' '.join(microns(fractions.Fraction(value, units)) for value in die)}\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["port", "layer", "x", "y", "width", "height", "edge", "order"])
        for row in rows:
            writer.writerow([row["port"], row["layer"], microns(row["x"]), microns(row["y"]),
                             microns(row["width"]), microns(row["height"]), row["edge"], row["order"]])
    print(f"write_pin_table: {len(rows)} pins, "
          + ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES),
          file=sys.stderr)


if __name__ == "__main__":
    main()
