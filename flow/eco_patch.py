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
BUFFER = re.compile(r"^(BUFx|HB\dx)")
REVISION_PREFIX = re.compile(r"^((?:[^/]*/)?)eco\d+_")
COMPLEMENTS = {"AND2": "NAND2x1", "AND3": "NAND3x1", "OR2": "NOR2x1", "OR3": "NOR3x1", "AO21": "AOI21x1",
               "OA21": "OAI21x1", "AO22": "AOI22x1", "OA22": "OAI22x1", "AO211": "AOI211x1", "AO221": "AOI221x1",
               "NAND2": "AND2x2", "NAND3": "AND3x1", "NOR2": "OR2x2", "NOR3": "OR3x1", "AOI21": "AO21x1",
               "OAI21": "OA21x2", "AOI22": "AO22x1", "OAI22": "OA22x2", "AOI211": "AO211x2", "AOI221": "AO221x1",
               "INV": "BUFx2", "AND4": "NAND4xp75", "AND5": "NAND5xp2", "OR4": "NOR4xp75", "OR5": "NOR5xp2",
               "NAND4": "AND4x1", "NOR4": "OR4x1", "AO31": "AOI31xp67", "AOI31": "AO31x2", "AO32": "AOI32xp33",
               "AOI32": "AO32x1", "OA211": "OAI211xp5", "OAI211": "OA211x2"}


def complement(master, functions):
    # The cell of the inverted function on the same pins, where the kit has one
    match = re.match(r"^([A-Z]+\d*)x\w+_ASAP7_75t_(L|R|SL)$", master)
    if not match or match.group(1) not in COMPLEMENTS or master not in functions:
        return None
    other = f"{COMPLEMENTS[match.group(1)]}_ASAP7_75t_L"
    if other not in functions or set(functions[other]) != set(functions[master]):
        return None
    pins = [set(re.findall(r"\[(\w+)\]", expression)) for expression in
            (functions[master][pin] for pin in sorted(functions[master]))]
    other_pins = [set(re.findall(r"\[(\w+)\]", expression)) for expression in
                  (functions[other][pin] for pin in sorted(functions[other]))]
    return other if pins == other_pins else None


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

def bit_name(name, index, width, net):
    if width == 1 and "offset" not in net:
        return name
    offset = net.get("offset", 0)
    return f"{name}[{width - 1 - index + offset if net.get('upto') else index + offset}]"


class Netlist:
    # A flat netlist, either a synthesis flattened by Yosys (unit.cell) or the database's (unit/cell)
    def __init__(self, path):
        with open(path) as file:
            module = json.load(file)["modules"]["kvg_top"]
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.ports[bit_name(name, index, len(port["bits"]), port)] = (port["direction"], bit)
        self.units = set()
        self.cells = {}
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo" and cell.get("parameters", {}).get("TYPE") == "module":
                self.units.add(name)
            if cell["type"].startswith("$"):
                continue
            self.cells[name] = (cell["type"], cell["connections"], cell.get("port_directions", {}))
            if "/" in name:
                self.units.add(name.split("/")[0])
        self.by_name = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.by_name[bit_name(name, index, len(net["bits"]), net)] = bit
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = bit_name(name, index, len(net["bits"]), net)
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
        self.canonical = {name: self.canonical_name(name) for name in self.cells}
        self.by_canonical = {canonical: name for name, canonical in self.canonical.items()}

        # Group the clock gates that the tree cloned into regions (u_icg and u_icg_region2) under the gate
        # that kept its name: a clone has the same enable and test enable
        by_inputs = defaultdict(list)
        for name, (master, pins, directions) in self.cells.items():
            if GATE.match(master):
                by_inputs[tuple(self.source(self.bit(name, pin)) for pin in ("ENA", "SE"))].append(name)
        self.gate_group = {}
        for names in by_inputs.values():
            primary = min(names, key=lambda name: (len(name), name))
            for name in names:
                self.gate_group[name] = primary

    def canonical_name(self, cell):
        # Cell names in the form of the database: unit/cell
        if "/" in cell:
            return cell
        head, dot, tail = cell.partition(".")
        if tail and head in self.units:
            return f"{head}/{tail}"
        return cell

    def unit(self, cell):
        canonical = self.canonical.get(cell, cell)
        head, _, tail = canonical.partition("/")
        return head if tail else ""

    def bit(self, cell, pin):
        return self.cells[cell][1].get(pin, ["0"])[0]

    def source(self, bit):
        # Walk back through buffers to the net that they repeat
        for _ in range(256):
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port" or not BUFFER.match(self.cells[driver[0]][0]):
                return bit
            bit = self.bit(driver[0], "A")
        return bit

    def clock_source(self, flop):
        # The clock gate or port that a flop's clock comes from, through the tree's buffers and inverters
        bit = self.bit(flop, "CLK")
        inverted = ""
        for _ in range(256):
            driver = self.driver.get(bit)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return driver[1] + inverted
            master = self.cells[driver[0]][0]
            if GATE.match(master):
                return self.canonical[self.gate_group[driver[0]]] + inverted
            if master.startswith("INV"):
                inverted = "" if inverted else " inverted"
            elif not BUFFER.match(master):
                return f"{self.canonical[driver[0]]} ({master})"
            bit = self.bit(driver[0], "A")
        return "too deep"


def pairing_key(canonical):
    # A flop that an earlier revision added keeps its revision as a prefix (u_config/eco1_pending_seen_reg)
    return REVISION_PREFIX.sub(r"\1", canonical)


def pin_key(pin, index):
    return pin if index is None else f"{pin}[{index}]"


class Simulator:
    # Compiles the combinational cells into one function over a list of bit values
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.flops = [name for name, cell in netlist.cells.items() if FLOP.match(cell[0])]
        self.gates = [name for name, cell in netlist.cells.items() if GATE.match(cell[0])]
        self.macros = [name for name, cell in netlist.cells.items() if cell[0] not in functions
                       and not FLOP.match(cell[0]) and not GATE.match(cell[0])]
        self.size = 2 + max([bit for _, bit in netlist.ports.values()] +
                            [bit for cell in netlist.cells.values() for bits in cell[1].values() for bit in bits
                             if isinstance(bit, int)])
        combinational = [name for name, cell in netlist.cells.items() if cell[0] in functions
                         and not FLOP.match(cell[0]) and not GATE.match(cell[0])]
        lines = []
        self.structure = []
        for name in self.sort(combinational):
            master, pins, directions = netlist.cells[name]
            inputs = [bit for pin, bits in pins.items() if directions.get(pin) != "output"
                      for bit in bits if isinstance(bit, int)]
            for pin, expression in functions[master].items():
                for out in pins.get(pin, []):
                    text = re.sub(r"\[(\w+)\]", lambda m: self.ref(pins.get(m.group(1), ["0"])[0]), expression)
                    lines.append((out, text))
                    self.structure.append((out, inputs, name))
        self.lines = lines
        self.outputs = {out for out, _ in lines if isinstance(out, int)}
        source = "def run(v,M):\n " + "\n ".join([f"v[{out}]={text}" for out, text in lines] or ["pass"]) + "\n"
        scope = {}
        exec(compile(source, f"<{id(self)}>", "exec"), scope)
        self.run = scope["run"]

    def run_forced(self, v, M, forced, kept=None):
        # Run with some nets forced, returning what their own drivers give. A cell named in kept for a
        # forced net still reads that net's own value.
        kept = kept or {}
        body = []
        for (out, text), (_, _, cell) in zip(self.lines, self.structure):
            for bit in kept.get(cell, ()):
                text = text.replace(f"v[{bit}]", f"c[{bit}]")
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
        if bit in ("0", "x", "z"):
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
            for pin, bits in netlist.cells[name][1].items():
                if netlist.cells[name][2].get(pin) == "output":
                    for bit in bits:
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

    def clock_enable(self, flop):
        bit = self.netlist.bit(flop, "CLK")
        for _ in range(256):
            driver = self.netlist.driver.get(bit)
            if driver is None or driver[0] == "port":
                return None
            master = self.netlist.cells[driver[0]][0]
            if GATE.match(master):
                return driver[0]
            if BUFFER.match(master):
                bit = self.netlist.bit(driver[0], "A")
                continue
            return None
        return None


