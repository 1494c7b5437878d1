"""Lists the block's signal pins by edge and layer from a routed DEF."""

import argparse
import collections
import re
import sys

EDGES = ("west", "south", "east", "north")


def read_pins(def_file):
    """Die box and signal pins (name, layer, x, y) in microns, from the DEF's header and PINS."""
    die = None
    units = None
    pins = []
    pin = None
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = numbers[:4]
            elif words[0] == "PINS":
                pin = {}
            elif words[:2] == ["END", "PINS"]:
                break
            elif pin is None:
                continue
            elif words[0] == "-":
                pin = {"name": words[1], "use": "SIGNAL"}
                pins.append(pin)
            if pin is not None and words[0] in ("-", "+"):
                for index, word in enumerate(words):
                    if word == "USE":
                        pin["use"] = words[index + 1]
                    elif word == "LAYER" and "layer" not in pin:
                        pin["layer"] = words[index + 1]
                        pin["box"] = [float(words[index + k]) for k in (3, 4, 7, 8)]
                    elif word in ("PLACED", "FIXED") and "at" not in pin:
                        pin["at"] = (float(words[index + 2]), float(words[index + 3]))
                        pin["orient"] = words[index + 5]
    if units is None or die is None:
        raise SystemExit(f"pin_table: no UNITS or DIEAREA in {def_file}")
    if pin is None:
        raise SystemExit(f"pin_table: no PINS section in {def_file}")
    signals = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if "at" not in pin or "layer" not in pin:
            raise SystemExit(f"pin_table: pin {pin['name']} has no placed shape")
        x0, y0, x1, y1 = pin["box"]
        dx, dy = (x0 + x1) / 2, (y0 + y1) / 2
        # The shapes are symmetric about the pin's point in this flow; an orientation turns the offset
        if pin["orient"] in ("E", "W", "FE", "FW"):
            dx, dy = dy, dx
        x = (pin["at"][0] + dx) / units
        y = (pin["at"][1] + dy) / units
        signals.append((pin["name"], pin["layer"], x, y))
    return [value / units for value in die], signals


def edge_of(die, x, y):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def condense(names):
    """Runs of one bus whose bits step by one along the edge become name[first:last]."""
    runs = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and runs and runs[-1][0] == match.group(1):
            base, first, last = runs[-1]
            bit = int(match.group(2))
            step = bit - last
            if step in (1, -1) and (first == last or step == (1 if last > first else -1)):
                runs[-1] = (base, first, bit)
                continue
        if match:
            runs.append((match.group(1), int(match.group(2)), int(match.group(2))))
        else:
            runs.append((name, None, None))
    words = []
    for base, first, last in runs:
        if first is None:
            words.append(base)
        elif first == last:
            words.append(f"{base}[{first}]")
        else:
            words.append(f"{base}[{first}:{last}]")
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", help="table file; standard output if not given")
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_file)
    if not pins:
        raise SystemExit(f"pin_table: no signal pins in {arguments.def_file}")
    groups = collections.defaultdict(list)
    for name, layer, x, y in pins:
        edge = edge_of(die, x, y)
        along = x if edge in ("south", "north") else y
        groups[(edge, layer)].append((along, name))

    out = open(arguments.output, "w") if arguments.output else sys.stdout
    print(f"Signal pins of {arguments.def_file}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um.", file=out)
    print("Coordinates run along the edge, x on the south and north edges and y on the west and east.", file=out)
    print("Names are in that order, and a bus run is written from its first to its last bit.", file=out)
    print(file=out)
    print(f"{'Edge':6} {'Layer':7} {'Pins':>5} {'First':>9} {'Last':>9} {'Pitch':>6}", file=out)
    keys = sorted(groups, key=lambda key: (EDGES.index(key[0]), key[1]))
    for edge, layer in keys:
        places = sorted(groups[(edge, layer)])
        gaps = [round(b[0] - a[0], 3) for a, b in zip(places, places[1:])]
        pitch = min(gaps) if gaps else 0.0
        print(f"{edge:6} {layer:7} {len(places):5d} {places[0][0]:9.2f} {places[-1][0]:9.2f} {pitch:6.2f}", file=out)
    for edge, layer in keys:
        places = sorted(groups[(edge, layer)])
        print(file=out)
        print(f"{edge} edge, {layer}:", file=out)
        line = " "
        for word in condense([name for _, name in places]):
            if len(line) + len(word) + 1 > 100:
                print(line, file=out)
                line = " "
            line += " " + word
        print(line, file=out)
    if arguments.output:
        out.close()


if __name__ == "__main__":
    main()
