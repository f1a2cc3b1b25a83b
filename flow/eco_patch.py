#!/usr/bin/env python3
# Gate-level ECO patch from a new synthesis

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFFHQN|SDFH)x")
GATE = re.compile(r"^ICGx")
TIE = re.compile(r"^TIE(LO|HI)x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")


def log(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            inner = expression()
            take()
            return f"({inner})"
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"[{token}]"

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "&".join(terms)

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "^".join(f"({term})" for term in terms)

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return "|".join(f"({term})" for term in terms)

    return expression()


def read_liberty(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin, direction = match.group(1), None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and pin and direction == "output":
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


# Netlists from Yosys JSON

class Netlist:
    def __init__(self, path, separator):
        with open(path) as file:
            module = json.load(file)["modules"]["kvg_top"]
        self.separator = separator
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.ports[self.bit_name(name, index, len(port["bits"]), port)] = (port["direction"], bit)
        self.cells = {}
        for name, cell in module["cells"].items():
            if cell["type"].startswith("$"):
                continue
            self.cells[name] = (cell["type"], cell["connections"], cell.get("port_directions", {}))
        self.by_name = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.by_name[self.bit_name(name, index, len(net["bits"]), net)] = bit
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1]["hide_name"]):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = self.bit_name(name, index, len(net["bits"]), net)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins, directions) in self.cells.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = (name, pin, index if len(bits) > 1 else None)
                    if directions.get(pin) == "output":
                        self.driver[bit] = key
                    else:
                        self.loads[bit].append(key)
        for name, (direction, bit) in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", name, None)

    @staticmethod
    def bit_name(name, index, width, net):
        if width == 1 and "offset" not in net:
            return name
        offset = net.get("offset", 0)
        return f"{name}[{width - 1 - index + offset if net.get('upto') else index + offset}]"

    def unit(self, cell):
        head, _, tail = cell.partition(self.separator)
        return head if tail else ""


def pin_key(pin, index):
    return pin if index is None else f"{pin}[{index}]"


class Simulator:
    # Compiles the combinational cells into one function over a list of bit values
    def __init__(self, netlist, functions, lanes):
        self.netlist = netlist
        self.mask = (1 << lanes) - 1
        self.flops = [name for name, cell in netlist.cells.items() if FLOP.match(cell[0])]
        self.gates = [name for name, cell in netlist.cells.items() if GATE.match(cell[0])]
        self.macros = [name for name, cell in netlist.cells.items() if cell[0] not in functions
                       and not FLOP.match(cell[0]) and not GATE.match(cell[0])]
        size = 2 + max([bit for bits in (p[1] for p in netlist.ports.values()) for bit in [bits]] +
                       [bit for cell in netlist.cells.values() for bits in cell[1].values() for bit in bits
                        if isinstance(bit, int)])
        self.size = size
        combinational = [name for name, cell in netlist.cells.items() if cell[0] in functions
                         and not FLOP.match(cell[0]) and not GATE.match(cell[0])]
        order = self.sort(combinational)
        lines = []
        for name in order:
            master, pins, directions = netlist.cells[name]
            for pin, expression in functions[master].items():
                for out in pins.get(pin, []):
                    text = re.sub(r"\[(\w+)\]", lambda m: self.ref(pins.get(m.group(1), ["0"])[0]), expression)
                    lines.append((out, text))
        self.lines = lines
        source = "def run(v,M):\n " + "\n ".join([f"v[{out}]={text}" for out, text in lines] or ["pass"]) + "\n"
        scope = {}
        exec(compile(source, f"<{id(self)}>", "exec"), scope)
        self.run = scope["run"]

    def run_forced(self, v, M, forced):
        # Run with some nets forced, keeping what their own drivers give in the returned dict
        body = []
        for out, text in self.lines:
            if out in forced:
                body.append(f"c[{out}]={text}")
                body.append(f"v[{out}]=f[{out}]")
            else:
                body.append(f"v[{out}]={text}")
        scope = {}
        exec(compile("def run(v,M,f,c):\n " + "\n ".join(body or ["pass"]) + "\n", "<forced>", "exec"), scope)
        computed = {}
        scope["run"](v, M, forced, computed)
        return computed

    @staticmethod
    def ref(bit):
        if bit == "0" or bit == "x" or bit == "z":
            return "0"
        if bit == "1":
            return "M"
        return f"v[{bit}]"

    def sort(self, cells):
        netlist = self.netlist
        pending = {}
        waiting = defaultdict(list)
        ready = []
        produced = {}
        for name in cells:
            produced_bits = [bit for pin, bits in netlist.cells[name][1].items()
                             if netlist.cells[name][2].get(pin) == "output" for bit in bits]
            for bit in produced_bits:
                produced[bit] = name
        for name in cells:
            inputs = {bit for pin, bits in netlist.cells[name][1].items()
                      if netlist.cells[name][2].get(pin) != "output" for bit in bits
                      if isinstance(bit, int) and bit in produced}
            pending[name] = len(inputs)
            for bit in inputs:
                waiting[produced[bit]].append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for follower in waiting[name]:
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(order) != len(cells):
            sys.exit(f"eco_patch: combinational loop, {len(cells) - len(order)} cells unsorted")
        return order

    def bit(self, cell, pin):
        bits = self.netlist.cells[cell][1].get(pin, ["0"])
        return bits[0]

    def clock_enable(self, flop):
        # Walk the clock net back through buffers to the port or to a clock gate
        bit = self.bit(flop, "CLK")
        for _ in range(64):
            driver = self.netlist.driver.get(bit)
            if driver is None or driver[0] == "port":
                return None
            master = self.netlist.cells[driver[0]][0]
            if GATE.match(master):
                return driver[0]
            if BUFFER.match(master):
                bit = self.bit(driver[0], "A")
                continue
            return None
        return None