class Stimulus:
    # Random values keyed by name, so that both netlists see the same ones
    # A quarter of the lanes are at one in two, a quarter mostly low and a quarter mostly high. In the last
    # quarter the fields of one width all hold the same value (every 5-bit slot number is equal), so that
    # compares between them (port_slot == operation_slot) resolve both ways.
    # The first lanes repeat the states of earlier failed proofs, each in a block of its own.
    def __init__(self, seed, lanes, widths, patterns=(), block=32):
        self.seed = seed
        self.lanes = lanes
        self.widths = widths
        self.patterns = list(patterns)
        self.block = block
        self.cache = {}

    def bits(self, key, count):
        return random.Random(f"{self.seed}:{key}").getrandbits(count)

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        quarter = self.lanes // 4
        plain = self.bits(f"{key}:plain", quarter)
        low = self.bits(f"{key}:low0", quarter) & self.bits(f"{key}:low1", quarter) & self.bits(f"{key}:low2", quarter)
        high = self.bits(f"{key}:high0", quarter) | self.bits(f"{key}:high1", quarter) \
            | self.bits(f"{key}:high2", quarter)
        rest = self.lanes - 3 * quarter
        word = self.bits(f"word:{self.widths[key]}" if key in self.widths else f"{key}:word", rest)
        value = plain | (low << quarter) | (high << (2 * quarter)) | (word << (3 * quarter))
        lanes = (1 << self.block) - 1
        for number, pattern in enumerate(self.patterns):
            if key in pattern:
                value &= ~(lanes << (number * self.block))
                value |= (lanes if pattern[key] else 0) << (number * self.block)
        self.cache[key] = value
        return value


def field_bits(keys):
    # The width of the field that each bit belongs to, and its place in it (beats[26][5] is bit 5 of 7)
    fields = defaultdict(list)
    for key in keys:
        match = re.match(r"^(.*)\[(\d+)\]([^\[]*)$", key) or re.match(r"^(macro:.*:)(\d+)()$", key)
        if match:
            fields[(match.group(1), match.group(3))].append((int(match.group(2)), key))
    widths = {}
    for members in fields.values():
        for index, key in members:
            widths[key] = f"{len(members)}:{index}"
    return widths


def read_patterns(path, eco):
    # States of failed proofs (abc's input patterns), keyed like the stimulus
    if not path:
        return []
    macros = {}
    for name, (master, pins, directions) in eco.cells.items():
        if not FLOP.match(master) and not GATE.match(master) and not re.search(r"_ASAP7_75t_", master):
            macros[name] = eco.canonical[name]
    patterns = []
    with open(path) as file:
        for line in file:
            pattern = {}
            for item in line.split():
                name, _, value = item.rpartition("=")
                if name.endswith(".state.q"):
                    key = ("flop", eco.canonical_name(name[:-len(".state.q")]))
                else:
                    key = ("port", name)
                    for instance, canonical in macros.items():
                        if name.startswith(instance + "."):
                            pin = name[len(instance) + 1:]
                            match = re.match(r"^(.*)\[(\d+)\]$", pin)
                            pin, index = (match.group(1), match.group(2)) if match else (pin, "0")
                            key = ("macro", f"{canonical}:{pin}:{index}")
                pattern[key] = value == "1"
            if pattern:
                patterns.append(pattern)
    return patterns


def macro_outputs(simulator):
    netlist = simulator.netlist
    for name in simulator.macros:
        master, pins, directions = netlist.cells[name]
        for pin, bits in pins.items():
            if directions.get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    yield bit, f"{netlist.canonical[name]}:{pin}:{index}"


def sequential_traces(simulator, cycles, lanes, seed, held):
    # Each flop's states over a random run from reset, with the scan inputs low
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
        values = {name: generator.getrandbits(lanes) for name in sorted(name for _, name in inputs)}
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
            v[netlist.bit(name, "QN")] = mask ^ state[name]
        simulator.run(v, mask)
        for name in simulator.flops:
            data = netlist.bit(name, "D")
            data = v[data] if isinstance(data, int) else (mask if data == "1" else 0)
            gate = enables[name]
            enable = mask
            if gate:
                enable = 0
                for pin in ("ENA", "SE"):
                    bit = netlist.bit(gate, pin)
                    enable |= v[bit] if isinstance(bit, int) else (mask if bit == "1" else 0)
            state[name] = (enable & data) | (~enable & mask & state[name])
            traces[name].append(state[name])
    constant = {name: trace[0] & 1 for name, trace in traces.items() if len(set(trace)) == 1 and trace[0] in (0, mask)}
    return {name: hash(tuple(trace)) for name, trace in traces.items()}, constant


def fanout(netlist, functions, bits):
    # Every net that the given nets reach through combinational cells
    reached = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        for cell, pin, _ in netlist.loads.get(bit, []):
            master, pins, directions = netlist.cells[cell]
            if FLOP.match(master) or GATE.match(master) or master not in functions:
                continue
            for out_pin, out_bits in pins.items():
                if directions.get(out_pin) == "output":
                    for out in out_bits:
                        if out not in reached:
                            reached.add(out)
                            stack.append(out)
    return reached


