"""Power of revision 2 by unit, register group and clock gate, from the sign-off's per-instance power table."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

UNITS = [
    ("u_est.u_offset", r"u_est\.u_offset\."),
    ("u_est.u_power", r"u_est\.u_power\."),
    ("u_est.g_lane", r"u_est\.g_lane\["),
    ("u_est", r"u_est\."),
    ("u_soft", r"u_soft\."),
    ("u_bmu", r"u_bmu\."),
    ("u_acs", r"u_acs\."),
    ("u_seq", r"u_seq\."),
    ("u_regs", r"u_regs\."),
    ("u_ahb", r"u_ahb\."),
    ("u_intake", r"u_intake\."),
    ("u_sbuf*", r"u_sbuf\d+\."),
    ("u_vram*", r"u_vram\d+\."),
    ("g_wram*", r"g_wram\[\d+\]\."),
]
CLOCK_TREE = "clock tree"
SPARES = "spares"
OTHER = "other"
UNIT_ORDER = [unit for unit, _ in UNITS] + [CLOCK_TREE, SPARES, OTHER]
COLUMNS = ("sequential", "combinational", "clock", "macro")
CLASSES = ("flip-flop", "clock network", "clock gate", "combinational", "SRAM macro", "spare", "tie", "fill")


class Failure(Exception):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    return open(path, newline="")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


# Liberty: pin directions, clock pins and the kind of each cell

class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False
        self.fill = False
        self.tie = False
        self.macro = macro


def read_liberty(paths, macro_paths):
    cells = {}
    token = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^\";\n]*?)\"?\s*;")
    for path in paths + macro_paths:
        with opened(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        for match in token.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).replace('"', "").strip()))
                if match.group(1) == "cell":
                    cell = Cell(stack[-1][1], path in macro_paths)
                    cells[cell.name] = cell
                elif match.group(1) in ("ff", "latch") and stack[-2][0] == "cell":
                    cell.sequential = True
            elif match.group(0) == "}":
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
            elif stack:
                group, name = stack[-1]
                key, value = match.group(3), match.group(4).strip()
                if group in ("pin", "bus") and key == "direction":
                    cell.pins[re.sub(r"\[.*", "", name)] = value
                elif group == "pin" and key == "clock" and value == "true":
                    cell.clock_pins.add(name)
                elif group == "cell" and key == "clock_gating_integrated_cell":
                    cell.gate = True
                elif group == "cell" and key == "is_filler_cell" and value == "true":
                    cell.fill = True
                elif group == "cell" and key == "cell_footprint":
                    cell.fill |= value in ("fill", "decap", "tap", "antenna")
                    cell.tie |= value in ("tie0", "tie1")
        if stack:
            raise Failure(f"{path}: unbalanced braces")
    return cells


# Netlist: flat Verilog as the layout tool writes it

def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+\[", "[", text)


def connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Failure(f"unparsed connection {text!r}")
        return [identifier(part) for part in text[1:-1].split(",")]
    return [identifier(text)]


class Netlist:
    def __init__(self, path, cells):
        with opened(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        body = text.split("endmodule")
        if len(body) != 2 or body[1].strip():
            raise Failure(f"{path}: expected exactly one module")
        statements = body[0].split(";")
        if not re.match(r"\s*module\s+\w+\s*\(", statements[0]):
            raise Failure(f"{path}: no module header")
        instance = re.compile(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*", re.S)
        pin = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(,|$)", re.S)
        for statement in statements[1:]:
            if not statement.strip():
                continue
            declaration = re.fullmatch(r"\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+\s|\w+)\s*", statement)
            if declaration:
                kind, name = declaration.group(1), identifier(declaration.group(5))
                if kind in ("input", "output", "inout"):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                    else:
                        self.ports[name] = kind
                continue
            match = instance.fullmatch(statement)
            if not match:
                raise Failure(f"{path}: unparsed statement {statement.strip()[:120]!r}")
            master, name, connections = match.group(1), identifier(match.group(2)), match.group(3)
            if master not in cells:
                raise Failure(f"{path}: {name} is a {master}, which no Liberty file describes")
            cell = cells[master]
            pins = {}
            position = 0
            while position < len(connections):
                found = pin.match(connections, position)
                if not found:
                    raise Failure(f"{path}: {name}: unparsed connections {connections[position:position + 80]!r}")
                if found.group(1) not in cell.pins:
                    raise Failure(f"{path}: {name}: {master} has no pin {found.group(1)}")
                pins[found.group(1)] = connection(found.group(2))
                position = found.end()
            if name in self.instances:
                raise Failure(f"{path}: instance {name} given twice")
            self.instances[name] = (master, pins)
            for pin_name, nets in pins.items():
                direction = cell.pins[pin_name]
                for net in nets:
                    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                        continue
                    if direction == "output":
                        self.drivers[net] = (name, pin_name)
                    else:
                        self.sinks[net].append((name, pin_name))
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = (None, port)
            else:
                self.sinks[port].append((None, port))

    def outputs(self, name, cells):
        master, pins = self.instances[name]
        return [net for pin_name, nets in pins.items() if cells[master].pins[pin_name] == "output" for net in nets]


# Sign-off inputs

def read_instances(path):
    rows = {}
    with opened(path) as handle:
        lines = handle.read().splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}: the header is not {' '.join(header)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed row {line[:120]!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-5 * abs(values[3]):
            raise Failure(f"{path}:{number}: {fields[0]}: the parts do not add up to the total")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} given twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = pattern.fullmatch(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:120]!r}")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise Failure(f"{path}: no activities")
    return activity


def read_groups(path):
    with opened(path) as handle:
        rows = list(csv.DictReader(handle))
    needed = ["group", "unit", "clock", "registers", "enable", "used", "gate", "step"]
    if not rows or list(rows[0]) != needed:
        raise Failure(f"{path}: the header must be {','.join(needed)}")
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None for value in row.values()) or not row["registers"].split():
            raise Failure(f"{path}:{number}: unparsed row")
        if row["step"] not in ("gating", "hold", "none"):
            raise Failure(f"{path}:{number}: step {row['step']!r} is not gating, hold or none")
        row["patterns"] = [re.compile(re.escape(text).replace(r"\*", ".*").replace(r"\?", ".")) for text in row["registers"].split()]
    return rows


def read_cycles(paths):
    cycles = {}
    for path in paths:
        with opened(path) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise Failure(f"{path}: no counts")
        for number, row in enumerate(rows, 2):
            try:
                key = row["group"], row["signal"]
                value = (int(row["cycles_high"]), int(row["total_cycles"]))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}:{number}: unparsed row")
            if key in cycles:
                raise Failure(f"{path}:{number}: the {key[1]} count of group {key[0]} is given twice")
            cycles[key] = value
    return cycles


# Classification

def classify(instances, netlist, cells, clock_ports):
    kinds = {}
    for name, (master, *_) in instances.items():
        cell = cells.get(master)
        if cell is None:
            raise Failure(f"{name}: no Liberty cell {master}")
        if name not in netlist.instances:
            if not cell.fill:
                raise Failure(f"{name} ({master}) is in the power table but not in the netlist")
            kinds[name] = "fill"
        elif netlist.instances[name][0] != master:
            raise Failure(f"{name}: {master} in the power table, {netlist.instances[name][0]} in the netlist")
        elif name.startswith("spare_"):
            kinds[name] = "spare"
        elif cell.macro:
            kinds[name] = "SRAM macro"
        elif cell.gate:
            kinds[name] = "clock gate"
        elif cell.sequential:
            kinds[name] = "flip-flop"
        elif cell.tie:
            kinds[name] = "tie"
        elif cell.fill:
            kinds[name] = "fill"
        else:
            kinds[name] = "combinational"
    missing = set(netlist.instances) - set(instances)
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power row, e.g. {sorted(missing)[0]}")

    # Clock network: every cell that the clock ports reach through buffers, inverters and the gates' clock
    # pins. Each net carries its root port and the gate above it, named by the wrapper instance that holds
    # the gate cell (u_cg_select for u_cg_select.u_cell).
    clocked = {}
    leaves = defaultdict(list)
    above = {}
    for port in clock_ports:
        if netlist.ports.get(port) != "input":
            raise Failure(f"clock port {port} is not an input of the netlist")
    pending = [(port, port, "") for port in clock_ports]
    seen = set(clock_ports)
    while pending:
        net, root, gate = pending.pop()
        for name, pin_name in netlist.sinks.get(net, []):
            if name is None:
                continue
            master = instances[name][0]
            cell = cells[master]
            if cell.sequential and not cell.gate or cell.macro:
                if pin_name in cell.clock_pins:
                    driver = netlist.drivers.get(net, (None,))[0]
                    if driver is not None:
                        leaves[driver].append(name)
                    above[name] = gate
                continue
            if cell.gate and pin_name not in cell.clock_pins:
                continue
            if name not in clocked:
                clocked[name] = root
                above[name] = gate
                below = name.rsplit(".", 1)[0] if cell.gate else gate
                for out in netlist.outputs(name, cells):
                    if out not in seen:
                        seen.add(out)
                        pending.append((out, root, below))
    for name in clocked:
        if kinds[name] == "combinational":
            kinds[name] = "clock network"
    return kinds, leaves, above, clocked


def column_of(kind, cell):
    if cell.macro:
        return "macro"
    if kind in ("clock network", "clock gate"):
        return "clock"
    if cell.sequential:
        return "sequential"
    return "combinational"


def assign_units(instances, netlist, cells, kinds):
    """Named cells go by their name; the rest by the units of the registers, macros and ports they feed."""
    named = {}
    for name, kind in kinds.items():
        if kind in ("clock network", "clock gate"):
            named[name] = CLOCK_TREE
        elif kind == "spare":
            named[name] = SPARES
        elif kind == "fill":
            named[name] = OTHER
        elif kind in ("flip-flop", "SRAM macro"):
            named[name] = unit_of(name) or OTHER
        elif unit_of(name):
            named[name] = unit_of(name)

    cone = {}

    def reached(name):
        if name in named:
            return frozenset([named[name]])
        if name in cone:
            if cone[name] is None:
                raise Failure(f"combinational loop through {name}")
            return cone[name]
        cone[name] = None
        units = set()
        for net in netlist.outputs(name, cells):
            for sink, _ in netlist.sinks.get(net, []):
                units |= {OTHER} if sink is None else reached(sink)
        cone[name] = frozenset(units or {OTHER})
        return cone[name]

    sys.setrecursionlimit(100000)
    shares = {}
    for name in kinds:
        units = reached(name)
        shares[name] = {unit: 1.0 / len(units) for unit in units}
    return shares


# Tables

def milliwatt(value):
    return f"{value * 1e3:.3f}"


def table(headers, rows, aligns):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


# Units

def unit_table(instances, cells, kinds, shares):
    power = defaultdict(float)
    flops = defaultdict(int)
    columns = defaultdict(float)
    parts = defaultdict(float)
    shared = 0.0
    for name, (master, internal, switching, leakage, total) in instances.items():
        kind = kinds[name]
        column = column_of(kind, cells[master])
        columns[column] += total
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
        if len(shares[name]) > 1:
            shared += total
        for unit, share in shares[name].items():
            power[unit, column] += total * share
        if kind == "flip-flop" or kind == "spare" and cells[master].sequential:
            flops[next(iter(shares[name]))] += 1
    grand = sum(row[4] for row in instances.values())
    if abs(sum(power.values()) - grand) > 1e-9 * grand:
        raise Failure(f"the units add up to {sum(power.values())} W, the instances to {grand} W")
    return {"power": power, "flops": flops, "columns": columns, "parts": parts, "shared": shared, "total": grand}


# Register groups

def clock_pin_energy(instances, cells, kinds, activity):
    """Energies per CLK and per Q transition of each flip-flop type, fitted as internal = a CLK + b Q."""
    sums = defaultdict(lambda: [0.0] * 5)
    for name, (master, internal, *_) in instances.items():
        if not cells[master].sequential or kinds[name] not in ("flip-flop", "spare"):
            continue
        try:
            x, y = activity[f"{name}.CLK"], activity[f"{name}.Q"]
        except KeyError:
            raise Failure(f"{name}: no CLK or Q activity")
        total = sums[master]
        total[0] += x * x
        total[1] += x * y
        total[2] += y * y
        total[3] += x * internal
        total[4] += y * internal
    fit = {}
    for master, (sxx, sxy, syy, sxz, syz) in sums.items():
        determinant = sxx * syy - sxy * sxy
        if determinant <= 0:
            raise Failure(f"{master}: cannot fit the clock-pin energy")
        fit[master] = ((sxz * syy - syz * sxy) / determinant, (syz * sxx - sxz * sxy) / determinant)
    return fit


def group_members(instances, cells, kinds, groups):
    """The first row whose pattern matches the register name (the instance name up to its $ suffix) wins."""
    member = {}
    for name, kind in kinds.items():
        if kind == "flip-flop" or kind == "spare" and cells[instances[name][0]].sequential:
            register = name.split("$")[0]
            for group in groups:
                if any(pattern.fullmatch(register) for pattern in group["patterns"]):
                    member[name] = group["group"]
                    break
    empty = [group["group"] for group in groups if group["group"] not in member.values()]
    if empty:
        raise Failure(f"groups that match no flip-flop: {', '.join(empty)}")
    alone = sorted(name for name, kind in kinds.items()
                   if (kind == "flip-flop" or kind == "spare" and cells[instances[name][0]].sequential) and name not in member)
    if alone:
        raise Failure(f"{len(alone)} flip-flops are in no group, e.g. {alone[0]}")
    return member


def check_gates(groups, member, above, kinds):
    """Every flip-flop must sit below the gate that its group's row names, or below none if the row names none."""
    expected = {group["group"]: group["gate"] for group in groups}
    wrong = defaultdict(lambda: defaultdict(int))
    for name, group in member.items():
        if name not in above:
            raise Failure(f"{name}: its clock pin is on no clock port")
        if above[name] != expected[group]:
            wrong[group][above[name] or "no gate"] += 1
    if wrong:
        lines = [f"{group} (table: {expected[group] or 'no gate'}) has " +
                 ", ".join(f"{count} below {gate}" for gate, count in sorted(found.items()))
                 for group, found in sorted(wrong.items())]
        raise Failure("flip-flops below another gate than their group's row names: " + "; ".join(lines))
    named = set(expected.values())
    unnamed = sorted(name for name, kind in kinds.items() if kind == "clock gate" and name.rsplit(".", 1)[0] not in named)
    if unnamed:
        raise Failure(f"clock gates that no group names: {', '.join(unnamed)}")