def random_values(generator, lanes, biased):
    # A third of the lanes at one in two, a third mostly low, a third mostly high
    if not biased:
        return generator.getrandbits(lanes)
    third = lanes // 3
    plain = generator.getrandbits(third)
    low = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
    high = generator.getrandbits(lanes - 2 * third) | generator.getrandbits(lanes - 2 * third) \
        | generator.getrandbits(lanes - 2 * third)
    return plain | (low << third) | (high << (2 * third))


class Stimulus:
    # Random values keyed by name, so that both netlists see the same ones
    def __init__(self, seed, lanes, biased=False):
        self.seed = seed
        self.lanes = lanes
        self.biased = biased
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key}")
            self.cache[key] = random_values(generator, self.lanes, self.biased)
        return self.cache[key]


def macro_outputs(simulator):
    netlist = simulator.netlist
    for name in simulator.macros:
        master, pins, directions = netlist.cells[name]
        for pin, bits in pins.items():
            if directions.get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    yield bit, f"{canonical(netlist, name)}:{pin}:{index}"


def canonical(netlist, cell):
    # Cell names in the form of the database: unit/cell
    if netlist.separator == "/":
        return cell
    head, dot, tail = cell.partition(".")
    if tail and head in UNITS:
        return f"{head}/{tail}"
    return cell


UNITS = set()


