#!/usr/bin/env python3
"""Scan chain order of a stitched gate-level netlist.

Follows every chain backwards from scan_out[i] through the scan data inputs
of the kit's muxed-D flip-flops to scan_in[i], across buffers and inverters,
and writes the order (chains.txt) and the bench's parameters (chains.svh).
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<directive>`[A-Za-z_]+[^\n]*)
    | (?P<symbol>[^\sA-Za-z0-9_\\])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text, source):
    """Tokens of the text, with the branches of `ifdef that no `define opens left out."""
    tokens = []
    defined = set()
    active = [True]
    taken = [True]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        position = match.end()
        if kind == "directive":
            words = match.group().split()
            directive = words[0][1:]
            argument = words[1] if len(words) > 1 else ""
            if directive in ("ifdef", "ifndef"):
                condition = (argument in defined) == (directive == "ifdef")
                active.append(active[-1] and condition)
                taken.append(condition)
            elif directive == "elsif":
                condition = not taken[-1] and argument in defined
                active[-1] = active[-2] and condition
                taken[-1] = taken[-1] or condition
            elif directive == "else":
                active[-1] = active[-2] and not taken[-1]
                taken[-1] = True
            elif directive == "endif":
                if len(active) == 1:
                    raise NetlistError(f"{source}: `endif without `ifdef")
                active.pop()
                taken.pop()
            elif directive == "define" and active[-1]:
                defined.add(argument)
        elif not active[-1] or kind in ("space", "comment"):
            continue
        elif kind == "escaped":
            tokens.append(("name", match.group()))
        else:
            tokens.append((kind, match.group()))
    return tokens


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            context = " ".join(token[1] for token in self.tokens[max(0, self.index - 8):self.index + 4])
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r} near: {context}")
        self.index += 1
        return value

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.source}: expected a bit number, found {token!r}")
        return int(token)

    def skip_to(self, value):
        while self.take() != value:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        """A connection as a list of single-bit terms, most significant first."""
        if self.peek() == "{":
            self.take("{")
            terms = []
            while True:
                terms += self.expression()
                if self.take() == "}":
                    return terms
        if self.peek() == ")":
            return []
        token = self.take()
        constant = re.fullmatch(r"(\d*)'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+", token)
        if constant:
            width = int(constant.group(1)) if constant.group(1) else 1
            return [("constant", token)] * width
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [("slice", token, high, low)]
        return [("name", token)]


def escaped(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.primitives = []

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name in self.ranges and self.ranges[name] is not None:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def resolve(self, terms):
        bits = []
        for term in terms:
            if term[0] == "constant":
                bits.append(("constant", term[1]))
            elif term[0] == "slice":
                _, name, high, low = term
                step = -1 if high >= low else 1
                if self.ranges.get(name) is None:
                    raise NetlistError(f"{self.name}: bit select of {escaped(name)}, which is no vector")
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits += self.bits(term[1])
        return bits


def parse_modules(path):
    text = Path(path).read_text()
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek() is not None:
        token = parser.take()
        if token in ("module", "macromodule"):
            module = parse_module(parser)
            modules[module.name] = module
        elif token == "primitive":
            parser.skip_to("endprimitive")
    return modules


def parse_module(parser):
    module = Module(parser.take())
    if parser.peek() == "#":
        parser.take("#")
        parser.skip_group("(", ")")
    if parser.peek() == "(":
        parser.take("(")
        while parser.peek() != ")":
            token = parser.take()
            if token in DIRECTIONS:
                direction = token
                while parser.peek() in ("wire", "reg", "logic", "signed"):
                    parser.take()
                declared = parser.range()
                name = parser.take()
                module.ports.append(name)
                module.directions[name] = direction
                module.ranges[name] = declared
            elif token != ",":
                module.ports.append(token)
        parser.take(")")
    parser.take(";")

    while True:
        token = parser.take()
        if token == "endmodule":
            return module
        if token in DIRECTIONS or token in ("wire", "reg", "supply0", "supply1", "tri", "wand", "wor"):
            while parser.peek() in ("wire", "reg", "logic", "signed"):
                parser.take()
            declared = parser.range()
            while True:
                name = parser.take()
                if token in DIRECTIONS:
                    module.directions[name] = token
                if declared is not None or name not in module.ranges:
                    module.ranges[name] = declared
                if parser.peek() == "=":
                    parser.skip_to(";")
                    break
                if parser.take() == ";":
                    break
        elif token == "assign":
            while True:
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                module.assigns.append((left, right))
                if parser.take() == ";":
                    break
        elif token in ("specify", "table"):
            parser.skip_to("end" + token)
        elif token in ("initial", "always", "function", "task", "generate", "parameter", "localparam",
                       "specparam", "timeunit", "timeprecision", "real", "integer", "time", "event"):
            if token in ("function", "task", "generate"):
                parser.skip_to("end" + token)
            elif token in ("initial", "always"):
                raise NetlistError(f"{parser.source}: module {module.name} has behavioural code")
            else:
                parser.skip_to(";")
        elif token == ";":
            continue
        else:
            parse_instance(parser, module, token)


def parse_instance(parser, module, cell):
    if parser.peek() == "#":
        parser.take("#")
        if parser.peek() == "(":
            parser.skip_group("(", ")")
        else:
            parser.take()
    name = None
    if parser.peek() == "(" and parser.peek(1) in ("supply0", "strong0", "pull0", "weak0", "highz0",
                                                   "supply1", "strong1", "pull1", "weak1", "highz1"):
        parser.skip_group("(", ")")
    if parser.peek() != "(":
        name = parser.take()
        if parser.peek() == "[":
            parser.range()
    parser.take("(")
    named = {}
    ordered = []
    while parser.peek() != ")":
        if parser.peek() == ".":
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            named[pin] = parser.expression()
            parser.take(")")
        else:
            ordered.append(parser.expression())
        if parser.peek() == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    if name is None:
        module.primitives.append((cell, ordered))
    else:
        module.instances.append((cell, name, named, ordered))


# Kit cells

class Cell:
    def __init__(self, module):
        self.name = module.name
        self.inputs = [port for port in module.ports if module.directions.get(port) == "input"]
        self.outputs = [port for port in module.ports if module.directions.get(port) == "output"]
        self.scan = {"SCD", "SCE", "CLK"} <= set(self.inputs)
        self.clock_gate = "CLK" in self.inputs and "GCLK" in self.outputs
        self.sequential = False
        self.polarity = {}

        # Each output as a buf/not chain from one input or from the state of a table
        drivers = {}
        for kind, connections in module.primitives:
            terms = [term[1] for connection in connections for term in connection if term[0] == "name"]
            if not terms:
                continue
            drivers[terms[0]] = (kind, terms[1:])
            if kind.startswith("ihp_dff") or kind.startswith("ihp_latch"):
                self.sequential = True
        for output in self.outputs:
            source = self.follow(output, drivers)
            if source is not None:
                self.polarity[output] = source

    def follow(self, output, drivers):
        inverted = False
        net = output
        for _ in range(len(drivers) + 1):
            if net in self.inputs:
                return net, inverted
            if net not in drivers:
                return None
            kind, sources = drivers[net]
            if kind in ("buf", "not") and len(sources) == 1:
                inverted ^= kind == "not"
                net = sources[0]
            elif kind.startswith("ihp_dff"):
                return "state", inverted
            else:
                return None
        return None

    @property
    def repeater(self):
        """A buffer or inverter: one input, one output that follows it."""
        return (len(self.inputs) == 1 and len(self.outputs) == 1
                and self.polarity.get(self.outputs[0], (None,))[0] == self.inputs[0])


def read_cells(paths):
    cells = {}
    for path in paths:
        for module in parse_modules(path).values():
            cells[module.name] = Cell(module)
    if not any(cell.scan for cell in cells.values()):
        raise NetlistError("no muxed-D scan flip-flop among the cell models")
    return cells


# Netlist connectivity

class Design:
    def __init__(self, module, cells):
        self.module = module
        self.alias = {}
        self.drivers = {}
        self.pins = {}
        self.unknown_masters = set()

        for left, right in module.assigns:
            left_bits = module.resolve(left)
            right_bits = module.resolve(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if isinstance(source, tuple):
                    self.add_driver(target, ("constant", source[1], None))
                else:
                    self.join(target, source)

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.add_driver(bit, ("port", bit, None))

        for master, name, named, ordered in module.instances:
            if ordered:
                raise NetlistError(f"instance {name} connects its pins by order")
            cell = cells.get(master)
            if cell is None:
                self.unknown_masters.add(master)
                continue
            connections = {}
            for pin, terms in named.items():
                bits = module.resolve(terms)
                if len(bits) > 1:
                    raise NetlistError(f"instance {name} pin {pin} has {len(bits)} bits")
                if bits:
                    connections[pin] = bits[0]
            self.pins[name] = (cell, connections)
            for pin in cell.outputs:
                net = connections.get(pin)
                if isinstance(net, str):
                    self.add_driver(net, ("cell", name, pin))

    def root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first == second:
            return
        self.alias[first] = second
        if first in self.drivers:
            self.add_driver(second, self.drivers.pop(first))

    def add_driver(self, net, driver):
        net = self.root(net)
        if net in self.drivers and self.drivers[net] != driver:
            raise NetlistError(f"net {escaped(net)} has two drivers: {describe(self.drivers[net])} and {describe(driver)}")
        self.drivers[net] = driver

    def trace(self, net, start):
        """Source of a net behind buffers and inverters: (driver, inverted, repeaters)."""
        inverted = False
        repeaters = []
        while True:
            if isinstance(net, tuple):
                return ("constant", net[1], None), inverted, repeaters
            driver = self.drivers.get(self.root(net))
            if driver is None:
                raise NetlistError(f"{start}: net {escaped(net)} has no driver")
            kind, name, pin = driver
            if kind != "cell":
                return driver, inverted, repeaters
            cell, connections = self.pins[name]
            if not cell.repeater:
                return driver, inverted, repeaters
            if len(repeaters) > 1000:
                raise NetlistError(f"{start}: a loop of buffers")
            repeaters.append(name)
            inverted ^= cell.polarity[pin][1]
            net = connections.get(cell.inputs[0])
            if net is None:
                raise NetlistError(f"{start}: {escaped(name)} has no input")

    def clock_root(self, name):
        """Clock port behind a flip-flop, the clock gates on the way and whether it arrives inverted."""
        cell, connections = self.pins[name]
        net = connections.get("CLK")
        gates = []
        inverted = False
        while True:
            if net is None:
                raise NetlistError(f"{escaped(name)}: no clock")
            driver, flipped, _ = self.trace(net, escaped(name))
            inverted ^= flipped
            kind, source, pin = driver
            if kind == "port":
                return source, gates, inverted
            if kind == "cell" and self.pins[source][0].clock_gate:
                gates.append(source)
                net = self.pins[source][1].get("CLK")
                continue
            raise NetlistError(f"{escaped(name)}: clock from {describe(driver)}, not from a port")


def describe(driver):
    kind, name, pin = driver
    if kind == "cell":
        return f"{escaped(name)}/{pin}"
    if kind == "port":
        return f"port {name}"
    return f"constant {name}"


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def find_chains(design, scan_in, scan_out, scan_enable):
    module = design.module
    inputs = module.bits(scan_in)
    outputs = module.bits(scan_out)
    if len(inputs) != len(outputs):
        raise NetlistError(f"{scan_in} has {len(inputs)} bits and {scan_out} {len(outputs)}")
    inputs = {bit_index(bit): bit for bit in inputs}
    outputs = {bit_index(bit): bit for bit in outputs}

    errors = []
    chains = []
    placed = {}
    for index in sorted(outputs):
        start = f"chain {index}"
        try:
            order = []
            hops = []
            driver, inverted, repeaters = design.trace(outputs[index], start)
            hops.append((inverted, repeaters))
            sink = outputs[index]
            while True:
                kind, name, pin = driver
                if kind == "port" and name == inputs[index]:
                    break
                if kind != "cell" or not design.pins[name][0].scan:
                    raise NetlistError(f"{start}: {escaped(sink)} is fed from {describe(driver)}")
                cell, connections = design.pins[name]
                source, state_inverted = cell.polarity.get(pin, (None, False))
                if source != "state":
                    raise NetlistError(f"{start}: {describe(driver)} is not a flip-flop output")
                if name in placed:
                    raise NetlistError(f"{start}: {escaped(name)} is already in chain {placed[name]}")
                placed[name] = index
                order.append(name)
                hops[-1] = (hops[-1][0] ^ state_inverted, hops[-1][1])
                if "SCD" not in connections:
                    raise NetlistError(f"{start}: {escaped(name)} has no scan data input")
                driver, inverted, repeaters = design.trace(connections["SCD"], f"{start} at {escaped(name)}")
                sink = name
                hops.append((inverted, repeaters))
            if not order:
                raise NetlistError(f"{start}: {inputs[index]} reaches {outputs[index]} without a flip-flop")
            order.reverse()
            hops.reverse()
            chains.append(check_chain(design, index, order, hops, scan_enable))
        except NetlistError as error:
            errors.append(str(error))

    unchained = sorted(escaped(name) for name, (cell, _) in design.pins.items() if cell.scan and name not in placed)
    if unchained and not errors:
        errors.append(f"{len(unchained)} scan flip-flops on no chain, such as {', '.join(unchained[:5])}")
    return chains, errors


def check_chain(design, index, order, hops, scan_enable):
    start = f"chain {index}"
    clocks = set()
    gates = {}
    for name in order:
        cell, connections = design.pins[name]
        if "SCE" not in connections:
            raise NetlistError(f"{start}: {escaped(name)} has no scan enable")
        driver, inverted, _ = design.trace(connections["SCE"], f"{start} at {escaped(name)}")
        if driver[:2] != ("port", scan_enable) or inverted:
            raise NetlistError(f"{start}: scan enable of {escaped(name)} comes from {describe(driver)}"
                               + (" inverted" if inverted else ""))
        clock, on_the_way, clock_inverted = design.clock_root(name)
        clocks.add((clock, clock_inverted))
        for gate in on_the_way:
            gates[gate] = gates.get(gate, 0) + 1
    if len(clocks) > 1:
        listed = ", ".join(f"{'inverted ' if inverted else ''}{clock}" for clock, inverted in sorted(clocks))
        raise NetlistError(f"{start}: flip-flops on more than one clock: {listed}")
    (clock, clock_inverted), = clocks
    if clock_inverted:
        raise NetlistError(f"{start}: flip-flops on the falling edge of {clock}")
    inverted = False
    for hop_inverted, _ in hops:
        inverted ^= hop_inverted
    return {
        "index": index,
        "order": order,
        "hops": hops,
        "clock": clock,
        "gates": gates,
        "inverted": inverted,
    }


# Output

def write_order(chains, path):
    lines = []
    for chain in chains:
        gated = ", ".join(f"{count} behind {escaped(gate)}" for gate, count in sorted(chain["gates"].items()))
        lines.append(f"chain {chain['index']} length {len(chain['order'])} clock {chain['clock']}"
                     f" inverted {int(chain['inverted'])}" + (f" gated {gated}" if gated else ""))
        for position, name in enumerate(chain["order"], 1):
            inverted, repeaters = chain["hops"][position - 1]
            way = " ".join(escaped(repeater) for repeater in reversed(repeaters))
            lines.append(f"  {position} {escaped(name)}" + (f" via {way}" if way else "") + (" inverted" if inverted else ""))
        inverted, repeaters = chain["hops"][-1]
        if repeaters or inverted:
            way = " ".join(escaped(repeater) for repeater in reversed(repeaters))
            lines.append(f"  out via {way}" + (" inverted" if inverted else ""))
    Path(path).write_text("\n".join(lines) + "\n")


def write_parameters(chains, path):
    lengths = ", ".join(str(len(chain["order"])) for chain in chains)
    inverted = ", ".join(f"1'b{int(chain['inverted'])}" for chain in chains)
    Path(path).write_text(
        f"localparam int SCAN_CHAINS = {len(chains)};\n"
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam bit SCAN_INVERTED [SCAN_CHAINS] = '{{{inverted}}};\n")


def main():
    arguments = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    arguments.add_argument("netlist")
    arguments.add_argument("--cells", action="append", required=True, help="cell models (Verilog)")
    arguments.add_argument("--top", help="top module; the one that no other instantiates by default")
    arguments.add_argument("--scan-in", default="scan_in")
    arguments.add_argument("--scan-out", default="scan_out")
    arguments.add_argument("--scan-enable", default="scan_en")
    arguments.add_argument("--expect-gate", action="append", default=[],
                           help="a clock gate (instance name prefix) that some chain's flip-flops must sit behind")
    arguments.add_argument("--out", required=True, help="folder for chains.txt and chains.svh")
    options = arguments.parse_args()

    try:
        cells = read_cells(options.cells)
        modules = parse_modules(options.netlist)
        if options.top:
            top = options.top
        else:
            used = {instance[0] for module in modules.values() for instance in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"{options.netlist}: {len(tops)} top modules, give --top")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"{options.netlist}: no module {top}")
        for instance in modules[top].instances:
            if instance[0] in modules:
                raise NetlistError(f"{options.netlist}: hierarchical netlist ({instance[1]} of {instance[0]})")
        design = Design(modules[top], cells)
        for port in (options.scan_in, options.scan_out, options.scan_enable):
            if port not in design.module.directions:
                raise NetlistError(f"{options.netlist}: no port {port}")
        chains, errors = find_chains(design, options.scan_in, options.scan_out, options.scan_enable)
    except NetlistError as error:
        print(f"chains: {error}", file=sys.stderr)
        return 1

    # Expected clock gates
    for expected in options.expect_gate:
        behind = sum(count for chain in chains for gate, count in chain["gates"].items()
                     if escaped(gate).startswith(expected))
        if not behind:
            errors.append(f"no scan flip-flop is clocked through {expected}")

    for chain in chains:
        gated = sum(chain["gates"].values())
        print(f"chain {chain['index']}: {len(chain['order'])} flip-flops on {chain['clock']}, {gated} behind a clock gate,"
              f" {sum(len(hop[1]) for hop in chain['hops'])} buffers and inverters"
              + (", inverted" if chain["inverted"] else ""))
    if design.unknown_masters:
        print(f"chains: cells without a model, not followed: {' '.join(sorted(design.unknown_masters))}")
    plain = sum(1 for cell, _ in design.pins.values() if cell.sequential and not cell.scan and not cell.clock_gate)
    print(f"chains: {sum(len(chain['order']) for chain in chains)} flip-flops on {len(chains)} chains,"
          f" {plain} registers without scan")
    if errors:
        for error in errors:
            print(f"chains: {error}", file=sys.stderr)
        return 1

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_order(chains, out / "chains.txt")
    write_parameters(chains, out / "chains.svh")
    return 0


if __name__ == "__main__":
    sys.exit(main())
