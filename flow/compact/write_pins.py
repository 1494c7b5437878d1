#!/usr/bin/env python3
"""Writes the compact level's pin table from release 1.0's.

Every pin keeps its layer, shape, edge and order along the edge. Pins stand in clusters on the
old table (neighbours within CLUSTER um); each cluster keeps its inner spacing and moves as one,
its first pin mapped from the old floorplan's rows or columns onto the new ones piecewise
linearly. The west and east edges map channel N onto channel N, so that the sample and soft pins
stay beside the channel that holds the intake and the output buffer. On the south edge the clock
corner and the test ports stand in their order at 4 tracks below the west logic column, and the
AHB-Lite pins map from the old spine onto the new one, each cluster moved west where it would
reach past the spine. Positions snap to the layer's track pitch.
Usage: write_pins.py OLD_TABLE NEW_TABLE
"""

import csv
import fractions
import sys

F = fractions.Fraction

# The new outline (die, microns) and the floorplans' features on each axis, old -> new.
OLD_DIE = (F("2186.88"), F("1383.48"))
NEW_DIE = (F("1999.68"), F("1247.40"))
# Channel N in die coordinates: from the top of N2's macros to the bottom of N1's
Y_MAP = [(F("711.53"), F("647.27")), (F("1232.28"), F("1096.20"))]
# Spine in die coordinates: between the west and the east macro columns
X_MAP = [(F("944.32"), F("834.88")), (F("1392.00"), F("1204.80"))]
# Pins left of this x on the south edge (the clock corner, then the scan and test ports) stand in
# their order at 4 tracks from CORNER_START, below the west logic column
X_KEEP = F("400")
CORNER_START = F("10.56")
CORNER_PITCH = F("1.92")
PITCH = {"Metal2": F("0.48"), "Metal3": F("0.42")}
CLUSTER = F("5.04")
# Room left between the AHB-Lite pins and the east macro column
SPINE_MARGIN = F("10")


def mapped(value, points):
    (a0, b0), (a1, b1) = points
    return b0 + (value - a0) * (b1 - b0) / (a1 - a0)


def snap(value, pitch):
    return pitch * round(value / pitch)


def text(value):
    value = F(value)
    if value.denominator == 1:
        return str(value.numerator)
    for places in range(1, 7):
        scaled = value * 10 ** places
        if scaled.denominator == 1:
            whole = str(abs(scaled.numerator)).rjust(places + 1, "0")
            return ("-" if value < 0 else "") + whole[:-places] + "." + whole[-places:]
    raise SystemExit(f"write_pins: {value} has no short decimal form")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = sys.argv[1:]
    lines = open(old).read().splitlines()
    if lines[2] != "port,layer,x,y,width,height,edge,order":
        sys.exit(f"write_pins: {old} has no header row")
    rows = list(csv.reader(lines[3:]))
    by_edge = {}
    for row in rows:
        by_edge.setdefault(row[6], []).append(row)
    out = []
    for edge, pins in by_edge.items():
        pins.sort(key=lambda row: int(row[7]))
        along = 3 if edge in ("west", "east") else 2
        clusters = []
        for row in pins:
            value = F(row[along])
            if clusters and value - F(clusters[-1][-1][along]) <= CLUSTER:
                clusters[-1].append(row)
            else:
                clusters.append([row])
        for cluster in clusters:
            first = F(cluster[0][along])
            pitch = PITCH[cluster[0][1]]
            if edge in ("west", "east"):
                start = snap(mapped(first, Y_MAP), pitch)
            elif first < X_KEEP:
                start = None
            else:
                # Mapped, then moved west where needed so that the whole cluster stays on the spine
                length = F(cluster[-1][along]) - first
                start = min(snap(mapped(first, X_MAP), pitch), pitch * ((X_MAP[1][1] - SPINE_MARGIN - length) // pitch))
            for row in cluster:
                row = list(row)
                if start is None:
                    row[along] = text(CORNER_START + CORNER_PITCH * (int(row[7]) - 1))
                else:
                    row[along] = text(start + F(row[along]) - first)
                if edge == "east":
                    row[2] = text(F(row[2]) - OLD_DIE[0] + NEW_DIE[0])
                if edge == "north":
                    row[3] = text(F(row[3]) - OLD_DIE[1] + NEW_DIE[1])
                out.append(row)
    # Order and room along each edge
    for edge in by_edge:
        along = 3 if edge in ("west", "east") else 2
        edge_rows = sorted((row for row in out if row[6] == edge), key=lambda row: int(row[7]))
        limit = NEW_DIE[1] if along == 3 else NEW_DIE[0]
        for before, after in zip(edge_rows, edge_rows[1:]):
            if F(after[along]) - F(before[along]) < F("1.68"):
                sys.exit(f"write_pins: {before[0]} and {after[0]} stand closer than 4 tracks on the {edge} edge")
        if F(edge_rows[-1][along]) > limit - 10 or F(edge_rows[0][along]) < 10:
            sys.exit(f"write_pins: the {edge} edge's pins leave the die")
    with open(new, "w", newline="") as stream:
        stream.write(f"# generated by flow/compact/write_pins.py from {old}, for the compact outline\n")
        stream.write(f"# die 0 0 {text(NEW_DIE[0])} {text(NEW_DIE[1])}\n")
        stream.write("port,layer,x,y,width,height,edge,order\n")
        for row in out:
            stream.write(",".join(row) + "\n")
    print(f"write_pins: {len(out)} pins written to {new}")


if __name__ == "__main__":
    main()