def group_table(instances, groups, member, leaves, fit, activity, clock_ports, cycles):
    leaf_share = defaultdict(float)
    leaf_only = defaultdict(lambda: [0, 0.0])
    for leaf, sinks in leaves.items():
        names = [member.get(sink, "") for sink in sinks]
        for name in set(names):
            leaf_share[name] += instances[leaf][4] * names.count(name) / len(names)
        if len(set(names)) == 1:
            leaf_only[names[0]][0] += 1
            leaf_only[names[0]][1] += instances[leaf][4]

    rows = []
    for group in groups:
        names = [name for name, value in member.items() if value == group["group"]]
        density = activity.get(group["clock"]) if group["clock"] in clock_ports else None
        if not density:
            raise Failure(f"group {group['group']}: no activity on clock port {group['clock']}")
        # The clock pin takes whatever internal power the Q transitions do not explain
        clock_pin = sum(max(0.0, instances[name][1] - fit[instances[name][0]][1] * activity[f"{name}.Q"]) for name in names)
        clocked = sum(activity[f"{name}.CLK"] for name in names) / len(names) / density
        row = {
            "group": group["group"], "unit": group["unit"], "step": group["step"], "gate": group["gate"],
            "flops": len(names),
            "internal_mw": sum(instances[name][1] for name in names) * 1e3,
            "switching_mw": sum(instances[name][2] for name in names) * 1e3,
            "leakage_mw": sum(instances[name][3] for name in names) * 1e3,
            "clock_pin_mw": clock_pin * 1e3,
            "leaves_only": leaf_only[group["group"]][0],
            "leaves_only_mw": leaf_only[group["group"]][1] * 1e3,
            "leaf_share_mw": leaf_share[group["group"]] * 1e3,
            "clocked": clocked,
        }
        if cycles is not None:
            if (group["group"], "enable") not in cycles:
                raise Failure(f"no enable count of group {group['group']}")
            high, total = cycles[group["group"], "enable"]
            row.update(enable_cycles=high, total_cycles=total, enable_duty=high / total)
            duty = high / total
            if group["used"].strip():
                if (group["group"], "used") not in cycles:
                    raise Failure(f"no used count of group {group['group']}")
                used = cycles[group["group"], "used"][0]
                row.update(used_cycles=used, used_duty=used / total)
                duty = used / total
            # Below the trellis gate the clock already stops outside the trellis cycles, so the duty
            # is taken against the cycles in which the group's clock runs
            relative = min(1.0, duty / clocked) if clocked > 0 else 1.0
            row["saving_mw"] = (row["clock_pin_mw"] + row["leaf_share_mw"]) * (1.0 - relative)
            if (group["group"], "gate") in cycles:
                row["open_cycles"] = cycles[group["group"], "gate"][0]
        rows.append(row)
    return rows


