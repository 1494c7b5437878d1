"""ECO logic patch: the base's final netlist against the patched RTL's, as Tcl for the layout."""

import argparse
import collections
import heapq
import random
import re

WIDTH_BLOCK = 512
BLOCKS = 16
WIDTH = WIDTH_BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1
BIASES = (1, 2, 4, 6, 7)  # eighths
NEAR_CONSTANT = WIDTH // 64
SUPPORT_LIMIT = 64


# Liberty: pin directions and output functions of every cell

def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = braced(text, match.end())
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = braced(body, pin.end())
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
        cells[match.group(1)] = (pins, sequential)
    return cells


def braced(text, start):
    depth = 1
    end = start
    while depth:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
        end += 1
    return text[start:end]


def python_function(expression):
    if expression.strip() == "1":
        return "-1"
    return expression.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


# Flat Verilog netlists as written by synthesis and by the layout tool

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return re.sub(r"\s+\[", "[", text)


def bus_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path, liberty):
        text = open(path).read()
        self.liberty = liberty
        self.cells = []
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
                pins[pin.group(1)] = bus_nets(pin.group(2))
            self.cells.append((master, name, pins))
        self.ports = []
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
            name = match.group(4).lstrip("\\")
            if match.group(2) is None:
                self.ports.append((match.group(1), name))
                continue
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports.append((match.group(1), f"{name}[{bit}]"))
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for index, (master, name, pins) in enumerate(self.cells):
            for pin, nets in pins.items():
                for net in nets:
                    if self.is_output(master, pin):
                        self.driver[net] = (index, pin)
                    else:
                        self.loads[net].append((index, pin))

    def is_output(self, master, pin):
        if master.startswith("RM_"):
            return pin.endswith("DOUT")
        return self.liberty[master][0][pin][0] == "output"

    def is_sequential(self, index):
        master = self.cells[index][0]
        return master.startswith("RM_") or self.liberty[master][1]

    def key(self, index):
        return self.cells[index][1].split("$")[0]

    def inputs(self, index):
        master, _, pins = self.cells[index]
        return [pin for pin in pins if not self.is_output(master, pin)]

    def function(self, index):
        master, _, pins = self.cells[index]
        for pin in pins:
            if self.is_output(master, pin):
                return pin, self.liberty[master][0][pin][1]
        return None, None


# Random values, biased block by block so that wide conditions (a counter at its last value) occur

class Stimulus:
    def __init__(self, seed, pinned=()):
        self.random = random.Random(seed)
        self.values = {}
        self.pinned = list(pinned)  # vectors that earlier rounds found wrong, first in every set

    def __call__(self, key):
        if key not in self.values:
            value = 0
            for block in range(BLOCKS):
                bias = self.random.choice(BIASES)
                bits = self.biased(bias)
                value |= bits << (block * WIDTH_BLOCK)
            for bit, assignment in enumerate(self.pinned):
                if key in assignment:
                    value = (value & ~(1 << bit)) | (assignment[key] << bit)
            self.values[key] = value
        return self.values[key]

    def biased(self, eighths):
        draw = [self.random.getrandbits(WIDTH_BLOCK) for _ in range(3)]
        return {1: draw[0] & draw[1] & draw[2], 2: draw[0] & draw[1], 4: draw[0],
                6: draw[0] | draw[1], 7: draw[0] | draw[1] | draw[2]}[eighths]


