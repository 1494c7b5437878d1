"""Hold differences between two RTL trees: the registers whose clock differs, the probe's bind file, and the comparison of two runs."""

import argparse
import csv
import gzip
import json
import os
import re
import sys
from collections import defaultdict

CHUNK = 64
MACRO_PORTS = {"RM_IHPSG13_1P_": "A", "RM_IHPSG13_2P_": "AB"}
CONTEXT = (("trl_count", 8), ("trellis_enable", 1), ("u_est.running", 1))
EXAMPLES = 3


class Failure(Exception):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path, newline="")


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def read_csv(path, needed):
    with opened(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or not set(needed) <= set(rows[0]):
        raise Failure(f"{path}: no rows, or the header lacks {', '.join(needed)}")
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None for value in row.values()):
            raise Failure(f"{path}:{number}: wrong number of fields")
    return rows


# Flip-flops of a flattened design, from yosys's JSON

def read_design(path):
    with opened(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if "vamos_mud" not in modules:
        raise Failure(f"{path}: no module vamos_mud")
    return modules["vamos_mud"]


def clock_sources(module):
    """Each clock net bit by the gate or port that drives it."""
    source = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                source[bit] = name
    for name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_slgcp_1":
            for bit in cell["connections"]["GCLK"]:
                source[bit] = name.removesuffix(".u_cell")
    return source


def flops(module, path):
    source = clock_sources(module)
    found = {}
    for name, cell in module["cells"].items():
        connections = cell["connections"]
        if not cell["type"].startswith("$") or "CLK" not in connections or "Q" not in connections:
            continue
        register = name[len("$driver$"):] if name.startswith("$driver$") else name
        clock = connections["CLK"]
        if len(clock) != 1 or not isinstance(clock[0], int):
            raise Failure(f"{path}: {name} has no single clock bit")
        edge = "" if int(cell["parameters"].get("CLK_POLARITY", "1"), 2) else "negedge "
        if register in found:
            raise Failure(f"{path}: register {register} is driven by two cells")
        found[register] = (len(connections["Q"]), edge + source.get(clock[0], f"net {clock[0]}"))
    if not found:
        raise Failure(f"{path}: no flip-flops")
    return found


def bit_names(register, width):
    slice_ = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", register)
    if slice_:
        base, high, low = slice_.group(1), int(slice_.group(2)), int(slice_.group(3))
        if high - low + 1 != width:
            raise Failure(f"{register}: {width} bits in the design")
        return [f"{base}[{low + index}]" for index in range(width)]
    if width == 1:
        return [register]
    return [f"{register}[{index}]" for index in range(width)]


def read_groups(path):
    rows = read_csv(path, ["group", "registers", "gate", "step"])
    for row in rows:
        row["patterns"] = [re.compile(re.escape(text).replace(r"\*", ".*").replace(r"\?", "."))
                           for text in row["registers"].split()]
    return rows


def group_of(rows, name):
    for row in rows:
        if any(pattern.fullmatch(name) for pattern in row["patterns"]):
            return row
    return None


def registers(args):
    reference = flops(read_design(args.reference), args.reference)
    candidate = flops(read_design(args.candidate), args.candidate)
    rows = read_groups(args.groups)
    problems = []

    only = sorted(set(reference) ^ set(candidate))
    for name in only:
        side = "candidate" if name in candidate else "reference"
        print(f"only in the {side}: {name} ({(candidate if name in candidate else reference)[name][1]})")

    held = []
    members = defaultdict(int)
    for name in sorted(set(reference) & set(candidate)):
        width, clock = reference[name]
        if candidate[name][0] != width:
            problems.append(f"{name}: {width} bits in the reference, {candidate[name][0]} in the candidate")
            continue
        names = bit_names(name, width)
        groups = {id(group_of(rows, bit)): group_of(rows, bit) for bit in names}
        if len(groups) != 1:
            problems.append(f"{name}: its bits fall in more than one group")
            continue
        row = next(iter(groups.values()))
        if clock == candidate[name][1]:
            if row is not None and row["step"] == "hold":
                problems.append(f"{name}: in hold group {row['group']}, but its clock ({clock}) is the same in both trees")
            continue
        if row is None or row["step"] != "hold":
            problems.append(f"{name}: clocked by {clock}, then {candidate[name][1]}, but in "
                            + (f"group {row['group']} of step {row['step']}" if row else "no group"))
            continue
        if candidate[name][1] != row["gate"]:
            problems.append(f"{name}: in group {row['group']} below {row['gate']}, but clocked by {candidate[name][1]}")
            continue
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*(\[\d+:\d+\])?", name):
            problems.append(f"{name}: not a plain hierarchical name, the probe cannot reach it")
            continue
        if width > CHUNK and name.endswith("]"):
            problems.append(f"{name}: a slice or element wider than {CHUNK} bits")
            continue
        members[row["group"]] += width
        held.append((row["group"], row["gate"], name, width, clock, candidate[name][1]))

    empty = [row["group"] for row in rows if row["step"] == "hold" and not members.get(row["group"])]
    if empty:
        problems.append(f"hold groups without a register whose clock differs: {', '.join(empty)}")
    if problems:
        raise Failure(f"{len(problems)} registers disagree with the group table, e.g.\n  " + "\n  ".join(problems[:10]))

    order = [row["group"] for row in rows]
    held.sort(key=lambda entry: (order.index(entry[0]), entry[2]))
    write_csv(args.out, ["group", "gate", "register", "width", "reference_clock", "candidate_clock"], held)
    for group in (group for group in order if members.get(group)):
        print(f"{group}: {members[group]} bits")
    print(f"{len(held)} registers, {sum(members.values())} bits, in {len(members)} hold groups")


# Bind file

def macros(module, path):
    found = []
    for name, cell in sorted(module["cells"].items()):
        for prefix, ports in MACRO_PORTS.items():
            if cell["type"].startswith(prefix):
                found.append((name, ports))
    if not found:
        raise Failure(f"{path}: no SRAM macros")
    return found


def chunks(expression, width, plain):
    if width <= CHUNK:
        return [(expression, width, "")]
    if not plain:
        raise Failure(f"{expression}: wider than {CHUNK} bits")
    return [(f"{expression}[{min(low + CHUNK, width) - 1}:{low}]", min(CHUNK, width - low), f"[{min(low + CHUNK, width) - 1}:{low}]")
            for low in range(0, width, CHUNK)]


def write_bind(args):
    reference = read_design(args.reference)
    candidate = read_design(args.candidate)
    held = read_csv(args.registers, ["group", "gate", "register", "width"])
    sram = macros(reference, args.reference)
    if sram != macros(candidate, args.candidate):
        raise Failure("the two trees have different SRAM macros")
    outputs = [(name, len(port["bits"])) for name, port in reference["ports"].items() if port["direction"] == "output"]
    if outputs != [(name, len(port["bits"])) for name, port in candidate["ports"].items() if port["direction"] == "output"]:
        raise Failure("the two trees have different output ports")

    # kind, group, name, expression, width
    entries = []
    for row in held:
        for expression, width, part in chunks(row["register"], int(row["width"]), not row["register"].endswith("]")):
            entries.append(("register", row["group"], row["register"] + part, expression, width))
    for name, ports in sram:
        bits = 32 if "_2P_" in reference["cells"][name]["type"] else 64
        for port in ports:
            pin = f"{name}.{port}_"
            write = f"{pin}MEN && {pin}WEN"
            label = f"{name.removesuffix('.u_macro')} {port}"
            entries.append(("access", label, f"{label} MEN WEN REN ADDR",
                            f"{{{pin}MEN, {pin}WEN, {pin}REN, {pin}ADDR}}", 11))
            entries.append(("access", label, f"{label} DIN", f"({write}) ? {pin}DIN : {bits}'d0", bits))
            entries.append(("access", label, f"{label} BM", f"({write}) ? {pin}BM : {bits}'d0", bits))
    for name, width in outputs:
        for expression, part_width, part in chunks(name, width, True):
            entries.append(("port", "ports", name + part, expression, part_width))
    for name, width in CONTEXT:
        entries.append(("context", "context", name, name, width))

    streams = [("clk", entries), ("hclk", [entry for entry in entries if entry[0] == "port"])]
    os.makedirs(args.out, exist_ok=True)
    lines = [f"// generated by tests/holds/holds.py bind from {args.registers}", "",
             "`default_nettype none"]
    table = []
    for clock, chosen in streams:
        lines += ["", f"bind vamos_mud holds_recorder #(", f"    .ENTRIES ({len(chosen)}),", f"    .STREAM  (\"{clock}\")",
                  f") u_holds_{clock} (", f"    .clock  ({clock}),", "    .values ({"]
        for index in reversed(range(len(chosen))):
            kind, group, name, expression, width = chosen[index]
            comma = "," if index else ""
            padding = f"{CHUNK - width}'d0, " if width < CHUNK else ""
            lines.append(f"        {{{padding}{expression}}}{comma}  // {index} {group}")
            table.append((clock, index, kind, group, name, width))
        lines += ["    })", ");"]
    lines += ["", "`default_nettype wire"]
    with open(os.path.join(args.out, "holds_bind.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_csv(os.path.join(args.out, "entries.csv"), ["stream", "index", "kind", "group", "name", "width"],
              sorted(table, key=lambda entry: (entry[0], entry[1])))
    counts = defaultdict(int)
    for kind, *_ in entries:
        counts[kind] += 1
    print(f"{len(sram)} SRAM macros; entries: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


# Comparison

def read_changes(path, entries):
    """The recorder's lines: CYCLE INDEX HEX for a value that changed, and END CYCLE last."""
    changes = []
    end = None
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if end is not None:
                raise Failure(f"{path}:{number}: a line after the end")
            if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
                end = int(fields[1])
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or not re.fullmatch(r"[0-9a-f]+", fields[2]):
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()[:80]!r}")
            index = int(fields[1])
            if index >= entries:
                raise Failure(f"{path}:{number}: entry {index} of {entries}")
            changes.append((int(fields[0]), index, int(fields[2], 16)))
    if end is None:
        raise Failure(f"{path}: no end line, the run did not finish")
    if not changes or any(later[0] < earlier[0] for earlier, later in zip(changes, changes[1:])):
        raise Failure(f"{path}: no changes, or cycles out of order")
    first = changes[0][0]
    if {index for cycle, index, value in changes if cycle == first} != set(range(entries)):
        raise Failure(f"{path}: the first sample does not hold every entry")
    return first, end, changes


def phase(context, gate):
    """The estimator's state for its own groups and the weights, the trellis count for the rest."""
    if gate.startswith(("u_est.", "u_cg_weights")):
        return "estimating" if context["u_est.running"] else "idle"
    if not context["trellis_enable"]:
        return "trellis off"
    return "even count" if context["trl_count"] % 2 == 0 else "odd count"


def compare_stream(entries, gates, reference_path, candidate_path):
    first_reference, end_reference, reference = read_changes(reference_path, len(entries))
    first_candidate, end_candidate, candidate = read_changes(candidate_path, len(entries))
    notes = []
    if first_reference != first_candidate:
        notes.append(f"first samples at cycles {first_reference} and {first_candidate}")
    if end_reference != end_candidate:
        notes.append(f"runs end at cycles {end_reference} and {end_candidate}")
    first = max(first_reference, first_candidate)
    end = min(end_reference, end_candidate)

    values = [[0] * len(entries), [0] * len(entries)]
    differing = defaultdict(set)
    context_index = {entry["name"]: index for index, entry in enumerate(entries) if entry["kind"] == "context"}
    controls = [(index, entry["group"]) for index, entry in enumerate(entries)
                if entry["kind"] == "access" and entry["name"].endswith("MEN WEN REN ADDR")]
    stats = defaultdict(lambda: {"cycles": 0, "stretches": 0, "first": None, "last": None, "examples": [],
                                 "where": defaultdict(int)})
    accesses = defaultdict(lambda: [0, 0])

    def account(start, stop):
        if stop <= start:
            return
        context = {name: values[0][index] for name, index in context_index.items()}
        for group in [group for group, names in differing.items() if names]:
            record = stats[group]
            where = phase(context, gates[group]) if group in gates and len(context) == len(CONTEXT) else ""
            if record["last"] != start - 1:
                record["stretches"] += 1
                if len(record["examples"]) < EXAMPLES:
                    index = min(differing[group])
                    record["examples"].append((start, entries[index]["name"], values[0][index], values[1][index], where))
            record["cycles"] += stop - start
            record["first"] = start if record["first"] is None else record["first"]
            record["last"] = stop - 1
            record["where"][where] += stop - start
        for index, group in controls:
            control = values[0][index] >> 8
            if control & 4:
                accesses[group][1 if control & 2 else 0] += stop - start

    positions = [0, 0]
    streams = [reference, candidate]
    cycle = None
    while True:
        upcoming = [streams[side][positions[side]][0] if positions[side] < len(streams[side]) else None for side in (0, 1)]
        upcoming = [value for value in upcoming if value is not None]
        next_cycle = min(upcoming) if upcoming else end
        if cycle is not None and cycle >= first:
            account(cycle, min(next_cycle, end))
        if not upcoming or next_cycle >= end:
            break
        for side in (0, 1):
            while positions[side] < len(streams[side]) and streams[side][positions[side]][0] == next_cycle:
                _, index, value = streams[side][positions[side]]
                values[side][index] = value
                positions[side] += 1
                group = entries[index]["group"]
                if values[0][index] != values[1][index]:
                    differing[group].add(index)
                else:
                    differing[group].discard(index)
        cycle = next_cycle
    return first, end, stats, accesses, notes


def compare(args):
    table = read_csv(args.entries, ["stream", "index", "kind", "group", "name", "width"])
    gates = {row["group"]: row["gate"] for row in read_csv(args.registers, ["group", "gate"])}
    by_stream = defaultdict(list)
    for row in table:
        by_stream[row["stream"]].append(row)
    if "clk" not in by_stream:
        raise Failure(f"{args.entries}: no clk stream")
    failures = []
    for stream, entries in sorted(by_stream.items()):
        if [int(row["index"]) for row in entries] != list(range(len(entries))):
            raise Failure(f"{args.entries}: entries of stream {stream} out of order")
        first, end, stats, accesses, notes = compare_stream(
            entries, gates, f"{args.reference}.{stream}.gz", f"{args.candidate}.{stream}.gz")
        failures += [f"{stream}: {note}" for note in notes]
        kinds = {row["group"]: row["kind"] for row in entries}
        print(f"{stream}: cycles {first} to {end - 1}, {end - first} compared")

        if stream == "clk":
            bits = defaultdict(int)
            for row in entries:
                if row["kind"] == "register":
                    bits[row["group"]] += int(row["width"])
            print()
            print(f"{'group':<19} {'gate':<21} {'bits':>5} {'cycles':>7} {'stretches':>9} {'first':>7} {'last':>7}  where")
            for group in gates:
                record = stats.get(group, {"cycles": 0, "stretches": 0, "first": "-", "last": "-", "where": {}})
                where = ", ".join(f"{name} {count}" for name, count in
                                  sorted(record["where"].items(), key=lambda item: -item[1]))
                print(f"{group:<19} {gates[group]:<21} {bits[group]:>5} {record['cycles']:>7} {record['stretches']:>9} "
                      f"{record['first']:>7} {record['last']:>7}  {where}")
            print()
            for group in gates:
                for start, name, value_reference, value_candidate, where in stats[group]["examples"] if group in stats else []:
                    print(f"  {group} from cycle {start} ({where}): {name} {value_reference:x}, candidate {value_candidate:x}")
            print()
            for group, (reads, writes) in sorted(accesses.items()):
                print(f"  {group}: {reads} reads, {writes} writes")
            if not accesses:
                failures.append("clk: the reference made no SRAM access")

        for group, record in sorted(stats.items()):
            start, name, value_reference, value_candidate, where = record["examples"][0]
            if kinds[group] in ("access", "port", "context"):
                failures.append(f"{stream}: {group}: {record['cycles']} differing cycles from cycle {start}, e.g. "
                                f"{name} {value_reference:x}, candidate {value_candidate:x}")
    if failures:
        print("\n".join("HOLD DIFF FAIL " + failure for failure in failures))
        sys.exit(1)
    print("HOLD DIFF PASS: SRAM accesses and output ports equal in every cycle")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("registers", help="registers whose clock differs, by hold group")
    listing.add_argument("--reference", required=True, help="yosys JSON of the reference tree")
    listing.add_argument("--candidate", required=True, help="yosys JSON of the candidate tree")
    listing.add_argument("--groups", default="flow/power_groups.csv")
    listing.add_argument("--out", required=True, help="CSV to write")
    bind = commands.add_parser("bind", help="write holds_bind.sv and entries.csv")
    bind.add_argument("--reference", required=True)
    bind.add_argument("--candidate", required=True)
    bind.add_argument("--registers", required=True, help="CSV from the registers command")
    bind.add_argument("--out", required=True, help="folder")
    check = commands.add_parser("compare", help="compare two runs' records")
    check.add_argument("--entries", required=True)
    check.add_argument("--registers", required=True)
    check.add_argument("--reference", required=True, help="the run's +holds_log path in the reference build")
    check.add_argument("--candidate", required=True, help="the same for the candidate")
    args = parser.parse_args()
    try:
        {"registers": registers, "bind": write_bind, "compare": compare}[args.command](args)
    except Failure as failure:
        print(f"hold diff: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