# Clock network by part

CLOCK_PARTS = ("trunk buffers", "branch buffers", "balance pads", "clock gates", "tree buffers", "leaf buffers")


def clock_parts(instances, kinds, leaves, clocked):
    """Trunk, branch and pad cells go by the clock tree script's names, leaf buffers drive clock pins."""
    parts = {}
    for name, kind in kinds.items():
        if kind == "clock gate":
            parts[name] = "clock gates"
        elif kind != "clock network":
            continue
        elif clocked[name] != "clk":
            parts[name] = f"{clocked[name]} tree"
        elif name.startswith("clock_trunk_"):
            parts[name] = "trunk buffers"
        elif name.startswith("clock_branch_"):
            parts[name] = "branch buffers"
        elif name.startswith("clock_pad_"):
            parts[name] = "balance pads"
        elif name in leaves:
            parts[name] = "leaf buffers"
        else:
            parts[name] = "tree buffers"
    count = defaultdict(int)
    power = defaultdict(float)
    for name, part in parts.items():
        count[part] += 1
        power[part] += instances[name][4]
    order = list(CLOCK_PARTS) + sorted(part for part in count if part not in CLOCK_PARTS)
    return [(part, count[part], power[part]) for part in order]


# Spare flip-flops: their clock pins and the leaf buffers that drive them

