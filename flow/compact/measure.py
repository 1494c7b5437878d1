#!/usr/bin/env python3
"""Placed cell area of a level's layout by unit and by floorplan region.

Reads a placed or final DEF, the netlist written with it (for each cell's unit, as
flow/unit_cells.py finds it) and the cells' LEF (for their sizes). Regions come from the macros'
places in the DEF: the west logic column, the two macro columns, the spine between them and any
column east of the east macros, each cut at the macro rows' edges into the rows and the channels
between them (S2, channel S, S1, band, N2, channel N, N1 from south to north). Filler and decap
cells are left out; spare cells count as the unit "spares".
Usage: measure.py DEF NETLIST LEF [LEF ...]
"""

import collections
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
# The keep-out around every macro, microns (flow/config.tcl, macro_halo)
HALO = 10.0


def load_unit_cells():
    spec = importlib.util.spec_from_file_location("unit_cells_lib", os.path.join(HERE, "..", "unit_cells.py"))
    source = open(spec.origin).read()
    # The module runs main() at import; take its functions only
    source = source.replace("\nmain()\n", "\n")
    module = type(sys)("unit_cells_lib")
    exec(compile(source, spec.origin, "exec"), module.__dict__)
    return module


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    if not sizes:
        sys.exit("measure: no cell sizes read from the LEF files")
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    block = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", block, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name.replace("\\", "")] = (master, x, y, width, height)
    rows = [tuple(float(value) for value in match.groups())
            for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)]
    if not cells or not rows:
        sys.exit(f"measure: no placed cells or rows in {path}")
    core = (min(x for x, _ in rows) / units, min(y for _, y in rows) / units)
    return die, core, cells


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, netlist, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = lef_sizes(lefs)
    die, core, cells = read_def(def_path, sizes)
    unit_cells = load_unit_cells()

    # Units of every cell, as flow/unit_cells.py finds them
    netlist_cells = unit_cells.read_netlist(netlist)
    outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for name, (master, connections) in netlist_cells.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pin in outputs or master.startswith("RM_") and "DOUT" in pin:
                drives[name].append(net)
            else:
                loads[net].append(name)
    sequential = {name for name, (master, _) in netlist_cells.items()
                  if master.startswith("RM_") or re.search(r"_(s?df|dl|slgcp|lgcp)", master)}
    unit_by_cell = {}
    for name in netlist_cells:
        plain = name.lstrip("\\")
        if plain.startswith("spare_"):
            unit_by_cell[plain] = "spares"
            continue
        unit = unit_cells.unit_of(name) if name in sequential else None
        if unit is None:
            seen = {name}
            frontier = [name]
            found = collections.Counter()
            while frontier and not found:
                following = []
                for cell in frontier:
                    for net in drives[cell]:
                        for load in loads[net]:
                            if load in seen:
                                continue
                            seen.add(load)
                            if load in sequential:
                                found[unit_cells.unit_of(load) or "top"] += 1
                            else:
                                following.append(load)
                frontier = following
            unit = found.most_common(1)[0][0] if found else "top"
        unit_by_cell[plain] = unit

    # Regions from the macros' places
    macros = {name: cell for name, cell in cells.items() if cell[0].startswith("RM_")}
    if len(macros) != 8:
        sys.exit(f"measure: {len(macros)} macros in {def_path}, not 8")
    west_edge = min(x for _, x, _, _, _ in macros.values())
    east_edge = max(x for _, x, _, _, _ in macros.values())
    west_column_end = max(x + w for _, x, _, w, _ in macros.values() if x < (west_edge + east_edge) / 2)
    east_column_end = max(x + w for _, x, _, w, _ in macros.values())
    spans = sorted({(round(y, 2), round(y + h, 2)) for _, _, y, _, h in macros.values()})
    # Merge the two macros of a row into one span
    rows = []
    for bottom, top in spans:
        if rows and bottom < rows[-1][1]:
            rows[-1] = (min(rows[-1][0], bottom), max(rows[-1][1], top))
        else:
            rows.append((bottom, top))
    if len(rows) != 4:
        sys.exit(f"measure: the macros stand in {len(rows)} rows, not 4")
    names = ["S2", "channel S", "S1", "band", "N2", "channel N", "N1"]
    edges = [rows[0][1], rows[1][0], rows[1][1], rows[2][0], rows[2][1], rows[3][0], rows[3][1]]

    def band_of(y):
        for name, edge in zip(names, edges):
            if y < edge:
                return name
        return "N1"

    def column_of(x):
        if x < west_edge:
            return "west column"
        if x < west_column_end:
            return "west macros"
        if x < east_edge:
            return "spine"
        if x < east_column_end:
            return "east macros"
        return "east column"

    area = collections.defaultdict(float)
    unit_area = collections.defaultdict(float)
    missing = 0
    for name, (master, x, y, width, height) in cells.items():
        if master.startswith("RM_") or re.match(r"sg13g2_(fill|decap)", master):
            continue
        unit = unit_by_cell.get(name)
        if unit is None:
            missing += 1
            unit = "top"
        cx, cy = x + width / 2, y + height / 2
        column = column_of(cx)
        row = band_of(cy)
        region = f"{column} / {row}" if column in ("west macros", "east macros") else f"{column} / {row}"
        area[(unit, region)] += width * height
        unit_area[unit] += width * height

    # Free area of each region: its rectangle less the macros, outside any halo
    regions = sorted({region for _, region in area})
    print(f"# {def_path}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core origin {core[0]:.2f} {core[1]:.2f}")
    print(f"# macro columns {west_edge:.2f}-{west_column_end:.2f} and {east_edge:.2f}-{east_column_end:.2f} um,"
          f" rows {', '.join(f'{b:.2f}-{t:.2f}' for b, t in rows)} um (die coordinates)")
    if missing:
        print(f"# {missing} placed cells not in the netlist, counted as top")
    print(f"{'unit':14s} {'region':28s} {'um2':>10s}")
    for unit in sorted(unit_area, key=lambda unit: -unit_area[unit]):
        for region in regions:
            if area[(unit, region)] > 0:
                print(f"{unit:14s} {region:28s} {area[(unit, region)]:10.0f}")
        print(f"{unit:14s} {'all':28s} {unit_area[unit]:10.0f}")
    print()
    by_region = collections.defaultdict(float)
    for (unit, region), value in area.items():
        by_region[region] += value

    # Free area of each region: its rectangle in the core less the macros and their keep-outs
    core_x2 = die[2] - core[0]
    core_y2 = die[3] - core[1]
    x_cuts = {"west column": (core[0], west_edge), "west macros": (west_edge, west_column_end),
              "spine": (west_column_end, east_edge), "east macros": (east_edge, east_column_end),
              "east column": (east_column_end, core_x2)}
    y_cuts = dict(zip(names, zip([core[1]] + edges[:-1], edges[:-1] + [core_y2])))
    keep_outs = [(x - HALO, y - HALO, x + w + HALO, y + h + HALO) for _, x, y, w, h in macros.values()]

    def free(x1, y1, x2, y2):
        # Sampled on a 1 um grid: exact enough for densities
        if x2 <= x1 or y2 <= y1:
            return 0.0
        total = 0
        step = 1.0
        y = y1 + step / 2
        while y < y2:
            spans = sorted((max(a, x1), min(c, x2)) for a, b, c, d in keep_outs if b <= y < d and c > x1 and a < x2)
            covered = 0.0
            last = x1
            for a, c in spans:
                a = max(a, last)
                if c > a:
                    covered += c - a
                    last = c
            total += (x2 - x1) - covered
            y += step
        return total * step

    print(f"{'region':28s} {'cells um2':>10s} {'free um2':>10s} {'density':>8s}")
    groups = collections.defaultdict(lambda: [0.0, 0.0])
    for column, (x1, x2) in x_cuts.items():
        for row, (y1, y2) in y_cuts.items():
            region = f"{column} / {row}"
            room = free(x1, y1, x2, y2)
            used = by_region.get(region, 0.0)
            if room <= 0 and used <= 0:
                continue
            print(f"{region:28s} {used:10.0f} {room:10.0f} {used / room if room else float('inf'):8.3f}")
            if row in ("channel N", "channel S", "band"):
                group = row + (" (west column)" if column == "west column" else "")
            elif column == "spine":
                group = "spine beside " + ("N1, N2" if row in ("N1", "N2") else "S1, S2")
            else:
                group = "beside the macro rows, other"
            groups[group][0] += used
            groups[group][1] += room
    print()
    print(f"{'group':34s} {'cells um2':>10s} {'free um2':>10s} {'density':>8s}")
    for group, (used, room) in sorted(groups.items()):
        print(f"{group:34s} {used:10.0f} {room:10.0f} {used / room if room else float('inf'):8.3f}")
    used = sum(by_region.values())
    room = sum(room for _, room in groups.values())
    print(f"{'all':34s} {used:10.0f} {room:10.0f} {used / room:8.3f}")


if __name__ == "__main__":
    main()
