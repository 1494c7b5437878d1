"""Cells of a flat netlist by unit.

Registers and macros carry their unit in their instance name (u_acs.*, g_wram[0].*). A
combinational cell is counted with the unit of the nearest registers that it feeds, found
breadth first; cells that feed only ports count as top level.
Usage: unit_cells.py NETLIST
"""

import collections
import re
import sys


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    if head.startswith("u_") or head.startswith("g_"):
        if head.startswith("u_sbuf"):
            return "u_sbuf"
        if head.startswith("u_vram"):
            return "u_vram"
        return head
    return None


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        cells[name] = (master, connections)
    if not cells:
        sys.exit(f"unit_cells: no cells read from {path}")
    return cells


def main():
    cells = read_netlist(sys.argv[1])
    outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pin in outputs or master.startswith("RM_") and "DOUT" in pin:
                drives[name].append(net)
            else:
                loads[net].append(name)
    sequential = {name for name, (master, _) in cells.items()
                  if master.startswith("RM_") or re.search(r"_(s?df|dl|slgcp|lgcp)", master)}
    counts = collections.Counter()
    for name, (master, _) in cells.items():
        unit = unit_of(name) if name in sequential else None
        if unit is None and name not in sequential:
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
                                found[unit_of(load) or "top"] += 1
                            else:
                                following.append(load)
                frontier = following
            unit = found.most_common(1)[0][0] if found else "top"
        counts[unit or "top"] += 1
    total = sum(counts.values())
    for unit, count in counts.most_common():
        print(f"{unit:12s} {count:7d}")
    print(f"{'total':12s} {total:7d}")


main()