def spare_cost(instances, cells, kinds, leaves, fit, activity):
    spares = {name for name, kind in kinds.items() if kind == "spare" and cells[instances[name][0]].sequential}
    clock_pin = sum(max(0.0, instances[name][1] - fit[instances[name][0]][1] * activity[f"{name}.Q"]) for name in spares)
    alone = [leaf for leaf, sinks in leaves.items() if all(sink in spares for sink in sinks)]
    share = sum(instances[leaf][4] * sum(sink in spares for sink in sinks) / len(sinks) for leaf, sinks in leaves.items())
    return {
        "flops": len(spares),
        "reserve": sum(name.startswith("spare_reserve_") for name in spares),
        "own_mw": sum(instances[name][4] for name in spares) * 1e3,
        "clock_pin_mw": clock_pin * 1e3,
        "leaves_only": len(alone),
        "leaves_only_mw": sum(instances[leaf][4] for leaf in alone) * 1e3,
        "leaf_share_mw": share * 1e3,
        "leaves": sum(any(sink in spares for sink in sinks) for sinks in leaves.values()),
    }


# Gates: open cycles beside the load cycles of the groups below them, and their power

def gate_table(instances, kinds, groups, rows, before):
    cell_power = defaultdict(float)
    for name, kind in kinds.items():
        if kind == "clock gate":
            cell_power[name.rsplit(".", 1)[0]] += instances[name][4] * 1e3
    by_gate = defaultdict(list)
    for group, row in zip(groups, rows):
        if group["gate"]:
            by_gate[group["gate"]].append(row)
    gates = []
    for gate, members in by_gate.items():
        opened_cycles = {row.get("open_cycles") for row in members}
        if len(opened_cycles) > 1:
            raise Failure(f"gate {gate}: its groups count {sorted(map(str, opened_cycles))} open cycles")
        entry = {
            "gate": gate, "rows": members, "open_cycles": opened_cycles.pop(),
            "flops": sum(row["flops"] for row in members),
            "flops_mw": sum(row["internal_mw"] + row["switching_mw"] + row["leakage_mw"] for row in members),
            "clock_pin_mw": sum(row["clock_pin_mw"] for row in members),
            "leaf_share_mw": sum(row["leaf_share_mw"] for row in members),
            "gate_mw": cell_power[gate],
        }
        entry["total_mw"] = entry["flops_mw"] + entry["leaf_share_mw"] + entry["gate_mw"]
        if before is not None:
            missing = [row["group"] for row in members if row["group"] not in before["groups"]]
            if missing:
                raise Failure(f"the earlier breakdown has no group {missing[0]}")
            entry["before_mw"] = sum(before["groups"][row["group"]] for row in members)
        gates.append(entry)
    return gates