class Simulation:
    """Values of the nets of a netlist in functional mode, each worked out when first asked for"""

    def __init__(self, netlist, stimulus, constants, mask=MASK):
        self.netlist = netlist
        self.stimulus = stimulus
        self.mask = mask
        self.value = {"1'b1": mask, "1'b0": 0}
        self.compiled = {}
        for direction, port in netlist.ports:
            if direction == "input":
                self.value[port] = constants[port] if port in constants else stimulus(("port", port))

    def cut(self, index, pin, net):
        """Value of an output of a register or SRAM, which the stimulus gives"""
        master, _, pins = self.netlist.cells[index]
        nets = pins[pin]
        if master.startswith("RM_"):
            return self.stimulus(("macro", self.netlist.key(index), pin, len(nets) - 1 - nets.index(net)))
        if pin == "Q":
            return self.stimulus(("register", self.netlist.key(index)))
        if pin == "Q_N":
            return self.mask ^ self.stimulus(("register", self.netlist.key(index)))
        return self.stimulus(("other", self.netlist.key(index), pin))

    def evaluate_cell(self, index):
        netlist = self.netlist
        pin, function = netlist.function(index)
        master, _, pins = netlist.cells[index]
        if (master, pin) not in self.compiled:
            self.compiled[(master, pin)] = compile(python_function(function), master, "eval")
        scope = {input_pin: self.get(pins[input_pin][0]) for input_pin in netlist.inputs(index)}
        return eval(self.compiled[(master, pin)], {}, scope) & self.mask

    def get(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.value[current] = 0
                stack.pop()
                continue
            index, pin = driver
            if self.netlist.is_sequential(index):
                self.value[current] = self.cut(index, pin, current) & self.mask
                stack.pop()
                continue
            _, _, pins = self.netlist.cells[index]
            missing = [pins[pin][0] for pin in self.netlist.inputs(index) if pins[pin][0] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            self.value[current] = self.evaluate_cell(index)
            stack.pop()
        return self.value[net]


def endpoints(netlist):
    """Every compared input of a register, clock gate or SRAM, and every output port"""
    found = {}
    for index, (master, name, pins) in enumerate(netlist.cells):
        if master.startswith("RM_"):
            for pin, nets in pins.items():
                if netlist.is_output(master, pin) or pin.endswith("CLK"):
                    continue
                for bit, net in enumerate(nets):
                    found[("macro", netlist.key(index), pin, len(nets) - 1 - bit)] = (index, pin, bit)
        elif netlist.is_sequential(index):
            for pin in ("D", "RESET_B", "SET_B", "GATE"):
                if pin in pins:
                    found[("register", netlist.key(index), pin)] = (index, pin, 0)
    for direction, port in netlist.ports:
        if direction == "output":
            found[("port", port)] = (None, port, 0)
    return found


def endpoint_net(netlist, where):
    index, pin, bit = where
    if index is None:
        return pin
    return netlist.cells[index][2][pin][bit]


def describe(key):
    return "/".join(str(part) for part in key[1:])


# The patch

class Context:
    """One set of random values: both netlists simulated, and the endpoints' values in each"""

    def __init__(self, patch, stimulus, constants):
        self.sim = Simulation(patch.base, stimulus, constants)
        self.eco_sim = Simulation(patch.eco, stimulus, constants)
        for net in list(patch.base.driver) + list(patch.base.loads):
            self.sim.get(net)
        self.target = {key: self.eco_sim.get(endpoint_net(patch.eco, patch.eco_ends[key])) for key in patch.compared}
        self.current = {key: self.sim.get(endpoint_net(patch.base, patch.base_ends[key])) for key in patch.compared}
        self.hold = {hold: self.eco_sim.get(net) for hold, net in patch.holds.items()}
        self.override = {}

    def mismatch(self, key, value=None):
        value = self.current[key] if value is None else value
        return (value ^ self.target[key]).bit_count()

    def pin_value(self, base, index, pin):
        if (index, pin) in self.override:
            return self.override[(index, pin)]
        return self.sim.value[base.cells[index][2][pin][0]]

    def forced(self, base, forcing):
        """forcing: ((cell index, pin, hold, constant), ...) -> {(cell index, pin): value}"""
        values = {}
        for index, pin, hold, constant in forcing:
            old = self.pin_value(base, index, pin)
            hold_value = self.hold[hold]
            values[(index, pin)] = (old | hold_value) if constant else (old & ~hold_value & MASK)
        return values


class Patch:
    def __init__(self, base, eco, holds, skip_ports, seed, constants, pinned):
        self.base = base
        self.eco = eco
        self.holds = holds  # new flip-flop key -> its Q net in the new netlist
        self.cells = []     # (name, master, {pin: net}, near)
        self.moves = []     # (cell, pin, net)
        self.count = 0
        self.base_ends = endpoints(base)
        self.eco_ends = endpoints(eco)
        self.compared = [key for key in self.base_ends if key in self.eco_ends
                         and not (key[0] == "port" and any(re.fullmatch(p, key[1]) for p in skip_ports))]
        self.ends_at = collections.defaultdict(list)
        for key in self.compared:
            index, pin, bit = self.base_ends[key]
            self.ends_at[(index, pin, bit) if index is not None else ("port", pin)].append(key)
        # Candidates are scored on the first set of values and confirmed on the second
        self.contexts = [Context(self, Stimulus(seed, pinned), constants),
                         Context(self, Stimulus(seed + 500, pinned), constants)]
        self.level = self.levels()
        self.partners = self.partner_signals()
        self.on_scan_path = self.scan_path_cells()

    def scan_path_cells(self):
        """Combinational cells that reach a scan data pin or a scan output: forcing one of their
        inputs would put a new flip-flop into a chain in shift mode"""
        frontier = [nets[0] for master, _, pins in self.base.cells for pin, nets in pins.items()
                    if pin == "SCD" and nets]
        frontier += [name for direction, name in self.base.ports
                     if direction == "output" and re.fullmatch(r"scan_out\[\d+\]", name)]
        found = set()
        while frontier:
            following = []
            for net in frontier:
                driver = self.base.driver.get(net)
                if driver is None or self.base.is_sequential(driver[0]) or driver[0] in found:
                    continue
                found.add(driver[0])
                following.extend(self.base.cells[driver[0]][2][pin][0] for pin in self.base.inputs(driver[0])
                                 if self.base.cells[driver[0]][2][pin])
            frontier = following
        print(f"eco_plan: {len(found)} cells on the scan paths are never forced")
        return found

    def partner_signals(self):
        """Signals that the new netlist combines with each new flip-flop in its first cells"""
        context = self.contexts[0]
        partners = {}
        for hold, net in self.holds.items():
            found = set()
            for index, pin in self.eco.loads.get(net, []):
                if self.eco.is_sequential(index):
                    continue
                for other in self.eco.inputs(index):
                    other_net = self.eco.cells[index][2][other][0]
                    if other_net == net:
                        continue
                    value = context.eco_sim.get(other_net)
                    found.add(min(value, ~value & MASK))
            partners[hold] = found
        return partners

    def levels(self):
        level = {}
        for net in list(self.base.driver):
            self.net_level(net, level)
        return level

    def net_level(self, net, level):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            driver = self.base.driver.get(current)
            if driver is None or self.base.is_sequential(driver[0]):
                level[current] = 0
                stack.pop()
                continue
            index = driver[0]
            pins = self.base.cells[index][2]
            inputs = [pins[pin][0] for pin in self.base.inputs(index)]
            missing = [net for net in inputs if net not in level]
            if missing:
                stack.extend(missing)
                continue
            level[current] = 1 + max([level[net] for net in inputs] or [0])
            stack.pop()

    def new_net(self):
        self.count += 1
        return f"eco_net_{self.count}"

    def new_cell(self, kind, master, pins, near):
        self.count += 1
        name = f"eco_{kind}_{self.count}"
        self.cells.append((name, master, pins, near))
        return name

    def wrong(self, context=None):
        context = context or self.contexts[0]
        return [key for key in self.compared if context.current[key] != context.target[key]]

    # Effect of new pin values on the endpoints: the fan-out is evaluated again, level by level

    def propagate(self, context, forced):
        """forced: {(cell index, pin): value}. Returns the changed nets and endpoints."""
        base = self.base
        pin_value = dict(context.override)
        pin_value.update(forced)
        changed = {}
        results = {}
        heap = []
        queued = set()
        values = context.sim.value

        def value_of(index, pin):
            if (index, pin) in pin_value:
                return pin_value[(index, pin)]
            net = base.cells[index][2][pin][0]
            return changed[net] if net in changed else values[net]

        def queue(index):
            if base.is_sequential(index):
                for pin, nets in base.cells[index][2].items():
                    for bit, net in enumerate(nets):
                        for key in self.ends_at.get((index, pin, bit), []):
                            if (index, pin) in pin_value and len(nets) == 1:
                                results[key] = pin_value[(index, pin)]
                            else:
                                results[key] = changed[net] if net in changed else values[net]
                return
            if index not in queued:
                queued.add(index)
                output = base.function(index)[0]
                heapq.heappush(heap, (self.level[base.cells[index][2][output][0]], index))

        for index, _ in forced:
            queue(index)
        while heap:
            _, index = heapq.heappop(heap)
            output, function = base.function(index)
            master, _, pins = base.cells[index]
            compiled = context.sim.compiled.get((master, output))
            if compiled is None:
                compiled = context.sim.compiled[(master, output)] = compile(python_function(function), master, "eval")
            value = eval(compiled, {}, {pin: value_of(index, pin) for pin in base.inputs(index)}) & MASK
            net = pins[output][0]
            if value == changed.get(net, values[net]):
                continue
            changed[net] = value
            for load, _ in base.loads.get(net, []):
                queue(load)
            for key in self.ends_at.get(("port", net), []):
                results[key] = value
        return changed, results

    def score(self, context, forcing):
        _, results = self.propagate(context, context.forced(self.base, forcing))
        fixed = []
        reduction = 0
        for key, value in results.items():
            before = context.mismatch(key)
            after = context.mismatch(key, value)
            if after > before:
                return None
            reduction += before - after
            if before and not after:
                fixed.append(key)
        return fixed, reduction

    def is_partner(self, context, index, pin, hold):
        value = context.pin_value(self.base, index, pin)
        return min(value, ~value & MASK) in self.partners[hold]

    def accept(self, forcing):
        for context in self.contexts:
            forced = context.forced(self.base, forcing)
            changed, results = self.propagate(context, forced)
            context.override.update(forced)
            context.sim.value.update(changed)
            context.current.update(results)

    # Rectification by forced pins

    def fan_in(self, keys, depth):
        """Cells within depth of the given endpoints, nearest first, with the endpoints' own pins"""
        cells = []
        seen = set()
        frontier = []
        for key in keys:
            index, pin, bit = self.base_ends[key]
            if index is None:
                frontier.append(pin)
                continue
            if len(self.base.cells[index][2][pin]) == 1 and (index, pin) not in cells:
                cells.append((index, pin))
            frontier.append(self.base.cells[index][2][pin][bit])
        for _ in range(depth):
            following = []
            for net in frontier:
                driver = self.base.driver.get(net)
                if driver is None or self.base.is_sequential(driver[0]) or driver[0] in seen:
                    continue
                seen.add(driver[0])
                cells.append((driver[0], None))
                for pin in self.base.inputs(driver[0]):
                    following.append(self.base.cells[driver[0]][2][pin][0])
            frontier = following
        return cells

    def candidates(self, keys, depth):
        """Forcings to try: one pin at a time, and all pins of a cell that carry one signal"""
        context = self.contexts[0]
        for index, pin in self.fan_in(keys, depth):
            if index in self.on_scan_path:
                continue
            if pin is not None:
                pins = [pin]
            else:
                pins = [pin for pin in self.base.inputs(index) if len(self.base.cells[index][2][pin]) == 1]
            pins = [pin for pin in pins if (index, pin) not in context.override]
            signals = collections.defaultdict(list)
            for pin in pins:
                value = context.pin_value(self.base, index, pin)
                if value in (0, MASK):
                    continue
                canonical = min(value, ~value & MASK)
                signals[canonical].append((pin, value == canonical))
            for hold in self.holds:
                for constant in (0, 1):
                    for pin in pins:
                        yield ((index, pin, hold, constant),)
                    for group in signals.values():
                        if len(group) > 1:
                            yield tuple((index, pin, hold, constant if same else 1 - constant) for pin, same in group)

    def rectify(self, depth):
        # We look for input pins that, held at 0 or 1 while a new flip-flop is set, make endpoints
        # equal to the new netlist's; each becomes an AND or an OR with that flip-flop. Pins that
        # carry what the new netlist combines with the flip-flop go first, since a pin deep in other
        # logic can match on random values by chance.
        chosen = []
        train, check = self.contexts
        while True:
            wrong = self.wrong()
            if not wrong:
                break
            scored = []
            for forcing in self.candidates(wrong, depth):
                result = self.score(train, forcing)
                if result and result[0]:
                    partner = all(self.is_partner(train, index, pin, hold) for index, pin, hold, _ in forcing)
                    scored.append(((partner, len(result[0]), result[1], -len(forcing)), forcing, result[0]))
            scored.sort(key=lambda item: item[0], reverse=True)
            accepted = None
            for score, forcing, fixed in scored:
                confirmed = self.score(check, forcing)
                if confirmed is None:
                    continue
                _, results = self.propagate(check, check.forced(self.base, forcing))
                if any(check.mismatch(key, results.get(key)) for key in fixed if key in results):
                    continue
                accepted = (score, forcing)
                break
            if accepted is None:
                break
            self.accept(accepted[1])
            chosen.extend(accepted[1])
            names = ", ".join(f"{self.base.cells[index][1]}/{pin}" for index, pin, _, _ in accepted[1])
            print(f"eco_plan: force {names} while {accepted[1][0][2]} is set, {accepted[0][1]} endpoints mended")
        return chosen

    # Hold multiplexers: D takes Q where a new flip-flop and an existing net are both set

    def hold_selects(self, keys):
        options = {}
        for key in keys:
            if key[0] != "register" or key[2] != "D":
                continue
            found = None
            for context in self.contexts:
                here = set(self.selects_for(context, key))
                found = here if found is None else found & here
            # A select may only read what the endpoint reads in the new netlist
            reads = inputs_of(self.eco, endpoint_net(self.eco, self.eco_ends[key]), SUPPORT_LIMIT)
            found = {choice for choice in found or () if choice[1] == "1'b1" or
                     (reads is not None and (inputs_of(self.base, choice[1], SUPPORT_LIMIT) or {None}) <= reads)}
            if found:
                options[key] = found
        return options

    def selects_for(self, context, key):
        index, pin, bit = self.base_ends[key]
        q_value = context.sim.value[self.base.cells[index][2]["Q"][0]]
        difference = context.current[key] ^ context.target[key]
        for hold, hold_value in context.hold.items():
            must = hold_value & difference
            must_not = hold_value & (q_value ^ context.target[key])
            if must & must_not or difference & ~hold_value & MASK:
                continue
            if not must_not:
                yield (hold, "1'b1", False)
            for net, value in context.sim.value.items():
                if net.startswith("1'b") or net not in self.base.driver:
                    continue
                if not must & ~value and not must_not & value:
                    yield (hold, net, False)
                if not must & value and not must_not & ~value & MASK:
                    yield (hold, net, True)


def copy_cone(patch, eco, net, equivalent, copied, new_registers):
    """The new netlist's logic behind net, down to nets that the base already has: nets with the same
    values on both sets and the same registers, ports and SRAM outputs behind them"""
    if net in copied:
        return copied[net]
    if net in new_registers:
        return new_registers[net]
    driver = eco.driver.get(net)
    if driver is not None and eco.cells[driver[0]][0] in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "1'b1" if eco.cells[driver[0]][0] == "sg13g2_tiehi" else "1'b0"
    inputs = inputs_of(eco, net, SUPPORT_LIMIT)
    for candidate in equivalent.get(net, []):
        if inputs is not None and inputs_of(patch.base, candidate, SUPPORT_LIMIT) == inputs:
            copied[net] = candidate
            return candidate
    if driver is None or eco.is_sequential(driver[0]):
        raise SystemExit(f"eco_plan: {net} of the new netlist has no counterpart in the base")
    index, output = driver
    master, name, pins = eco.cells[index]
    connections = {}
    for pin in eco.inputs(index):
        connections[pin] = copy_cone(patch, eco, pins[pin][0], equivalent, copied, new_registers)
    out = patch.new_net()
    connections[output] = out
    patch.new_cell("logic", master, connections, "")
    copied[net] = out
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("liberty")
    parser.add_argument("plan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=14)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--exact-inputs", type=int, default=20)
    parser.add_argument("--constant", action="append", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--skip-port", action="append", default=[r"scan_out\[\d+\]"])
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    base = Netlist(args.base, liberty)
    eco = Netlist(args.eco, liberty)
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = MASK if int(value) else 0

    # New flip-flops: registers of the new netlist that the base lacks
    base_registers = {base.key(i) for i in range(len(base.cells)) if base.is_sequential(i)}
    new_flops = [i for i in range(len(eco.cells)) if eco.is_sequential(i) and eco.key(i) not in base_registers]
    if not new_flops:
        raise SystemExit("eco_plan: the new netlist has no register that the base lacks")
    holds = {}
    for index in new_flops:
        master, name, pins = eco.cells[index]
        if master.startswith("RM_") or "Q" not in pins:
            raise SystemExit(f"eco_plan: new cell {name} ({master}) is no plain flip-flop")
        holds[eco.key(index)] = pins["Q"][0]
    print(f"eco_plan: new flip-flops {', '.join(sorted(holds))}")

    # Rounds: a plan from random values, then an exhaustive check of every endpoint with few inputs;
    # the values on which a plan fails go into the next round's values
    pinned = []
    for round_number in range(1, args.rounds + 1):
        patch, flops = make_plan(args, base, eco, holds, new_flops, constants, pinned)
        patched = patched_netlist(liberty, base, patch, flops)
        failures = compare(args, patched, eco, holds, constants)
        print(f"eco_plan: round {round_number}, {len(failures)} endpoints differ")
        if not failures:
            break
        for key, assignment in failures[:20]:
            print(f"eco_plan: differs at {describe(key)}")
        pinned.extend(assignment for _, assignment in failures)
    else:
        raise SystemExit(f"eco_plan: the patched base still differs from the new netlist after {args.rounds} rounds")

    with open(args.plan, "w") as out:
        out.write("# Generated by flow/eco_plan.py from the base's final netlist and the patched RTL's netlist\n")
        for name, master, connections in flops:
            out.write(f"eco_flop {{{name}}} {master} {tcl_dict(connections)}\n")
        for name, master, pins, near in patch.cells:
            out.write(f"eco_cell {name} {master} {tcl_dict(pins)} {{{near}}}\n")
        for cell, pin, net in patch.moves:
            out.write(f"eco_move {{{cell}}} {pin} {{{net}}}\n")
    kinds = collections.Counter(cell[0].split("_")[1] for cell in patch.cells)
    print(f"eco_plan: {len(flops)} flip-flops, {len(patch.cells)} cells ({dict(kinds)}), {len(patch.moves)} pins moved")


def make_plan(args, base, eco, holds, new_flops, constants, pinned):
    patch = Patch(base, eco, holds, args.skip_port, args.seed, constants, pinned)
    for context in patch.contexts:
        hold_free = MASK
        for value in context.hold.values():
            hold_free &= ~value
        for key in patch.compared:
            if (context.current[key] ^ context.target[key]) & hold_free:
                raise SystemExit(f"eco_plan: {describe(key)} differs with every new flip-flop clear")
    print(f"eco_plan: {len(patch.compared)} endpoints compared, {len(patch.wrong())} differ")

    chosen = patch.rectify(args.depth)
    print(f"eco_plan: {len(chosen)} pins forced")

    # Hold multiplexers for what is left, one select per flip-flop and net
    remaining = patch.wrong()
    selects = patch.hold_selects(remaining)
    unmended = [key for key in remaining if key not in selects]
    if unmended:
        for key in unmended[:20]:
            print(f"eco_plan: no patch for {describe(key)}")
        raise SystemExit(f"eco_plan: {len(unmended)} endpoints without a patch")
    muxes = {}
    while selects:
        tally = collections.Counter(choice for options in selects.values() for choice in options)
        choice = max(tally, key=lambda item: (tally[item], item[1] == "1'b1", item[1]))
        for key in [key for key, options in selects.items() if choice in options]:
            muxes[key] = choice
            del selects[key]
    print(f"eco_plan: {len(muxes)} hold multiplexers")

    # Netlist edits. Forced pins of one cell, net, flip-flop and constant share a gate, which stands
    # beside that cell, so that the forced net keeps its wires and the gate drives a short one.
    groups = collections.defaultdict(list)
    for index, pin, hold, constant in chosen:
        net = base.cells[index][2][pin][0]
        groups[(net, hold, constant, index)].append((index, pin))
    hold_nets = {hold: f"{hold}" for hold in holds}
    for (net, hold, constant, _), pins in sorted(groups.items()):
        out = patch.new_net()
        if constant:
            cell = patch.new_cell("hold", "sg13g2_or2_1", {"A": net, "B": hold_nets[hold], "X": out}, base.cells[pins[0][0]][1])
        else:
            cell = patch.new_cell("hold", "sg13g2_nor2b_1", {"A": hold_nets[hold], "B_N": net, "Y": out}, base.cells[pins[0][0]][1])
        for index, pin in pins:
            patch.moves.append((base.cells[index][1], pin, out))
    moved = {(cell, pin): net for cell, pin, net in patch.moves}
    select_nets = {}
    for key, (hold, net, inverted) in sorted(muxes.items()):
        if (hold, net, inverted) not in select_nets:
            out = patch.new_net()
            index = patch.base_ends[key][0]
            if net == "1'b1":
                select_nets[(hold, net, inverted)] = hold_nets[hold]
            elif inverted:
                patch.new_cell("select", "sg13g2_nor2b_1", {"A": net, "B_N": hold_nets[hold], "Y": out}, "")
                select_nets[(hold, net, inverted)] = out
            else:
                patch.new_cell("select", "sg13g2_and2_1", {"A": net, "B": hold_nets[hold], "X": out}, "")
                select_nets[(hold, net, inverted)] = out
        index, pin, bit = patch.base_ends[key]
        name = base.cells[index][1]
        pins = base.cells[index][2]
        out = patch.new_net()
        data = moved.get((name, "D"), pins["D"][0])
        patch.moves = [move for move in patch.moves if move[:2] != (name, "D")]
        patch.new_cell("mux", "sg13g2_mux2_1", {"A0": data, "A1": pins["Q"][0],
                                                 "S": select_nets[(hold, net, inverted)], "X": out}, name)
        patch.moves.append((name, "D", out))

    # The new flip-flops' next state, with every net that the base has taken from it: registers by
    # name, other nets by equal values in both sets. Nets that are nearly constant on random values
    # tell little, so their cells are copied instead.
    base_registers = {}
    for index, (master, name, pins) in enumerate(base.cells):
        if base.is_sequential(index) and "Q" in pins:
            base_registers[base.key(index)] = pins["Q"][0]
    first, second = patch.contexts
    base_by_value = collections.defaultdict(list)
    for net in base.driver:
        value = first.sim.value[net]
        if NEAR_CONSTANT <= value.bit_count() <= WIDTH - NEAR_CONSTANT:
            base_by_value[(value, second.sim.value[net])].append(net)
    equivalent = {}
    for index, (master, name, pins) in enumerate(eco.cells):
        if eco.is_sequential(index) and "Q" in pins and eco.key(index) in base_registers:
            equivalent[pins["Q"][0]] = [base_registers[eco.key(index)]]
    for net in eco.driver:
        if net in holds.values() or net in equivalent:
            continue
        value = (first.eco_sim.get(net), second.eco_sim.get(net))
        if value in base_by_value:
            equivalent[net] = base_by_value[value]
    for direction, port in eco.ports:
        if direction == "input":
            equivalent[port] = [port]
    copied = {}
    new_registers = {q: q for q in holds.values()}
    flops = []
    for index in new_flops:
        master, name, pins = eco.cells[index]
        connections = {}
        for pin in eco.inputs(index):
            if pin == "CLK":
                continue
            connections[pin] = copy_cone(patch, eco, pins[pin][0], equivalent, copied, new_registers)
        connections["Q"] = pins["Q"][0]
        flops.append((name, master, connections))

    return patch, flops


def tcl_dict(pins):
    return "{" + " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items())) + "}"


def patched_netlist(liberty, base, patch, flops):
    """A copy of the base netlist with the plan applied"""
    cells = [list(cell) for cell in base.cells]
    position = {cell[1]: index for index, cell in enumerate(cells)}
    for cell, pin, net in patch.moves:
        master, name, pins = cells[position[cell]]
        pins = dict(pins)
        pins[pin] = [net]
        cells[position[cell]] = [master, name, pins]
    for name, master, pins, near in patch.cells:
        cells.append([master, name, {pin: [net] for pin, net in pins.items()}])
    for name, master, connections in flops:
        cells.append([master, name, {pin: [net] for pin, net in connections.items()}])
    patched = Netlist.__new__(Netlist)
    patched.liberty = liberty
    patched.cells = [tuple(cell) for cell in cells]
    patched.ports = base.ports
    patched.driver = {}
    patched.loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(patched.cells):
        for pin, nets in pins.items():
            for net in nets:
                if patched.is_output(master, pin):
                    patched.driver[net] = (index, pin)
                else:
                    patched.loads[net].append((index, pin))
    return patched


def compare(args, patched, eco, holds, constants):
    """Endpoints where the patched base and the new netlist differ, each with values that show it:
    every endpoint on fresh random values, and those with few inputs on all their input values"""
    failures = []
    stimulus = Stimulus(args.seed + 1000)
    patched_sim = Simulation(patched, stimulus, constants)
    eco_sim = Simulation(eco, stimulus, constants)
    patched_ends = endpoints(patched)
    eco_ends = endpoints(eco)
    keys = [key for key in eco_ends
            if not (key[0] == "port" and any(re.fullmatch(p, key[1]) for p in args.skip_port))]
    for key in keys:
        if key not in patched_ends:
            raise SystemExit(f"eco_plan: the patched base lacks the endpoint {describe(key)}")
        difference = patched_sim.get(endpoint_net(patched, patched_ends[key])) ^ eco_sim.get(endpoint_net(eco, eco_ends[key]))
        if difference:
            vector = (difference & -difference).bit_length() - 1
            inputs = inputs_of(patched, endpoint_net(patched, patched_ends[key]), None) | \
                inputs_of(eco, endpoint_net(eco, eco_ends[key]), None)
            failures.append((key, {item: (stimulus(item) >> vector) & 1 for item in inputs}))
    if failures:
        return failures

    # Exhaustive: endpoints behind a new flip-flop in either netlist, in groups of few inputs
    new_nets = list(holds.values())
    for master, name, pins in patched.cells:
        if name.startswith("eco_") or name.split("$")[0] in holds:
            new_nets.extend(net for pin, nets in pins.items() if patched.is_output(master, pin) for net in nets)
    behind = fan_out_endpoints(patched, patched_ends, new_nets) | fan_out_endpoints(eco, eco_ends, holds.values())
    for key in eco_ends:
        if key[0] == "register" and key[1] in holds:
            behind.add(key)
    groups = []
    limit = args.exact_inputs
    large = 0
    for key in sorted(behind & set(keys)):
        inputs = inputs_of(patched, endpoint_net(patched, patched_ends[key]), limit)
        if inputs is not None:
            more = inputs_of(eco, endpoint_net(eco, eco_ends[key]), limit)
            inputs = None if more is None else inputs | more
        if inputs is None or len(inputs) > limit:
            large += 1
            continue
        for group in groups:
            if len(group[0] | inputs) <= limit:
                group[0] |= inputs
                group[1].append(key)
                break
        else:
            groups.append([set(inputs), [key]])
    checked = 0
    for inputs, members in groups:
        order = sorted(inputs, key=repr)
        width = 1 << len(order)
        mask = (1 << width) - 1
        patterns = {item: exhaustive_pattern(position, width) for position, item in enumerate(order)}

        def values(item):
            return patterns.get(item, 0)
        patched_sim = Simulation(patched, values, {port: (mask if value else 0) for port, value in constants.items()}, mask)
        eco_sim = Simulation(eco, values, {port: (mask if value else 0) for port, value in constants.items()}, mask)
        for key in members:
            difference = patched_sim.get(endpoint_net(patched, patched_ends[key])) ^ eco_sim.get(endpoint_net(eco, eco_ends[key]))
            checked += 1
            if difference:
                vector = (difference & -difference).bit_length() - 1
                failures.append((key, {item: (vector >> position) & 1 for position, item in enumerate(order)}))
    print(f"eco_plan: {len(keys)} endpoints equal on {WIDTH} random values; of {len(behind)} behind a new flip-flop, "
          f"{checked} checked on all values of their inputs, {large} with over {limit} inputs on random values only")
    return failures


def exhaustive_pattern(position, width):
    """Bit v of the value is bit position of v, for v below width"""
    half = 1 << position
    unit = ((1 << half) - 1) << half
    period = half << 1
    return unit * (((1 << width) - 1) // ((1 << period) - 1))


def inputs_of(netlist, net, limit):
    """Registers, SRAM outputs and ports behind a net, or None past the limit"""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            if any(port == current for direction, port in netlist.ports if direction == "input"):
                found.add(("port", current))
            continue
        index, pin = driver
        if netlist.is_sequential(index):
            master, _, pins = netlist.cells[index]
            if master.startswith("RM_"):
                found.add(("macro", netlist.key(index), pin, len(pins[pin]) - 1 - pins[pin].index(current)))
            elif pin in ("Q", "Q_N"):
                found.add(("register", netlist.key(index)))
            else:
                found.add(("other", netlist.key(index), pin))
        else:
            pins = netlist.cells[index][2]
            stack.extend(pins[input_pin][0] for input_pin in netlist.inputs(index))
        if limit is not None and len(found) > limit:
            return None
    return found


def fan_out_endpoints(netlist, ends, nets):
    """Endpoints that the given nets reach through logic"""
    by_pin = collections.defaultdict(list)
    for key, (index, pin, bit) in ends.items():
        by_pin[(index, pin)].append(key)
    reached = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in netlist.loads.get(net, []):
            if netlist.is_sequential(index):
                reached.update(by_pin.get((index, pin), []))
                continue
            output = netlist.function(index)[0]
            stack.append(netlist.cells[index][2][output][0])
        for direction, port in netlist.ports:
            if direction == "output" and port == net:
                reached.add(("port", port))
    return reached


if __name__ == "__main__":
    main()