def pair_registers(base, eco, functions, arguments):
    # Pair the registers by name, then what is left by its states over a random run from reset
    # A spare flop that an earlier revision took keeps its spare name, and its D is no longer tied.
    def spare_in_use(name):
        driver = base.driver.get(base.bit(name, "D"))
        return driver is not None and driver[0] != "port" and not base.cells[driver[0]][0].startswith("TIE")

    base_flops = {name for name, cell in base.cells.items()
                  if FLOP.match(cell[0]) and (not name.startswith("spare_") or spare_in_use(name))}
    eco_flops = sorted(name for name, cell in eco.cells.items() if FLOP.match(cell[0]))
    base_by_key = {pairing_key(base.canonical[name]): name for name in base_flops}
    mapping = {}
    for name in eco_flops:
        target = base_by_key.get(pairing_key(eco.canonical[name]))
        if target:
            mapping[name] = target
    log(f"{len(mapping)} of {len(eco_flops)} registers paired by name, {len(base_flops)} in the base")

    # A register that the synthesis names after another wire of the same bits (slot_index for
    # capture_address[4:0]) pairs by its states, within its unit. The held inputs keep the new function
    # idle in the run, and a new register that stays constant there gives its value to the idle states.
    left = [name for name in eco_flops if name not in mapping]
    base_left = sorted(base_flops - set(mapping.values()))
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    trace_lanes = 64
    eco_trace, eco_constant = {}, {}
    if left:
        eco_trace, eco_constant = sequential_traces(Simulator(eco, functions), arguments.cycles, trace_lanes,
                                                    "trace", held)
    if left and base_left:
        log(f"{len(left)} registers of the synthesis and {len(base_left)} of the base have no partner by name: "
            f"{' '.join(eco.canonical[name] for name in left)}")
        base_trace, _ = sequential_traces(Simulator(base, functions), arguments.cycles, trace_lanes, "trace", held)
        # A taken spare flop sits outside the units, so it pairs with a register of any unit
        by_trace = defaultdict(list)
        for name in base_left:
            unit = "" if name.startswith("spare_") else base.unit(name)
            by_trace[(unit, base_trace[name])].append(name)
        eco_counts = defaultdict(int)
        for name in left:
            eco_counts[(eco.unit(name), eco_trace[name])] += 1
        for name in left:
            key = (eco.unit(name), eco_trace[name])
            candidates = by_trace.get(key, []) + [spare for spare in by_trace.get(("", eco_trace[name]), [])
                                                  if spare.startswith("spare_") and key[0]]
            candidates = [candidate for candidate in candidates if candidate not in mapping.values()]
            if len(candidates) == 1 and eco_counts[key] == 1:
                mapping[name] = candidates[0]
                log(f"  {eco.canonical[name]} paired with {base.canonical[candidates[0]]} by its states")
    new_flops = [name for name in eco_flops if name not in mapping]
    unpaired = sorted(base_flops - set(mapping.values()))
    log(f"{len(new_flops)} new registers: {' '.join(eco.canonical[name] for name in new_flops) or 'none'}")
    log(f"{len(unpaired)} base registers without a partner: "
        f"{' '.join(base.canonical[name] for name in unpaired) or 'none'}")
    idle = {name: eco_constant[name] for name in new_flops if name in eco_constant}
    return mapping, new_flops, idle


class Comparison:
    # Both netlists evaluated on the same random states, and the sources that each net rests on
    def __init__(self, base, eco, functions, mapping, new_flops, idle, lanes, patterns):
        self.base = base
        self.eco = eco
        self.functions = functions
        self.mapping = mapping
        self.new_flops = new_flops
        self.idle = idle
        self.lanes = lanes
        self.mask = (1 << lanes) - 1
        self.base_comb = Simulator(base, functions)
        self.eco_comb = Simulator(eco, functions)

        # Key every source the same way in both netlists: ports, macro outputs and paired registers
        self.eco_keys = {}
        self.base_keys = {}
        for netlist, simulator, keys in ((base, self.base_comb, self.base_keys), (eco, self.eco_comb, self.eco_keys)):
            for name, (direction, bit) in netlist.ports.items():
                if direction == "input":
                    keys[bit] = f"port:{name}"
            for bit, key in macro_outputs(simulator):
                keys[bit] = f"macro:{key}"
        for name in self.base_comb.flops:
            self.base_keys[base.bit(name, "QN")] = f"flop:{base.canonical[name]}"
        for name in self.eco_comb.flops:
            key = base.canonical[mapping[name]] if name in mapping else f"new:{eco.canonical[name]}"
            self.eco_keys[eco.bit(name, "QN")] = f"flop:{key}"

        # Translate the failed proofs' states into stimulus keys
        flop_keys = {eco.canonical[name]: self.eco_keys[eco.bit(name, "QN")] for name in self.eco_comb.flops}
        stimulus_patterns = []
        for pattern in patterns:
            translated = {}
            for (kind, name), value in pattern.items():
                key = flop_keys.get(name) if kind == "flop" else f"{kind}:{name}"
                if key is None or (kind == "port" and name not in eco.ports):
                    log(f"pattern input {name} is not in the synthesis")
                    continue
                translated[key] = value
            stimulus_patterns.append(translated)
        if stimulus_patterns:
            log(f"{len(stimulus_patterns)} states of failed proofs in the first lanes")
        self.stimulus = Stimulus("state", lanes, field_bits(set(self.base_keys.values()) | set(self.eco_keys.values())),
                                 stimulus_patterns)
        self.source_ids = {key: index for index, key in
                           enumerate(sorted(set(self.base_keys.values()) | set(self.eco_keys.values())))}
        self.eco_support, _ = self.supports(self.eco_comb, self.eco_keys, {})
        self.sink_pairs = self.pair_sinks()
        self.eco_bits = defaultdict(list)
        for bit, key in self.eco_keys.items():
            self.eco_bits[self.source_ids[key]].append(bit)
        self.eco_reference = None
        self.flipped = {}

    def ignores(self, eco_bit, sources):
        # Whether a synthesis net keeps its value in every state when the given sources all flip
        # Synthesis can leave a source in a net's cone that no state lets through (the element-wise synthesis
        # of eco2 puts replay[2] in the cone of replay[0]'s input), and such a source is no difference.
        if sources not in self.flipped:
            values = list(self.eco_reference)
            index = 0
            rest = sources
            while rest:
                if rest & 1:
                    for bit in self.eco_bits[index]:
                        values[bit] ^= self.mask
                rest >>= 1
                index += 1
            self.eco_comb.run(values, self.mask)
            self.flipped[sources] = {bit for bit in self.eco_comb.outputs if values[bit] != self.eco_reference[bit]}
        return eco_bit not in self.flipped[sources]

    def matches(self, support, eco_bit):
        # Whether a base net rests on the sources of a synthesis net, less those that the synthesis net ignores
        eco_support = self.eco_support.get(eco_bit, 0)
        if support == eco_support:
            return True
        if support & ~eco_support:
            return False
        return self.ignores(eco_bit, eco_support & ~support)

    def supports(self, simulator, keys, overrides, kept=None):
        # The sources of every net as a bit set, with the overridden nets taking the given sets
        kept = kept or {}
        support = {bit: 1 << self.source_ids[key] for bit, key in keys.items()}
        own = {}
        for out, inputs, cell in simulator.structure:
            value = 0
            for bit in inputs:
                value |= own[bit] if bit in kept.get(cell, ()) else support.get(bit, 0)
            own[out] = value
            support[out] = overrides.get(out, value)
        return support, own

    def base_supports(self, forced, kept=None):
        return self.supports(self.base_comb, self.base_keys,
                             {bit: self.eco_support.get(source, 0) for bit, source in forced.items()}, kept)

    def evaluate(self, forced=None, idle=False, kept=None):
        # Paired registers share a random state, new ones take their own, or with idle the value that they
        # held throughout the sequential run
        mask = self.mask
        base_values = [0] * self.base_comb.size
        eco_values = [0] * self.eco_comb.size
        for keys, values in ((self.base_keys, base_values), (self.eco_keys, eco_values)):
            for bit, key in keys.items():
                value = 0 if key in ("port:scan_en", "port:clk") else self.stimulus.value(key)
                values[bit] = mask ^ value if key.startswith("flop:") else value
        if idle:
            for name, value in self.idle.items():
                eco_values[self.eco.bit(name, "QN")] = 0 if value else mask
        self.eco_comb.run(eco_values, mask)
        if not idle and self.eco_reference is None:
            self.eco_reference = eco_values
        if forced is None:
            self.base_comb.run(base_values, mask)
            return base_values, eco_values, {}
        computed = self.base_comb.run_forced(base_values, mask,
                                             {bit: eco_values[source] for bit, source in forced.items()}, kept)
        return base_values, eco_values, computed

    def value_of(self, values, bit):
        if isinstance(bit, int):
            return values[bit]
        return self.mask if bit == "1" else 0

    def base_sink(self, target, pin):
        if target == "port":
            return self.base.ports[pin][1]
        name, _, index = pin.partition("[")
        return self.base.cells[target][1][name][int(index.rstrip("]")) if index else 0]

    def pair_sinks(self):
        # Register inputs, clock gate pins, macro inputs and output ports of both netlists, with a clock
        # gate's clones taking the gate's pins
        base, eco = self.base, self.eco
        clones = defaultdict(list)
        for name, primary in base.gate_group.items():
            if name != primary:
                clones[primary].append(name)
        pairs = []
        for name, target in self.mapping.items():
            pairs.append((target, "D", eco.bit(name, "D"), base.bit(target, "D")))
        for name, cell in eco.cells.items():
            master, pins, directions = cell
            if FLOP.match(master) or not (GATE.match(master) or master not in self.functions):
                continue
            target = base.by_canonical.get(eco.canonical[name])
            if target is None:
                sys.exit(f"eco_patch: {eco.canonical[name]} of the synthesis is not in the base")
            targets = [target] + clones.get(target, [])
            for pin, bits in pins.items():
                if directions.get(pin) != "input" or pin in ("CLK", "clk"):
                    continue
                for copy in targets:
                    base_bits = base.cells[copy][1].get(pin, [])
                    for index, bit in enumerate(bits):
                        if index < len(base_bits):
                            pairs.append((copy, pin_key(pin, index if len(bits) > 1 else None), bit,
                                          base_bits[index]))
        for name, (direction, bit) in eco.ports.items():
            if direction != "output" or name.startswith("scan_out"):
                continue
            if name not in base.ports:
                sys.exit(f"eco_patch: port {name} is not in the base")
            pairs.append(("port", name, bit, base.ports[name][1]))
        return pairs

    def find_sinks(self, base_values, eco_values, forced, kept=None, computed=None):
        # Sinks whose function changed: where the values differ, or where the sink rests on other sources.
        # The second catches a change that needs a rare match (the release of one slot out of 32) that
        # random states can miss. A sink kept on a moved net reads that net's own value.
        kept = kept or {}
        base_support, own = self.base_supports(forced, kept)
        sinks = []
        for target, pin, eco_bit, base_bit in self.sink_pairs:
            value = self.value_of(base_values, base_bit)
            support = base_support.get(base_bit, 0)
            if base_bit in kept.get(target, ()):
                value, support = computed[base_bit], own[base_bit]
            if self.value_of(eco_values, eco_bit) != value or not self.matches(support, eco_bit):
                sinks.append((target, pin, eco_bit))
        return sinks