def read_before(folder):
    before = {"units": {}, "groups": {}}
    for name, key in (("units.csv", "unit"), ("groups.csv", "group")):
        with opened(os.path.join(folder, name)) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise Failure(f"{folder}/{name}: no rows")
        for number, row in enumerate(rows, 2):
            try:
                if key == "unit":
                    value = float(row["total_mw"])
                else:
                    value = sum(float(row[column]) for column in ("internal_mw", "switching_mw", "leakage_mw", "leaf_share_mw"))
                before[key + "s"][row[key]] = value
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{folder}/{name}:{number}: unparsed row")
    return before


# Report

def report_text(args, instances, kinds, units, rows, fit, leaves, report, with_cycles, extra):
    power, flops, columns, parts = units["power"], units["flops"], units["columns"], units["parts"]
    before = extra["before"]
    text = [f"Power by unit (mW), {len(instances)} instances, {args.instances}"]
    headers = ["unit", "flip-flops"] + list(COLUMNS) + ["total"]
    aligns = "lrrrrrr"
    if before is not None:
        headers += ["before", "change"]
        aligns += "rr"
    unit_rows = []
    for unit in UNIT_ORDER:
        values = [power[unit, column] for column in COLUMNS]
        line = [unit, flops[unit]] + [milliwatt(value) for value in values] + [milliwatt(sum(values))]
        if before is not None:
            line += [f"{before['units'][unit]:.3f}", f"{sum(values) * 1e3 - before['units'][unit]:+.3f}"]
        unit_rows.append(line)
    line = ["total", sum(flops.values())] + [milliwatt(columns[column]) for column in COLUMNS] + [milliwatt(units["total"])]
    if before is not None:
        earlier = sum(before["units"].values())
        line += [f"{earlier:.3f}", f"{units['total'] * 1e3 - earlier:+.3f}"]
    unit_rows.append(line)
    text.append(table(headers, unit_rows, aligns))
    text.append("")
    text.append(f"Cells in the cones of more than one unit, split evenly among them: {milliwatt(units['shared'])} mW")
    if before is not None:
        text.append(f"Before: {args.before}")

    text.append("")
    text.append("Instances by class")
    count = defaultdict(int)
    total = defaultdict(float)
    for name, kind in kinds.items():
        count[kind] += 1
        total[kind] += instances[name][4]
    text.append(table(["class", "count", "mW"], [[kind, count[kind], milliwatt(total[kind])] for kind in CLASSES], "lrr"))

    text.append("")
    text.append("Totals (mW)")
    checks = [("total", units["total"], "power_mw"), ("internal", parts["internal"], "internal_power_mw"),
              ("switching", parts["switching"], "switching_power_mw"), ("leakage", parts["leakage"], "leakage_power_mw")]
    checks += [(column, columns[column], f"{column}_power_mw") for column in COLUMNS]
    total_rows = []
    for label, value, key in checks:
        if report is not None and key in report:
            total_rows.append([label, f"{value * 1e3:.4f}", f"{report[key]:.4f}", f"{value * 1e3 - report[key]:+.4f}"])
        else:
            total_rows.append([label, f"{value * 1e3:.4f}", "", ""])
    text.append(table(["figure", "this table", "sign-off", "difference"], total_rows, "lrrr"))

    text.append("")
    text.append("Clock network by part (mW)")
    clock_rows = [[part, number, milliwatt(value)] for part, number, value in extra["clock"]]
    clock_rows.append(["total", sum(row[1] for row in extra["clock"]), milliwatt(sum(row[2] for row in extra["clock"]))])
    text.append(table(["part", "cells", "mW"], clock_rows, "lrr"))

    text.append("")
    fits = ", ".join(f"{master} {clock * 1e15:.2f} and {data * 1e15:.2f} fJ" for master, (clock, data) in sorted(fit.items()))
    text.append(f"Flip-flop internal energy per CLK and per Q transition, fitted: {fits}")
    only = sum(row["leaves_only"] for row in rows)
    text.append(f"Leaf cells of the clock tree: {len(leaves)}, {milliwatt(sum(instances[leaf][4] for leaf in leaves))} mW, "
                f"{only} of them drive one group alone")
    spares = extra["spares"]
    text.append(f"Spare flip-flops: {spares['flops']} ({spares['reserve']} of the reserve), {spares['own_mw']:.3f} mW of their own, "
                f"of which {spares['clock_pin_mw']:.3f} mW on their clock pins. {spares['leaves']} leaf buffers drive them, "
                f"{spares['leaves_only']} of them nothing else ({spares['leaves_only_mw']:.3f} mW), "
                f"and their share of the leaf power is {spares['leaf_share_mw']:.3f} mW")

    text.append("")
    text.append("Power by register group (mW). Leaves only: leaf cells that drive the group alone, count / mW. "
                "Leaf share: leaf power in proportion to clock pins. Clocked: fraction of cycles in which its clock runs.")
    headers = ["group", "unit", "step", "flops", "internal", "switching", "clock pin", "leaves only", "leaf share", "clocked"]
    aligns = "lllrrrrrrr"
    if with_cycles:
        headers += ["enable cycles", "enable duty", "used cycles", "used duty", "saving"]
        aligns += "rrrrr"
    lines = []
    for row in rows:
        line = [row["group"], row["unit"], row["step"], row["flops"], f"{row['internal_mw']:.3f}",
                f"{row['switching_mw']:.3f}", f"{row['clock_pin_mw']:.3f}",
                f"{row['leaves_only']} / {row['leaves_only_mw']:.3f}", f"{row['leaf_share_mw']:.3f}", f"{row['clocked']:.3f}"]
        if with_cycles:
            line += [row["enable_cycles"], f"{row['enable_duty']:.4f}", row.get("used_cycles", ""),
                     f"{row['used_duty']:.4f}" if "used_duty" in row else "", f"{row['saving_mw']:.3f}"]
        lines.append(line)
    text.append(table(headers, lines, aligns))
    if with_cycles:
        by_step = defaultdict(float)
        for row in rows:
            by_step[row["step"]] += row["saving_mw"]
        text.append("")
        text.append(f"Saving if clock pins and leaf shares ran only in the used (else enable) cycles: "
                    f"{sum(by_step.values()):.3f} mW, of which gating {by_step['gating']:.3f}, "
                    f"hold {by_step['hold']:.3f} and none {by_step['none']:.3f}")

    gates = extra["gates"]
    if gates is None:
        return "\n".join(text) + "\n"
    text.append("")
    text.append("Gates and their groups. Open: cycles in which the gate's enable is high, outside core reset and scan "
                "shift. Load and used: the group's cycles in release 1.2. Clocked: fraction of cycles in which the "
                "group's clock ran in the power check's activity.")
    lines = []
    for gate in gates:
        for index, row in enumerate(gate["rows"]):
            total_cycles = row.get("total_cycles")
            line = [gate["gate"] if index == 0 else "", row["group"], row["step"], row["flops"]]
            if with_cycles:
                opened_cycles = row.get("open_cycles", "")
                line += [opened_cycles if index == 0 else "",
                         f"{opened_cycles / total_cycles:.4f}" if index == 0 and opened_cycles != "" else "",
                         row["enable_cycles"], row.get("used_cycles", "")]
            line.append(f"{row['clocked']:.4f}")
            lines.append(line)
    headers = ["gate", "group", "step", "flops"]
    aligns = "lllr"
    if with_cycles:
        headers += ["open cycles", "open duty", "load cycles", "used cycles"]
        aligns += "rrrr"
    text.append(table(headers + ["clocked"], lines, aligns + "r"))

    text.append("")
    text.append("Power by gate (mW): its groups' flip-flops, their share of the leaf power and the gate cell"
                + (", beside the same groups before" if before is not None else ""))
    headers = ["gate", "flops", "flip-flops", "clock pin", "leaf share", "gate cell", "total"]
    aligns = "lrrrrrr"
    if before is not None:
        headers += ["before", "change"]
        aligns += "rr"
    lines = []
    for gate in gates:
        line = [gate["gate"], gate["flops"], f"{gate['flops_mw']:.3f}", f"{gate['clock_pin_mw']:.3f}",
                f"{gate['leaf_share_mw']:.3f}", f"{gate['gate_mw']:.4f}", f"{gate['total_mw']:.3f}"]
        if before is not None:
            line += [f"{gate['before_mw']:.3f}", f"{gate['total_mw'] - gate['before_mw']:+.3f}"]
        lines.append(line)
    line = ["total", sum(gate["flops"] for gate in gates)] + \
        [f"{sum(gate[key] for gate in gates):.3f}" for key in ("flops_mw", "clock_pin_mw", "leaf_share_mw")] + \
        [f"{sum(gate['gate_mw'] for gate in gates):.4f}", f"{sum(gate['total_mw'] for gate in gates):.3f}"]
    if before is not None:
        earlier = sum(gate["before_mw"] for gate in gates)
        line += [f"{earlier:.3f}", f"{sum(gate['total_mw'] for gate in gates) - earlier:+.3f}"]
    lines.append(line)
    text.append(table(headers, lines, aligns))
    return "\n".join(text) + "\n"