def sequential_traces(simulator, cycles, lanes, seed, held):
    netlist = simulator.netlist
    mask = (1 << lanes) - 1
    v = [0] * simulator.size
    state = {name: 0 for name in simulator.flops}
    enables = {name: simulator.clock_enable(name) for name in simulator.flops}
    traces = {name: [] for name in simulator.flops}
    inputs = [(bit, name) for name, (direction, bit) in netlist.ports.items() if direction == "input"]
    outputs = list(macro_outputs(simulator))
    for cycle in range(cycles):
        generator = random.Random(f"{seed}:{cycle}")
        values = {}
        for name in sorted(name for _, name in inputs):
            values[name] = generator.getrandbits(lanes)
        for bit, name in inputs:
            value = values[name]
            if name == "rst_n":
                value = 0 if cycle < 4 else mask
            elif name in ("scan_en", "clk") or name.startswith("scan_in"):
                value = 0
            elif name in held:
                value = mask if held[name] else 0
            v[bit] = value
        macro = {key: generator.getrandbits(lanes) for key in sorted(key for _, key in outputs)}
        for bit, key in outputs:
            v[bit] = macro[key]
        for name in simulator.flops:
            for pin, bits in netlist.cells[name][1].items():
                if pin == "QN":
                    v[bits[0]] = mask ^ state[name]
        simulator.run(v, mask)
        for name in simulator.flops:
            pins = netlist.cells[name][1]
            data = v[pins["D"][0]] if isinstance(pins["D"][0], int) else (mask if pins["D"][0] == "1" else 0)
            gate = enables[name]
            enable = mask
            if gate:
                gate_pins = netlist.cells[gate][1]
                enable = 0
                for pin in ("ENA", "SE"):
                    bit = gate_pins.get(pin, ["0"])[0]
                    enable |= v[bit] if isinstance(bit, int) else (mask if bit == "1" else 0)
            state[name] = (enable & data) | (~enable & mask & state[name])
            traces[name].append(state[name])
    constant = {name: trace[-1] & 1 for name, trace in traces.items() if len(set(trace)) == 1 and trace[0] in (0, mask)}
    return {name: hash(tuple(trace)) for name, trace in traces.items()}, \
        {name: hash(tuple(mask ^ value for value in trace)) for name, trace in traces.items()}, constant