def origin_names(path, base):
    # Names of the base's nets in its own synthesis, where the base has lost them (a final netlist keeps
    # the top's nets, u_fetch's push_data among them, under the synthesis's numbered names only)
    if not path:
        return {}
    with open(path) as file:
        nets = json.load(file)["modules"]["kvg_top"]["netnames"]
    aliases = defaultdict(list)
    for name, net in nets.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit].append(bit_name(name, index, len(net["bits"]), net))
    found = {}
    for names in aliases.values():
        present = [name for name in names if name in base.by_name]
        if present:
            for name in names:
                found.setdefault(name, base.by_name[present[0]])
    return found


def find_forced(comparison, sinks, origin):
    # Find the nets that carry a changed function to many sinks, to give their loads the new function
    base, eco, lanes = comparison.base, comparison.eco, comparison.lanes
    base_comb, functions = comparison.base_comb, comparison.functions

    def settle(candidates, forced):
        # Force the candidates that differ, and keep those that the forced nets ahead of them do not explain
        for round_index in range(8):
            base_values, eco_values, computed = comparison.evaluate(forced or None)
            support, _ = comparison.base_supports(forced)
            added = {bit: source for bit, source in candidates.items() if bit not in forced and (
                base_values[bit] != eco_values[source] or not comparison.matches(support[bit], source))}
            forced = {**forced, **added}
            if not forced:
                break
            base_values, eco_values, computed = comparison.evaluate(forced)
            _, own = comparison.base_supports(forced)
            kept = {bit: source for bit, source in forced.items() if computed[bit] != eco_values[source]
                    or not comparison.matches(own[bit], source)}
            log(f"  round {round_index + 1}: {len(kept)} of {len(forced)} forced nets still differ")
            if len(kept) == len(forced) and not added:
                break
            forced = kept
        base_values, eco_values, _ = comparison.evaluate(forced or None)
        return forced, base_values, eco_values

    # Nets that keep their name in both netlists, between units and at unit pins
    # A constant net is left alone, since one tie drives every constant of its unit.
    automatic = re.compile(r"(^|[./])_\d+_$")
    between = {}
    for name, bit in eco.by_name.items():
        if automatic.search(name) or name in eco.ports or (name not in base.by_name and name not in origin):
            continue
        driver = eco.driver.get(bit)
        if driver is None or driver[0] == "port" or FLOP.match(eco.cells[driver[0]][0]):
            continue
        target = base.source(base.by_name[name] if name in base.by_name else origin[name])
        if target in base_comb.outputs and not base.cells[base.driver[target][0]][0].startswith("TIE"):
            between.setdefault(target, bit)
    log(f"{len(between)} named nets in both netlists")
    forced, base_values, eco_values = settle(between, {})
    log(f"{len(forced)} named nets changed: {' '.join(sorted(base.names[bit] for bit in forced))}")

    # Nets inside units that a synthesis net equals while the new registers stay idle
    # With the new flops at the value that they keep while no eviction starts, a changed net of the
    # synthesis takes the function of the base net that it replaces.
    sinks = comparison.find_sinks(base_values, eco_values, forced)
    log(f"{len(sinks)} changed sinks after the named nets")
    original, _, _ = comparison.evaluate()
    _, idle_values, _ = comparison.evaluate(idle=True)
    original_support, _ = comparison.base_supports({})
    lowest = max(8, lanes // 4096)
    values = defaultdict(list)
    for bit in base_comb.outputs:
        if bit in forced or bit not in base.names or base.source(bit) != bit:
            continue
        ones = bin(original[bit]).count("1")
        if lowest <= ones <= lanes - lowest:
            values[original[bit]].append(bit)
    near = {}
    seen = set()
    stack = [bit for target, pin, bit in sinks if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        driver = eco.driver.get(bit)
        if driver is None or driver[0] == "port":
            continue
        master, pins, directions = eco.cells[driver[0]]
        if FLOP.match(master) or master not in functions:
            continue
        # The base net must rest on no source that the synthesis net does not, since equal values alone
        # let a rare event (a carry through one slot's count) pass for another
        unit = eco.unit(driver[0])
        support = comparison.eco_support.get(bit, 0)
        candidates = sorted((candidate for candidate in values.get(idle_values[bit], [])
                             if original_support[candidate] & ~support == 0),
                            key=lambda candidate: (base.unit(base.driver[candidate][0]) != unit, candidate))
        if candidates and (eco_values[bit] != original[candidates[0]]
                           or not comparison.matches(original_support[candidates[0]], bit)):
            near.setdefault(candidates[0], bit)
        for pin, bits in pins.items():
            if directions.get(pin) == "input":
                stack.extend(bits)
    log(f"{len(near)} nets inside units equal to a base net while the new registers are idle")
    forced, _, _ = settle(near, forced)

    # Keep the loads of a moved net on its own driver where no sink behind them rests on all the sources
    # that the change brings in. A slot's ready state and the parking buffer's copy of it share a base
    # net, but only the state takes the release, so the parking buffer's loads stay.
    output_bits = {bit for direction, bit in base.ports.values() if direction == "output"}
    sink_bits = {(target, pin): eco_bit for target, pin, eco_bit, _ in comparison.sink_pairs}
    sink_pins = defaultdict(list)
    for target, pin, _, base_bit in comparison.sink_pairs:
        if target != "port":
            sink_pins[(target, base_bit)].append(pin)

    def wants(cell, bit, extra):
        # Whether any sink at or behind a load pin rests on all the new sources
        seen = set()
        stack = [(cell, bit)]
        while stack:
            cell, bit = stack.pop()
            if (cell, bit) in seen:
                continue
            seen.add((cell, bit))
            if (cell, bit) in sink_pins:
                if any(extra & ~comparison.eco_support.get(sink_bits[(cell, pin)], 0) == 0
                       for pin in sink_pins[(cell, bit)]):
                    return True
                continue
            master, pins, directions = base.cells[cell]
            if master not in functions or FLOP.match(master) or GATE.match(master):
                continue
            for out_pin, out_bits in pins.items():
                if directions.get(out_pin) == "output":
                    for out in out_bits:
                        if out in output_bits:
                            return True
                        stack.extend((load, out) for load, _, _ in base.loads.get(out, []))
        return False

    kept = defaultdict(set)
    for bit, source in forced.items():
        extra = comparison.eco_support.get(source, 0) & ~original_support.get(bit, 0)
        if not extra:
            continue
        for cell, _, _ in base.loads.get(bit, []):
            if not wants(cell, bit, extra):
                kept[cell].add(bit)
    log(f"{sum(len(bits) for bits in kept.values())} loads of moved nets keep the old function")
    return forced, dict(kept)


def build_patch(comparison, sinks, forced, kept, base_values, eco_values, computed, revision):
    base, eco, functions = comparison.base, comparison.eco, comparison.functions
    base_comb, eco_comb, mask = comparison.base_comb, comparison.eco_comb, comparison.mask
    lowest = max(8, comparison.lanes // 4096)
    infinite = len(eco_comb.lines) + 1
    base_support, own_support = comparison.base_supports(forced, kept)

    # Rank each moved net by the place of its new function in the synthesis's topological order. A net
    # behind a moved one takes that rank, and the new driver of a moved net uses only nets of a lower
    # rank than its own, so that no moved net can come to depend on itself.
    order = {out: index for index, (out, _) in enumerate(eco_comb.lines)}
    blocked = {}
    for bit, source in sorted(forced.items(), key=lambda item: order[item[1]]):
        for behind in fanout(base, functions, [bit]) | {bit}:
            blocked[behind] = order[source]

    def unit_of_net(bit):
        driver = base.driver.get(bit)
        if driver is None or driver[0] == "port":
            return ""
        return base.unit(driver[0])

    def is_buffered(bit):
        driver = base.driver.get(bit)
        return driver is not None and driver[0] != "port" and bool(BUFFER.match(base.cells[driver[0]][0]))

    # Index the base's nets by value, without ties, spares and forced nets
    table = defaultdict(list)
    for bit in range(base_comb.size):
        if bit not in base.driver or bit not in base.names or bit in forced:
            continue
        value = base_values[bit]
        ones = bin(value).count("1")
        if ones < lowest or ones > comparison.lanes - lowest:
            continue
        driver = base.driver[bit]
        if driver[0] != "port" and (base.cells[driver[0]][0].startswith("TIE") or driver[0].startswith("spare_")):
            continue
        table[value].append(bit)

    commands = []
    built = {}
    names = set()
    counter = [0]
    new_flop_names = {}
    for name in comparison.new_flops:
        unit = eco.unit(name)
        flop = f"{unit or 'top'}/{revision}_{eco.canonical[name].split('/')[-1]}"
        new_flop_names[name] = flop
        commands.append(f"flop {flop} {eco.cells[name][0]}")
    for name, target in sorted(comparison.mapping.items()):
        if pairing_key(base.canonical[target]) != pairing_key(eco.canonical[name]):
            commands.append(f"register {base.canonical[target]} {eco.canonical[name]}")

    def new_net(unit):
        counter[0] += 1
        name = f"{unit or 'top'}/{revision}_net_{counter[0]}"
        commands.append(f"net {name}")
        return name

    def unique(name):
        while name in names:
            counter[0] += 1
            name = f"{name}_{counter[0]}"
        names.add(name)
        return name

    def existing(value, eco_bit, unit, limit):
        # The base net of a value and of the synthesis net's sources, below the rank limit, in the unit where
        # it can be
        candidates = [bit for bit in table.get(value, []) if blocked.get(bit, -1) < limit
                      and comparison.matches(base_support.get(bit, 0), eco_bit)]
        if not candidates:
            return None
        return sorted(candidates, key=lambda bit: (unit_of_net(bit) != unit, is_buffered(bit), bit))[0]

    made = defaultdict(list)

    def reuse(value, bit, limit):
        # A net that the patch already built with this value and the synthesis net's sources
        # Synthesis can give one function two nets (a NAND2 beside the AND2 of the same inputs), and the
        # patch then builds it once.
        support = comparison.eco_support.get(bit, 0)
        for name, level, source in made.get(value, ()):
            if level < limit and comparison.eco_support.get(source, 0) == support:
                return name, level
        return None

    def build(bit, unit, limit):
        # A base net with the same value, an inverter of one, or a copy of the driving gate, returned with
        # the highest rank that it rests on
        if bit in built and built[bit][1] < limit:
            return built[bit]
        if bit in ("0", "1"):
            name = new_net(unit)
            commands.append(f"tie {name} {bit}")
            built[bit] = (name, -1)
            return built[bit]
        driver = eco.driver.get(bit)
        if driver is None:
            sys.exit(f"eco_patch: net {eco.names.get(bit, bit)} of the synthesis has no driver")
        if driver[0] == "port":
            built[bit] = (base.names[base.ports[driver[1]][1]], -1)
            return built[bit]
        cell = driver[0]
        master, pins, directions = eco.cells[cell]
        if cell in new_flop_names:
            name = new_net(unit)
            commands.append(f"connect {new_flop_names[cell]} QN {name}")
            built[bit] = (name, -1)
            return built[bit]
        match = existing(eco_values[bit], bit, unit, limit)
        if match is not None:
            built[bit] = (base.names[match], blocked.get(match, -1))
            return built[bit]
        again = reuse(eco_values[bit], bit, limit)
        if again:
            built[bit] = again
            return built[bit]
        inverse = existing(mask ^ eco_values[bit], bit, unit, limit)
        if inverse is not None and master in functions and not FLOP.match(master):
            name = new_net(unit)
            inverter = unique(f"{unit or 'top'}/{revision}_inv_{counter[0]}")
            commands.append(f"cell {inverter} INVx1_ASAP7_75t_L")
            commands.append(f"connect {inverter} A {base.names[inverse]}")
            commands.append(f"connect {inverter} Y {name}")
            built[bit] = (name, blocked.get(inverse, -1))
            made[eco_values[bit]].append((*built[bit], bit))
            return built[bit]
        if master not in functions or FLOP.match(master) or GATE.match(master):
            sys.exit(f"eco_patch: {eco.canonical[cell]} ({master}) drives a changed cone but has no match in the base")
        cell_unit = eco.unit(cell)
        inputs = []
        rank = -1
        for pin, bits in pins.items():
            if directions.get(pin) == "input":
                net, level = build(bits[0], cell_unit, limit)
                inputs.append((pin, net))
                rank = max(rank, level)
        instance = unique(f"{cell_unit or 'top'}/{revision}_{eco.canonical[cell].split('/')[-1].strip('_')}")
        name = new_net(cell_unit)
        commands.append(f"cell {instance} {master}")
        for pin, net in inputs:
            commands.append(f"connect {instance} {pin} {net}")
        output = [pin for pin, direction in directions.items() if direction == "output"][0]
        commands.append(f"connect {instance} {output} {name}")
        built[bit] = (name, rank)
        made[eco_values[bit]].append((*built[bit], bit))
        return built[bit]

    def cost_inverse(bit, limit, seen):
        # Cells for the inverse of a net: an inverted base net, the complement of its driver, or an inverter
        if not isinstance(bit, int) or (("not", bit) in built and built[("not", bit)][1] < limit):
            return 0
        if existing(mask ^ eco_values[bit], bit, "", limit) is not None or reuse(mask ^ eco_values[bit], bit, limit):
            return 0
        driver = eco.driver.get(bit)
        if driver and driver[0] != "port" and driver[0] not in new_flop_names \
                and complement(eco.cells[driver[0]][0], functions):
            master, pins, directions = eco.cells[driver[0]]
            return 1 + sum(cost(bits[0], limit, seen) for pin, bits in pins.items() if directions.get(pin) == "input")
        return 1 + cost(bit, limit, seen)

    def build_inverse(bit, unit, limit):
        key = ("not", bit)
        if key in built and built[key][1] < limit:
            return built[key]
        match = existing(mask ^ eco_values[bit], bit, unit, limit)
        if match is not None:
            built[key] = (base.names[match], blocked.get(match, -1))
            return built[key]
        again = reuse(mask ^ eco_values[bit], bit, limit)
        if again:
            built[key] = again
            return built[key]
        driver = eco.driver.get(bit)
        if driver and driver[0] != "port" and driver[0] not in new_flop_names \
                and complement(eco.cells[driver[0]][0], functions):
            master, pins, directions = eco.cells[driver[0]]
            inputs = [(pin, build(bits[0], unit, limit)) for pin, bits in pins.items()
                      if directions.get(pin) == "input"]
            instance = unique(f"{unit or 'top'}/{revision}_not_{eco.canonical[driver[0]].split('/')[-1].strip('_')}")
            name = new_net(unit)
            commands.append(f"cell {instance} {complement(master, functions)}")
            for pin, (net, _) in inputs:
                commands.append(f"connect {instance} {pin} {net}")
            output = [pin for pin, direction in directions.items() if direction == "output"][0]
            commands.append(f"connect {instance} {output} {name}")
            built[key] = (name, max([level for _, (_, level) in inputs] + [-1]))
            made[mask ^ eco_values[bit]].append((*built[key], bit))
            return built[key]
        net, level = build(bit, unit, limit)
        name = new_net(unit)
        instance = unique(f"{unit or 'top'}/{revision}_inv_{counter[0]}")
        commands.append(f"cell {instance} INVx1_ASAP7_75t_L")
        commands.append(f"connect {instance} A {net}")
        commands.append(f"connect {instance} Y {name}")
        built[key] = (name, level)
        made[mask ^ eco_values[bit]].append((*built[key], bit))
        return built[key]

    def cost(bit, limit, seen):
        # Cells that build() would add for a net, counting each shared one once
        if not isinstance(bit, int) or bit in seen or (bit in built and built[bit][1] < limit):
            return 0
        seen.add(bit)
        driver = eco.driver.get(bit)
        if driver is None or driver[0] == "port" or driver[0] in new_flop_names:
            return 0
        if existing(eco_values[bit], bit, "", limit) is not None or reuse(eco_values[bit], bit, limit):
            return 0
        if existing(mask ^ eco_values[bit], bit, "", limit) is not None:
            return 1
        master, pins, directions = eco.cells[driver[0]]
        return 1 + sum(cost(bits[0], limit, seen) for pin, bits in pins.items() if directions.get(pin) == "input")

    def terms(bit, depth):
        # Nets of a cone near its output, and the products that its AND-OR gates form from two inputs
        found = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            bit, level = stack.pop()
            if not isinstance(bit, int) or bit in seen or level > depth:
                continue
            seen.add(bit)
            if level:
                found.append(((bit,), eco_values[bit]))
            driver = eco.driver.get(bit)
            if driver is None or driver[0] == "port" or driver[0] in new_flop_names:
                continue
            master, pins, directions = eco.cells[driver[0]]
            if master not in functions or FLOP.match(master):
                continue
            inputs = {pin: bits[0] for pin, bits in pins.items() if directions.get(pin) == "input"}
            for first, second in (("A1", "A2"), ("B1", "B2"), ("C1", "C2")):
                if isinstance(inputs.get(first), int) and isinstance(inputs.get(second), int):
                    pair = (inputs[first], inputs[second])
                    found.append((pair, eco_values[pair[0]] & eco_values[pair[1]]))
            stack.extend((input_bit, level + 1) for input_bit in inputs.values())
        return found

    # Ways to give a net its new function from its own function and one or two terms of the synthesis's
    # cone: each names the cell, and its pins on the own net and on the terms or their inverses
    single_forms = (
        ("and", lambda own, t: own & t[0], "AND2x2", {"B": "own", "A": (0, False)}),
        ("or", lambda own, t: own | t[0], "OR2x2", {"B": "own", "A": (0, False)}),
        ("and_not", lambda own, t: own & ~t[0], "AND2x2", {"B": "own", "A": (0, True)}),
        ("or_not", lambda own, t: own | ~t[0], "OR2x2", {"B": "own", "A": (0, True)}),
    )
    pair_forms = (
        ("and", lambda own, t: own & t[0] & t[1], "AND3x1", {"C": "own", "A": (0, False), "B": (1, False)}),
        ("or", lambda own, t: own | (t[0] & t[1]), "AO21x1", {"B": "own", "A1": (0, False), "A2": (1, False)}),
        ("and_not", lambda own, t: own & ~(t[0] & t[1]), "OA21x2", {"B": "own", "A1": (0, True), "A2": (1, True)}),
        ("or_not", lambda own, t: own | ~(t[0] & t[1]), "OR3x1", {"C": "own", "A": (0, True), "B": (1, True)}),
        ("select", lambda own, t: (t[0] & own) | (~t[0] & t[1]), "AO22x1",
         {"A2": "own", "A1": (0, False), "B1": (0, True), "B2": (1, False)}),
        ("select", lambda own, t: (t[0] & own) | (~t[0] & ~t[1]), "AO22x1",
         {"A2": "own", "A1": (0, False), "B1": (0, True), "B2": (1, True)}),
        ("select", lambda own, t: (~t[0] & own) | (t[0] & t[1]), "AO22x1",
         {"A2": "own", "A1": (0, True), "B1": (0, False), "B2": (1, False)}),
        ("select", lambda own, t: (~t[0] & own) | (t[0] & ~t[1]), "AO22x1",
         {"A2": "own", "A1": (0, True), "B1": (0, False), "B2": (1, True)}),
    )

    def delta(own, own_support, bit, limit):
        # The cheapest form of the new function on the own net, if any, as (cells, master, pins, terms)
        target = eco_values[bit]
        singles = [(term[0], value) for term, value in terms(bit, 3) if len(term) == 1]
        candidates = [(form, (term,)) for term, _ in singles for form in single_forms]
        candidates += [(form, term) for term, _ in terms(bit, 3) if len(term) == 2 for form in pair_forms[:4]]
        candidates += [(form, (first, second)) for first, _ in singles for second, _ in singles
                       if first != second for form in pair_forms[4:]]
        best = None
        for (name, function, master, pins), term in candidates:
            if function(own, [eco_values[term_bit] for term_bit in term]) & mask != target:
                continue
            term_support = own_support
            for term_bit in term:
                term_support |= comparison.eco_support.get(term_bit, 0)
            if not comparison.matches(term_support, bit):
                continue
            seen = set()
            price = 1
            for use in pins.values():
                if use != "own":
                    price += (cost_inverse if use[1] else cost)(term[use[0]], limit, seen)
            if best is None or price < best[0]:
                best = (price, name, master, pins, term)
        return best

    def build_delta(form, unit, limit):
        # Build the combining cell, returning its output net and the pin for the own net
        _, name, master, pins, term = form
        inputs = {}
        for pin, use in pins.items():
            if use != "own":
                inputs[pin] = (build_inverse if use[1] else build)(term[use[0]], unit, limit)[0]
        net = new_net(unit)
        cell = unique(f"{unit or 'top'}/{revision}_{name}_{counter[0]}")
        commands.append(f"cell {cell} {master}_ASAP7_75t_L")
        for pin, input_net in inputs.items():
            commands.append(f"connect {cell} {pin} {input_net}")
        output = "Y"
        commands.append(f"connect {cell} {output} {net}")
        return net, (cell, [pin for pin, use in pins.items() if use == "own"][0])

    def cell_value(cell, pin, value):
        # A base cell's output in every state, with one input pin held at the given value
        master, pins, directions = base.cells[cell]
        inputs = defaultdict(int)
        for name, bits in pins.items():
            if directions.get(name) != "output":
                bit = bits[0]
                inputs[name] = computed[bit] if bit in kept.get(cell, ()) else comparison.value_of(base_values, bit)
        inputs[pin] = value
        output = [name for name, direction in directions.items() if direction == "output"][0]
        text = re.sub(r"\[(\w+)\]", lambda match: f"x[{match.group(1)!r}]", functions[master][output])
        return eval(text, {"M": mask, "x": inputs}) & mask

    share_forms = (
        ("copy", lambda own, term: term, None, False),
        ("copy_not", lambda own, term: mask ^ term, None, True),
        ("and", lambda own, term: own & term, "AND2x2", False),
        ("and_not", lambda own, term: own & ~term, "AND2x2", True),
        ("or", lambda own, term: own | term, "OR2x2", False),
        ("or_not", lambda own, term: own | (mask ^ term), "OR2x2", True),
    )

    def share_inputs(sinks):
        # Give a net that the drivers of several moved nets read a new function at those pins, where one
        # cell there is cheaper than a new driver for each moved net. The frame bits of the fetch port's
        # word all read ~answer_valid, and one cell on it masks all of them for an acknowledge.
        moved = {pin: bit for target, pin, bit in sinks if target == "net"}
        kept_bits = {bit for bits in kept.values() for bit in bits}
        groups = defaultdict(list)
        for net in moved:
            driver = base.driver.get(net)
            if net in kept_bits or driver is None or driver[0] == "port":
                continue
            master, pins, directions = base.cells[driver[0]]
            if master not in functions or FLOP.match(master) or list(directions.values()).count("output") != 1:
                continue
            reads = defaultdict(list)
            for name, bits in pins.items():
                if directions.get(name) != "output" and isinstance(bits[0], int):
                    reads[bits[0]].append(name)
            for bit, names in reads.items():
                if len(names) == 1 and bit not in moved and bit in base.names:
                    groups[bit].append((net, driver[0], names[0]))
        done = set()
        for shared, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
            members = [member for member in members if member[0] not in done]
            if len(members) < 3:
                continue

            # Find the value that the shared pin needs in each state, where one value gives every target
            care = value = 0
            usable = []
            for net, cell, pin in members:
                target = eco_values[moved[net]]
                one = ~(cell_value(cell, pin, mask) ^ target) & mask
                zero = ~(cell_value(cell, pin, 0) ^ target) & mask
                member_care = one ^ zero
                if one | zero != mask or (one ^ value) & care & member_care:
                    continue
                care |= member_care
                value |= one & member_care
                usable.append((net, cell, pin))
            if len(usable) < 3:
                continue

            # Price the moved nets' own drivers against one new net for the shared pins
            limit = min(order[moved[net]] for net, _, _ in usable)
            support = 0
            for net, _, _ in usable:
                support |= comparison.eco_support.get(moved[net], 0)
            price = 0
            for net, _, _ in usable:
                form = delta(computed.get(net, base_values[net]), own_support[net], moved[net], order[moved[net]])
                price += min(form[0] if form else infinite, cost(moved[net], order[moved[net]], set()))
            own = base_values[shared]
            best = None
            for term in eco_comb.outputs:
                if comparison.eco_support.get(term, 0) & ~support:
                    continue
                for name, function, master, inverted in share_forms:
                    if (function(own, eco_values[term]) ^ value) & care:
                        continue
                    cells = (0 if master is None else 1) + (cost_inverse if inverted else cost)(term, limit, set())
                    if best is None or cells < best[0]:
                        best = (cells, name, master, inverted, term)
            if best is None or best[0] >= price:
                continue

            # Build the new net and move the shared pins onto it
            cells, name, master, inverted, term = best
            before = sum(1 for line in commands if line.startswith("cell "))
            unit = unit_of_net(usable[0][0])
            net = (build_inverse if inverted else build)(term, unit, limit)[0]
            if master:
                output = new_net(unit)
                cell = unique(f"{unit or 'top'}/{revision}_share_{counter[0]}")
                commands.append(f"cell {cell} {master}_ASAP7_75t_L")
                commands.append(f"connect {cell} A {net}")
                commands.append(f"connect {cell} B {base.names[shared]}")
                commands.append(f"connect {cell} Y {output}")
                net = output
            for moved_net, cell, pin in usable:
                commands.append(f"connect {cell} {pin} {net}")
                done.add(moved_net)
            log(f"  net {base.names[shared]} at the inputs of {len(usable)} moved nets' drivers ({name}): "
                f"{sum(1 for line in commands if line.startswith('cell ')) - before} cells in place of {price}")
        return [sink for sink in sinks if sink[0] != "net" or sink[1] not in done]

    # Build the new flops' inputs, the shared inputs of moved nets, the moved nets' new drivers, then the
    # changed sinks' cones
    for name in comparison.new_flops:
        net, _ = build(eco.bit(name, "D"), eco.unit(name), infinite)
        commands.append(f"connect {new_flop_names[name]} D {net}")
    sinks = share_inputs(sinks)
    for target, pin, bit in sinks:
        before = sum(1 for line in commands if line.startswith("cell "))
        if target == "net":
            unit, limit = unit_of_net(pin), order[bit]
            form = delta(computed.get(pin, base_values[pin]), own_support[pin], bit, limit)
            if form and form[0] <= cost(bit, limit, set()):
                net, old_input = build_delta(form, unit, limit)
                label = f"net {base.names[pin]} as its own function and a term ({form[1]})"
            else:
                net, _ = build(bit, unit, limit)
                old_input = None
                label = f"net {base.names[pin]}"
            loads = [(cell, cell_pin, index) for cell, cell_pin, index in base.loads.get(pin, [])
                     if pin not in kept.get(cell, ())]
            if len(loads) == len(base.loads.get(pin, [])):
                commands.append(f"move {base.names[pin]} {net}")
            else:
                for cell, cell_pin, index in loads:
                    commands.append(f"connect {cell} {pin_key(cell_pin, index)} {net}")
                for name, (direction, port_bit) in base.ports.items():
                    if direction == "output" and port_bit == pin:
                        commands.append(f"port {name} {net}")
                label += f", {len(loads)} of {len(base.loads.get(pin, []))} loads"
            if old_input:
                commands.append(f"connect {old_input[0]} {old_input[1]} {base.names[pin]}")
        else:
            # A sink takes its new function from the net that it reads now where that is cheaper
            unit = base.unit(target) if target != "port" else ""
            current = comparison.base_sink(target, pin)
            if current in kept.get(target, ()):
                own, current_support = computed[current], own_support[current]
            else:
                own, current_support = base_values[current], base_support.get(current, 0)
            form = delta(own, current_support, bit, infinite) if isinstance(current, int) else None
            if form and form[0] <= cost(bit, infinite, set()):
                net, old_input = build_delta(form, unit, infinite)
                commands.append(f"connect {old_input[0]} {old_input[1]} {base.names[current]}")
                label = f"{base.canonical.get(target, 'port')} {pin} as its own function and a term ({form[1]})"
            else:
                net, _ = build(bit, unit, infinite)
                label = f"{base.canonical.get(target, 'port')} {pin}"
            commands.append(f"port {pin} {net}" if target == "port" else f"connect {target} {pin} {net}")
        log(f"  {label}: {sum(1 for line in commands if line.startswith('cell ')) - before} cells")
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="JSON of the netlist to patch (the previous final netlist)")
    parser.add_argument("--eco", required=True, help="JSON of the revision's synthesis, flattened")
    parser.add_argument("--liberty", required=True, help="file that lists the cell libraries")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=65536)
    parser.add_argument("--cycles", type=int, default=160)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held in the sequential run, as NAME=0")
    parser.add_argument("--patterns", help="states of failed proofs, one line each")
    parser.add_argument("--origin", help="JSON of the synthesis that the base netlist was built from")
    parser.add_argument("--direct-sinks", type=int, default=16,
                        help="changed sinks up to which every cone is copied without moving nets")
    arguments = parser.parse_args()

    # Read both netlists and the cells' functions
    base = Netlist(arguments.base)
    eco = Netlist(arguments.eco)
    masters = {cell[0] for netlist in (base, eco) for cell in netlist.cells.values()}
    masters |= {f"{family}_ASAP7_75t_L" for family in COMPLEMENTS.values()} | \
        {f"{family}_ASAP7_75t_L" for family in ("AND3x1", "OA21x2", "AO21x1", "AND2x2", "OR2x2", "OR3x1", "AO22x1",
                                                 "INVx1")}
    with open(arguments.liberty) as listing:
        functions = read_liberty(listing.read().split(), masters)
    log(f"base {len(base.cells)} cells, {arguments.revision} synthesis {len(eco.cells)} cells, "
        f"{len(functions)} cell functions")

    mapping, new_flops, idle = pair_registers(base, eco, functions, arguments)

    # Check that every paired register keeps its clock gate, and that new ones are on the root clock
    for name, target in mapping.items():
        if eco.clock_source(name) != base.clock_source(target):
            sys.exit(f"eco_patch: {eco.canonical[name]} is clocked from {eco.clock_source(name)} in the synthesis "
                     f"but {base.canonical[target]} from {base.clock_source(target)} in the base")
    for name in new_flops:
        if eco.clock_source(name) != "clk":
            sys.exit(f"eco_patch: new register {eco.canonical[name]} is clocked from {eco.clock_source(name)}, "
                     f"but new flops join the ungated clk leaves only")

    # Compare every register input, clock gate pin, macro input and output port
    comparison = Comparison(base, eco, functions, mapping, new_flops, idle, arguments.lanes,
                            read_patterns(arguments.patterns, eco))
    base_values, eco_values, _ = comparison.evaluate()
    sinks = comparison.find_sinks(base_values, eco_values, {})
    by_unit = defaultdict(int)
    for target, pin, _ in sinks:
        by_unit[base.unit(target) if target != "port" else "port"] += 1
    log(f"{len(sinks)} changed sinks: "
        + " ".join(f"{unit or 'top'} {count}" for unit, count in sorted(by_unit.items())))

    # Move the changed nets that reach many sinks, then rebuild what still differs
    forced, kept = {}, {}
    if len(sinks) > arguments.direct_sinks:
        forced, kept = find_forced(comparison, sinks, origin_names(arguments.origin, base))
    base_values, eco_values, computed = comparison.evaluate(forced or None, kept=kept)
    sinks = [("net", bit, source) for bit, source in sorted(forced.items())] + \
        comparison.find_sinks(base_values, eco_values, forced, kept, computed)
    log(f"{len(forced)} nets moved to a new driver, {len(sinks) - len(forced)} sinks rebuilt")

    patch = build_patch(comparison, sinks, forced, kept, base_values, eco_values, computed, arguments.revision)
    cells = sum(1 for line in patch if line.startswith(("cell ", "flop ", "tie ")))
    with open(arguments.out, "w") as file:
        file.write("\n".join(patch) + "\n")
    log(f"{len(comparison.flipped)} sets of sources flipped to find the sources that a synthesis net ignores")
    log(f"wrote {arguments.out}: {cells} cells, {len(new_flops)} of them flops, {len(sinks)} sinks rewired")


if __name__ == "__main__":
    main()