def write_csv(path, fields, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(fields)
        for row in rows:
            writer.writerow([f"{value:.6f}" if isinstance(value, float) else value for value in row])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same check")
    parser.add_argument("--report", help="report.json of the same sign-off run, for its totals")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--liberty", action="append", required=True, help="standard-cell Liberty file")
    parser.add_argument("--macro-liberty", action="append", default=[], help="SRAM Liberty file")
    parser.add_argument("--groups", default="flow/power_groups.csv")
    parser.add_argument("--cycles", action="append", help="cycles.csv of tests/power/run.sh, once per probe run")
    parser.add_argument("--gated", action="store_true",
                        help="the netlist has release 1.3's gates: check every group against the gate its row names "
                             "and write the gate tables")
    parser.add_argument("--before", help="an earlier output folder of this script, for before-and-after columns")
    parser.add_argument("--clock", action="append", help="clock port (default clk and hclk)")
    parser.add_argument("out", help="folder for breakdown.txt and the CSV tables")
    args = parser.parse_args()
    try:
        run(args)
    except Failure as failure:
        print(f"power breakdown: {failure}", file=sys.stderr)
        sys.exit(1)


def run(args):
    clock_ports = args.clock or ["clk", "hclk"]
    cells = read_liberty(args.liberty, args.macro_liberty)
    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    groups = read_groups(args.groups)
    cycles = read_cycles(args.cycles) if args.cycles else None
    before = read_before(args.before) if args.before else None
    report = None
    if args.report:
        with opened(args.report) as handle:
            report = json.load(handle)["figures"]
    netlist = Netlist(args.netlist, cells)
    kinds, leaves, above, clocked = classify(instances, netlist, cells, clock_ports)
    shares = assign_units(instances, netlist, cells, kinds)

    units = unit_table(instances, cells, kinds, shares)
    if before is not None:
        missing = [unit for unit in UNIT_ORDER if unit not in before["units"]]
        if missing:
            raise Failure(f"the earlier breakdown has no unit {missing[0]}")
    fit = clock_pin_energy(instances, cells, kinds, activity)
    member = group_members(instances, cells, kinds, groups)
    if args.gated:
        check_gates(groups, member, above, kinds)
    rows = group_table(instances, groups, member, leaves, fit, activity, clock_ports, cycles)
    extra = {
        "before": before,
        "clock": clock_parts(instances, kinds, leaves, clocked),
        "spares": spare_cost(instances, cells, kinds, leaves, fit, activity),
        "gates": gate_table(instances, kinds, groups, rows, before) if args.gated else None,
    }
    if args.gated and cycles is not None:
        missing = [row["group"] for gate in extra["gates"] for row in gate["rows"] if "open_cycles" not in row]
        if missing:
            raise Failure(f"no gate count of group {missing[0]}")

    os.makedirs(args.out, exist_ok=True)
    text = report_text(args, instances, kinds, units, rows, fit, leaves, report, cycles is not None, extra)
    with open(os.path.join(args.out, "breakdown.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")

    unit_rows = []
    for unit in UNIT_ORDER:
        values = [units["power"][unit, column] * 1e3 for column in COLUMNS]
        unit_rows.append([unit, units["flops"][unit]] + values + [sum(values)]
                         + ([before["units"][unit]] if before is not None else []))
    write_csv(os.path.join(args.out, "units.csv"),
              ["unit", "flip_flops"] + [f"{column}_mw" for column in COLUMNS] + ["total_mw"]
              + (["before_total_mw"] if before is not None else []), unit_rows)
    fields = []
    for row in rows:
        fields += [key for key in row if key not in fields]
    write_csv(os.path.join(args.out, "groups.csv"), fields, [[row.get(key, "") for key in fields] for row in rows])
    write_csv(os.path.join(args.out, "clock.csv"), ["part", "cells", "power_mw"],
              [[part, number, value * 1e3] for part, number, value in extra["clock"]])
    write_csv(os.path.join(args.out, "spares.csv"), list(extra["spares"]), [list(extra["spares"].values())])
    if extra["gates"] is not None:
        fields = ["gate", "group", "step", "flops", "open_cycles", "enable_cycles", "used_cycles", "total_cycles", "clocked"]
        write_csv(os.path.join(args.out, "gates.csv"), fields,
                  [[gate["gate"]] + [row.get(key, "") for key in fields[1:]] for gate in extra["gates"] for row in gate["rows"]])
        fields = ["gate", "flops", "flops_mw", "clock_pin_mw", "leaf_share_mw", "gate_mw", "total_mw"] + \
            (["before_mw"] if before is not None else [])
        write_csv(os.path.join(args.out, "gate_power.csv"), fields, [[gate[key] for key in fields] for gate in extra["gates"]])


if __name__ == "__main__":
    main()