def module_bodies(path):
    bodies = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        name = match.group(1)
        unit = name.split(".")[-1] if "." in name else name
        bodies[unit] = match.group(0)
    return bodies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="JSON of the database's netlist")
    parser.add_argument("--eco", required=True, help="JSON of the new synthesis, flattened")
    parser.add_argument("--origin-synth", required=True, help="synthesis that the database's names come from")
    parser.add_argument("--eco-synth", required=True, help="the new synthesis")
    parser.add_argument("--origin-json", required=True, help="JSON of the synthesis that the database's names come from")
    parser.add_argument("--liberty", required=True, help="file that lists the cell libraries")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=65536)
    parser.add_argument("--cycles", type=int, default=160)
    parser.add_argument("--frontier-sinks", type=int, default=64, help="changed sinks above which nets inside units are moved")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held in the sequential run, as NAME=0")
    arguments = parser.parse_args()
    revision = arguments.revision

    # Read both netlists and the cells' functions
    base = Netlist(arguments.base, "/")
    eco = Netlist(arguments.eco, ".")
    for name in base.cells:
        if "/" in name:
            UNITS.add(name.split("/")[0])
    masters = {cell[0] for netlist in (base, eco) for cell in netlist.cells.values()}
    with open(arguments.liberty) as listing:
        functions = read_liberty(listing.read().split(), masters)
    log(f"base {len(base.cells)} cells, {arguments.revision} synthesis {len(eco.cells)} cells, "
        f"{len(functions)} cell functions")

    # Map the flops of units that synthesis left unchanged by name
    origin = module_bodies(arguments.origin_synth)
    changed = module_bodies(arguments.eco_synth)
    same_units = {unit for unit in changed if unit in origin and origin[unit] == changed[unit] and unit in UNITS}
    log(f"units unchanged by name: {' '.join(sorted(same_units))}")
    base_flops = {name for name, cell in base.cells.items() if FLOP.match(cell[0]) and not name.startswith("spare_")}
    eco_flops = [name for name, cell in eco.cells.items() if FLOP.match(cell[0])]
    mapping = {}
    for name in eco_flops:
        unit = eco.unit(name)
        if unit in same_units and canonical(eco, name) in base_flops:
            mapping[name] = (canonical(eco, name), 0)
    log(f"{len(mapping)} of {len(eco_flops)} flops mapped by name")

    # Map the other flops by their state over a random sequential run from reset
    trace_lanes = 64
    base_sequential = Simulator(base, functions, trace_lanes)
    eco_sequential = Simulator(eco, functions, trace_lanes)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    base_trace, base_inverse, base_constant = sequential_traces(base_sequential, arguments.cycles, trace_lanes,
                                                                "trace", held)
    eco_trace, _, eco_constant = sequential_traces(eco_sequential, arguments.cycles, trace_lanes, "trace", held)
    taken = {target for target, _ in mapping.values()}
    by_trace = defaultdict(list)
    for name in base_flops - taken:
        by_trace[(base.unit(name), base_trace[name])].append((name, 0))
        by_trace[(base.unit(name), base_inverse[name])].append((name, 1))
    eco_counts = defaultdict(int)
    for name in eco_flops:
        if name not in mapping:
            eco_counts[(eco.unit(name), eco_trace[name])] += 1
    for name in eco_flops:
        if name in mapping:
            continue
        key = (eco.unit(name), eco_trace[name])
        candidates = by_trace.get(key, [])
        if len(candidates) == 1 and eco_counts[key] == 1 and candidates[0][0] not in taken:
            mapping[name] = candidates[0]
            taken.add(candidates[0][0])
    log(f"{len(mapping)} flops mapped after the sequential run")
    left = defaultdict(int)
    for name in eco_flops:
        if name not in mapping:
            left[eco.unit(name)] += 1
    log("unmapped by unit: " + " ".join(f"{unit} {count}" for unit, count in sorted(left.items())))

    # Compare every register's next state with random states on the flops
    lanes = arguments.lanes
    mask = (1 << lanes) - 1
    base_comb = Simulator(base, functions, lanes)
    eco_comb = Simulator(eco, functions, lanes)
    stimulus = Stimulus("state", lanes, biased=True)

    def evaluate(mapping, classes, hold=True, forced=None):
        # Mapped flops share a random state, the others take their class's state
        base_values = [0] * base_comb.size
        eco_values = [0] * eco_comb.size
        for netlist, simulator, values in ((base, base_comb, base_values), (eco, eco_comb, eco_values)):
            for name, (direction, bit) in netlist.ports.items():
                if direction == "input":
                    values[bit] = 0 if name in ("scan_en", "clk") else stimulus.value(f"port:{name}")
            for bit, key in macro_outputs(simulator):
                values[bit] = stimulus.value(f"macro:{key}")
        # A flop that never changed in the sequential run holds its value while it is unmapped, so that
        # logic which only a new register enables stays as it was in the database
        for name in base_comb.flops:
            if ("base", name) in classes and name in base_constant and (hold is True or ("base", name) in hold):
                value = mask if base_constant[name] else 0
            elif ("base", name) in classes:
                value = stimulus.value(f"class:{classes[('base', name)]}")
            else:
                value = stimulus.value(f"flop:{name}")
            base_values[base.cells[name][1]["QN"][0]] = mask ^ value
        for name in eco_comb.flops:
            if name in mapping:
                target, inverted = mapping[name]
                value = stimulus.value(f"flop:{target}") ^ (mask if inverted else 0)
            elif ("eco", name) in classes and name in eco_constant and (hold is True or ("eco", name) in hold):
                value = mask if eco_constant[name] else 0
            elif ("eco", name) in classes:
                value = stimulus.value(f"class:{classes[('eco', name)]}")
            else:
                value = stimulus.value(f"new:{name}")
            eco_values[eco.cells[name][1]["QN"][0]] = mask ^ value
        eco_comb.run(eco_values, mask)
        if forced is None:
            base_comb.run(base_values, mask)
            return base_values, eco_values
        computed = base_comb.run_forced(base_values, mask, {bit: eco_values[source] for bit, source in forced.items()})
        return base_values, eco_values, computed

    def value_of(values, bit):
        if isinstance(bit, int):
            return values[bit]
        return mask if bit == "1" else 0

    def refine(classes, hold):
        # Split classes by next state until each pairs off or stays alone
        for round_index in range(40):
            base_values, eco_values = evaluate(mapping, classes, hold)
            refined = {}
            for (side, name), old in classes.items():
                netlist, values = (base, base_values) if side == "base" else (eco, eco_values)
                refined[(side, name)] = hash((old, value_of(values, netlist.cells[name][1]["D"][0])))
            members = defaultdict(lambda: ([], []))
            for (side, name), key in refined.items():
                members[key][0 if side == "eco" else 1].append(name)
            paired = 0
            for key, (eco_names, base_names) in members.items():
                if len(eco_names) == 1 and len(base_names) == 1:
                    mapping[eco_names[0]] = (base_names[0], 0)
                    del refined[("eco", eco_names[0])]
                    del refined[("base", base_names[0])]
                    paired += 1
            split = len(set(refined.values())) != len(set(classes.values()))
            classes = refined
            if not paired and not split:
                break
        log(f"{round_index + 1} rounds, {'every' if hold is True else len(hold)} unchanged flops held: {len(classes)} flops left "
            f"in {len(set(classes.values()))} classes")
        return classes

    def pair_in_order(classes):
        # Pair the flops that no next state tells apart in order within each class
        members = defaultdict(lambda: ([], []))
        for (side, name), key in classes.items():
            members[key][0 if side == "eco" else 1].append(name)
        for key, (eco_names, base_names) in members.items():
            if eco_names and base_names:
                for eco_name, base_name in zip(sorted(eco_names), sorted(base_names)):
                    mapping[eco_name] = (base_name, 0)
                log(f"paired in order: {len(eco_names)} and {len(base_names)} flops of {eco.unit(eco_names[0])}, "
                    f"first {eco_names[0]} and {sorted(base_names)[0]}")

    def number(name):
        match = re.search(r"_(\d+)_$", name)
        return int(match.group(1)) if match else None

    # Refine the other flops by next state, then pair changed registers by the unit's name offset
    for pass_index in range(4):
        taken = {target for target, _ in mapping.values()}
        classes = {}
        for name in eco_flops:
            if name not in mapping:
                classes[("eco", name)] = hash((eco.unit(name), eco_trace[name]))
        for name in base_flops - taken:
            classes[("base", name)] = hash((base.unit(name), base_trace[name]))
        if not classes:
            break
        # Hold the unchanged flops of classes whose counts differ, where a new register hides
        counts = defaultdict(lambda: [0, 0])
        for (side, name), key in classes.items():
            counts[key][0 if side == "eco" else 1] += 1
        uneven = {item for item, key in classes.items() if counts[key][0] != counts[key][1]}
        first = dict(classes)
        classes = refine(classes, True)
        classes = refine(classes, uneven)
        pair_in_order(classes)
        taken = {target for target, _ in mapping.values()}
        offsets = defaultdict(lambda: defaultdict(int))
        for name, (target, _) in mapping.items():
            if number(name) is not None and number(target) is not None:
                offsets[eco.unit(name)][number(target) - number(name)] += 1
        leftover_base = {name for name in base_flops - taken}
        paired = 0
        for name in eco_flops:
            if name in mapping or number(name) is None or not offsets[eco.unit(name)]:
                continue
            offset = max(offsets[eco.unit(name)].items(), key=lambda item: item[1])[0]
            target = f"{eco.unit(name)}/_{number(name) + offset}_"
            if target in leftover_base:
                mapping[name] = (target, 0)
                leftover_base.discard(target)
                paired += 1
        # Pair the rest with the leftover database flop of the unit whose next state is closest
        base_values, eco_values = evaluate(mapping, {})
        taken = {target for target, _ in mapping.values()}
        distances = []
        for name in eco_flops:
            if name in mapping:
                continue
            eco_next = value_of(eco_values, eco.cells[name][1]["D"][0])
            for target in base_flops - taken:
                if base.unit(target) != eco.unit(name):
                    continue
                distance = bin(eco_next ^ value_of(base_values, base.cells[target][1]["D"][0])).count("1")
                if distance < lanes // 8:
                    distances.append((distance, name, target))
        close = 0
        for distance, name, target in sorted(distances):
            if name in mapping or target in taken:
                continue
            mapping[name] = (target, 0)
            taken.add(target)
            close += 1
        new = sum(1 for name in eco_flops if name not in mapping)
        log(f"pass {pass_index + 1}: {paired} changed registers paired by name offset, {close} by closest next state, "
            f"{new} flops left")
        if not paired and not close:
            break
    new_flops = sorted(name for name in eco_flops if name not in mapping)
    taken = {target for target, _ in mapping.values()}
    log(f"{len(mapping)} flops mapped, {len(new_flops)} new, {len(base_flops - taken)} database flops unmapped")

    base_values, eco_values = evaluate(mapping, {})

    # Find the nets between units whose value changed, and force them in the database's netlist, keeping
    # only those that the forced nets ahead of them do not explain
    between = {}
    for name, bit in eco.by_name.items():
        if "." in name or name in eco.ports or name not in base.by_name or re.match(r"^_\d+_$", name):
            continue
        driver = eco.driver.get(bit)
        if driver is None or driver[0] == "port":
            continue
        between[base.by_name[name]] = bit
    # Each unit's pins, through the net that the first synthesis gave them at the top
    with open(arguments.origin_json) as file:
        origin_nets = json.load(file)["modules"]["kvg_top"]["netnames"]
    top_names = {}
    unit_pins = []
    for name, net in origin_nets.items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            bit_name = Netlist.bit_name(name, index, len(net["bits"]), net)
            if "." not in name:
                top_names.setdefault(bit, bit_name)
            elif name.split(".")[0] in UNITS and name.count(".") == 1:
                unit_pins.append((bit_name, bit))
    for pin, bit in unit_pins:
        top = top_names.get(bit)
        if top is None or top not in base.by_name or pin not in eco.by_name or top in base.ports:
            continue
        source = eco.by_name[pin]
        driver = eco.driver.get(source)
        if driver is None or driver[0] == "port":
            continue
        between.setdefault(base.by_name[top], source)
    def settle(candidates, forced):
        # Force the candidates that differ, and keep only those that the forced nets ahead do not explain
        base_values, eco_values = evaluate(mapping, {})
        if forced:
            base_values, eco_values, computed = evaluate(mapping, {}, forced=forced)
        for round_index in range(8):
            added = {bit: source for bit, source in candidates.items()
                     if bit not in forced and base_values[bit] != eco_values[source]}
            forced = {**forced, **added}
            if not forced:
                break
            base_values, eco_values, computed = evaluate(mapping, {}, forced=forced)
            kept = {bit: source for bit, source in forced.items() if computed[bit] != eco_values[source]}
            log(f"round {round_index + 1}: {len(kept)} of {len(forced)} forced nets still differ")
            if len(kept) == len(forced) and not added:
                break
            forced = kept
        if forced:
            base_values, eco_values, computed = evaluate(mapping, {}, forced=forced)
        return forced, base_values, eco_values

    def find_sinks(base_values, eco_values, quiet=True):
        # Flop inputs, clock gate enables, macro inputs and output ports whose function changed
        sinks = []
        for name in eco_flops:
            if name in mapping:
                target, inverted = mapping[name]
                eco_next = value_of(eco_values, eco.cells[name][1]["D"][0])
                base_next = value_of(base_values, base.cells[target][1]["D"][0]) ^ (mask if inverted else 0)
                if eco_next != base_next:
                    if not quiet:
                        log(f"  {name} -> {target}: next state differs in {bin(eco_next ^ base_next).count('1')} "
                            f"of {lanes} states")
                    if inverted:
                        sys.exit(f"eco_patch: changed register {name} is mapped inverted to {target}")
                    sinks.append((target, "D", eco.cells[name][1]["D"][0]))
        for name, cell in eco.cells.items():
            master, pins, directions = cell
            if FLOP.match(master) or not (GATE.match(master) or master not in functions):
                continue
            target = canonical(eco, name)
            if target not in base.cells:
                sys.exit(f"eco_patch: {target} of the new synthesis is not in the database")
            for pin, bits in pins.items():
                if directions.get(pin) != "input" or pin in ("CLK", "clk"):
                    continue
                base_bits = base.cells[target][1].get(pin, [])
                for index, bit in enumerate(bits):
                    if index < len(base_bits) and value_of(eco_values, bit) != value_of(base_values, base_bits[index]):
                        sinks.append((target, pin_key(pin, index if len(bits) > 1 else None), bit))
        for name, (direction, bit) in eco.ports.items():
            if direction != "output" or name.startswith("scan_out"):
                continue
            if name not in base.ports:
                sys.exit(f"eco_patch: port {name} is not in the database")
            if value_of(eco_values, bit) != value_of(base_values, base.ports[name][1]):
                sinks.append(("port", name, bit))
        return sinks

    lowest = max(8, lanes // 4096)

    def index_values(base_values, forced):
        # The database's nets by value, without ties, spares and forced nets
        table = defaultdict(list)
        for bit in range(base_comb.size):
            value = base_values[bit]
            if bit not in base.driver or bit not in base.names or bit in forced:
                continue
            ones = bin(value).count("1")
            if ones < lowest or ones > lanes - lowest:
                continue
            driver = base.driver[bit]
            if driver[0] != "port" and (base.cells[driver[0]][0].startswith("TIE") or driver[0].startswith("spare_")):
                continue
            table[value].append(bit)
        return table

    # Force the nets between units first
    forced, base_values, eco_values = settle(between, {})
    log(f"{len(forced)} nets between units changed: {' '.join(sorted(base.names[bit] for bit in forced))}")

    # Then the nets inside units that changed in a few states only: each unmatched net in a changed
    # sink's cone is compared with the database's nets of its unit on slices of the states. A change
    # that reaches few sinks skips this, since copying their cones costs less than moving a shared net.
    sinks = find_sinks(base_values, eco_values)
    log(f"{len(sinks)} changed sinks before the nets inside units")
    if len(sinks) <= arguments.frontier_sinks:
        sinks = []
    table = index_values(base_values, forced)
    slices = [(lanes * k) // 8 for k in range(8)]
    buckets = [defaultdict(list) for _ in slices]
    for value, bits in table.items():
        for k, start in enumerate(slices):
            buckets[k][(value >> start) & ((1 << 64) - 1)].extend(bits)
    combinational_bits = {out for out, _ in base_comb.lines}
    near = {}
    seen = set()
    stack = [bit for target, pin, bit in sinks if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        value = eco_values[bit]
        if value in table:
            continue
        driver = eco.driver.get(bit)
        if driver is None or driver[0] == "port":
            continue
        master, pins, directions = eco.cells[driver[0]]
        if FLOP.match(master) or master not in functions:
            continue
        best = None
        for k, start in enumerate(slices):
            for candidate in buckets[k].get((value >> start) & ((1 << 64) - 1), [])[:64]:
                if candidate not in combinational_bits:
                    continue
                if base.unit(base.driver[candidate][0]) != eco.unit(driver[0]) if base.driver[candidate][0] != "port" else True:
                    continue
                distance = bin(value ^ base_values[candidate]).count("1")
                if distance < lanes // 32 and (best is None or distance < best[0]):
                    best = (distance, candidate)
        if best:
            near.setdefault(best[1], bit)
        for pin, bits in pins.items():
            if directions.get(pin) == "input":
                stack.extend(bits)
    log(f"{len(near)} nets inside units near a database net")
    forced, base_values, eco_values = settle(near, forced)
    log(f"{len(forced)} forced nets in all")
    sinks = [("net", base.names[bit], source) for bit, source in sorted(forced.items())]
    sinks += find_sinks(base_values, eco_values, quiet=False)
    log(f"{len(sinks)} changed sinks, {len(new_flops)} new flops: {' '.join(new_flops)}")
    table = index_values(base_values, forced)

    def unit_of_net(bit):
        driver = base.driver.get(bit)
        if driver is None or driver[0] == "port":
            return ""
        return base.unit(driver[0])

    commands = []
    built = {}
    counter = [0]
    new_flop_names = {}
    for name in new_flops:
        flop = f"{eco.unit(name) or 'top'}/{revision}_{name.split('.')[-1].strip('_')}"
        new_flop_names[name] = flop
        commands.append(f"flop {flop} {eco.cells[name][0]}")

    def new_net(unit):
        counter[0] += 1
        name = f"{unit or 'top'}/{revision}_net_{counter[0]}"
        commands.append(f"net {name}")
        return name

    def build(bit, unit):
        # A database net with the same value, an inverter of one, or a copy of the driving gate
        if bit in built:
            return built[bit]
        if bit in ("0", "1"):
            name = new_net(unit)
            commands.append(f"tie {name} {bit}")
            built[bit] = name
            return name
        value = eco_values[bit]
        candidates = table.get(value)
        driver = eco.driver.get(bit)
        if driver and driver[0] != "port" and driver[0] in new_flop_names:
            candidates = None
        if candidates:
            best = sorted(candidates, key=lambda b: (unit_of_net(b) != unit, b))[0]
            built[bit] = base.names[best]
            return built[bit]
        if driver is None:
            sys.exit(f"eco_patch: net {eco.names.get(bit, bit)} of the new synthesis has no driver")
        if driver[0] == "port":
            built[bit] = base.names[base.ports[driver[1]][1]]
            return built[bit]
        cell = driver[0]
        master, pins, directions = eco.cells[cell]
        if cell in new_flop_names:
            name = new_net(unit)
            commands.append(f"connect {new_flop_names[cell]} QN {name}")
            built[bit] = name
            return name
        inverse = table.get(mask ^ value)
        if inverse and not FLOP.match(master) and master in functions:
            source = base.names[sorted(inverse, key=lambda b: (unit_of_net(b) != unit, b))[0]]
            name = new_net(unit)
            counter[0] += 1
            inverter = f"{unit or 'top'}/{revision}_inv_{counter[0]}"
            commands.append(f"cell {inverter} INVx1_ASAP7_75t_L")
            commands.append(f"connect {inverter} A {source}")
            commands.append(f"connect {inverter} Y {name}")
            built[bit] = name
            return name
        if master not in functions or FLOP.match(master) or GATE.match(master):
            sys.exit(f"eco_patch: {cell} ({master}) drives a changed cone but has no match in the database")
        cell_unit = eco.unit(cell)
        instance = f"{cell_unit or 'top'}/{revision}_{cell.split('.')[-1].strip('_')}"
        name = new_net(cell_unit)
        built[bit] = name
        inputs = []
        for pin, bits in pins.items():
            if directions.get(pin) == "input":
                inputs.append((pin, build(bits[0], cell_unit)))
        commands.append(f"cell {instance} {master}")
        for pin, net in inputs:
            commands.append(f"connect {instance} {pin} {net}")
        output = [pin for pin, direction in directions.items() if direction == "output"][0]
        commands.append(f"connect {instance} {output} {name}")
        return name

    # Build the new flops' inputs, then the changed sinks' cones
    for name in new_flops:
        master, pins, directions = eco.cells[name]
        net = build(pins["D"][0], eco.unit(name))
        commands.append(f"connect {new_flop_names[name]} D {net}")
    for target, pin, bit in sinks:
        unit = base.unit(target) if target not in ("port", "net") else ""
        net = build(bit, unit)
        if target == "net":
            commands.append(f"move {pin} {net}")
        elif target == "port":
            commands.append(f"port {pin} {net}")
        else:
            commands.append(f"connect {target} {pin} {net}")

    # Give every register the name of the new synthesis, which sign-off pairs registers by
    renames = 0
    for name, (target, _) in sorted(mapping.items()):
        if canonical(eco, name) != target:
            commands.append(f"rename {target} {canonical(eco, name)}")
            renames += 1
    log(f"{renames} registers take the names of the new synthesis")

    cells = sum(1 for line in commands if line.startswith(("cell ", "flop ", "tie ")))
    with open(arguments.out, "w") as patch:
        patch.write("\n".join(commands) + "\n")
    log(f"wrote {arguments.out}: {cells} cells, {len(new_flops)} of them flops, {len(sinks)} sinks rewired")
    for target, pin, _ in sinks:
        log(f"  sink {target} {pin}")


if __name__ == "__main__":
    main()
