"""List the register bits of a reference written by gatesyn ref, one name a line, or with --cells
as the cell's bit (as eqcheck names it) and the name."""

import re
import sys

CELL = re.compile(r"\\\$(\w*dff\w*)\s*#\((.*?)\)\s*(\S+)\s*\((.*?)\);", re.S)
ESCAPED = re.compile(r"\\(\S+)\s*(?:\[(\d+)(?::(\d+))?\])?")
PLAIN = re.compile(r"([A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?")


def bits(cell, width, target):
    match = ESCAPED.fullmatch(target) or PLAIN.fullmatch(target)
    if not match:
        sys.exit(f"register_list: {cell} drives {target}, which is no plain name or part of one")
    name, high, low = match.groups()
    if high is None:
        return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
    low = high if low is None else low
    if int(high) - int(low) + 1 != width:
        sys.exit(f"register_list: {cell} is {width} bits wide and drives {target}")
    return [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]


def main():
    arguments = sys.argv[1:]
    cells = "--cells" in arguments
    if cells:
        arguments.remove("--cells")
    text = open(arguments[0]).read()
    names = []
    lines = []
    for match in CELL.finditer(text):
        kind, parameters, cell, pins = match.groups()
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", parameters)
        output = re.search(r"\.Q\((.*?)\)\s*$", pins.strip(), re.S)
        if not width or not output:
            sys.exit(f"register_list: cannot read the ${kind} cell {cell}")
        cell_names = bits(cell, int(width.group(1)), output.group(1).strip())
        names += cell_names
        lines += [f"{cell}[{index}] {name}" for index, name in enumerate(cell_names)]
    if not names:
        sys.exit(f"register_list: no register in {arguments[0]}")
    if len(set(names)) != len(names):
        sys.exit("register_list: a register bit is named twice")
    print("\n".join(lines if cells else names))


if __name__ == "__main__":
    main()
