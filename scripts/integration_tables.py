#!/usr/bin/env python3
# Integration tables of a hard block: outline, pin map by edge and port timing at each corner
#
# Usage: python3 scripts/integration_tables.py --lef LEF --ss LIB --tt LIB --ff LIB --out RST
#          [--load FF] [--no-arcs PORT=REASON ...]
#
# Reads the block's LEF abstract and its three Liberty timing views and writes a reStructuredText
# fragment for doc/integration.rst to include. Its header names the command and the input files with
# paths relative to the repository root, so the fragment names no path of this machine; a path
# outside the repository is an error.
#
# Pin map: each signal pin goes to the edge that its rectangles touch. A pin on no edge, or on two,
# is an error. Along an edge the pins of one bus form a group, split where a gap between them is more
# than four times their usual pitch, so that a bus spread over several places gives a row for each.
#
# Port timing: setup_rising and hold_rising arcs of the inputs against clk, rising_edge arcs of the
# outputs from clk at one load, and the clock pin's own data (clock tree path arcs, minimum period and
# pulse width where given). Any other arc, a port that is in one file and not the other, a group
# without the arcs its direction calls for, or a construct that this reader does not know where it
# needs one, stops it with a line that starts with FAIL, and no fragment is written.
#
# Only the standard library is used.

import argparse
import hashlib
import os
import re
import shlex
import sys
import traceback

CORNERS = ("ss", "tt", "ff")
EDGES = ("west", "south", "east", "north")
CLOCK = "clk"
SPLIT_FACTOR = 4

# Arcs read, by the side of the port they sit on
INPUT_ARCS = ("setup_rising", "hold_rising")
OUTPUT_ARCS = ("rising_edge",)
CLOCK_ARCS = ("min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width")
CLOCK_ATTRIBUTES = ("min_period", "min_pulse_width_high", "min_pulse_width_low")


class Fail(Exception):
    pass


def fail(message):
    raise Fail(message)


REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def repo_path(path):
    """The path relative to the repository root, without following links."""
    relative = os.path.relpath(os.path.abspath(path), REPO)
    if relative == os.pardir or relative.startswith(os.pardir + os.sep):
        fail(f"{path} is outside the repository, so the fragment could not name it; "
             "give a path inside it (a link in build/ will do)")
    return relative


def file_record(path):
    """Size and SHA-256 prefix of an input, for the fragment's header."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return os.path.getsize(path), digest.hexdigest()[:16]


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")
    with open(path, encoding="utf-8", errors="strict") as stream:
        return stream.read()


# ---------------------------------------------------------------------------------------------
# LEF

class Pin:
    __slots__ = ("name", "direction", "use", "rects", "layers")

    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []      # (layer, x0, y0, x1, y1) in database units
        self.layers = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None     # (width, height) in database units
        self.origin = (0, 0)
        self.foreign = None
        self.macro_class = None
        self.pins = {}


# Statements skipped inside MACRO, PIN and PORT: they do not bear on the tables
MACRO_SKIP = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK",
              "DENSITY"}
PIN_SKIP = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
            "PROPERTY", "ANTENNAMODEL"}
PORT_SKIP = {"CLASS", "WIDTH"}


def lef_statements(text):
    """Statements of a LEF file as word lists, each ended by ';' or taken alone for END and blocks."""
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        words.extend(line.replace(";", " ; ").split())
    return words


def read_lef(source, path):
    text = read_text(source, "LEF")
    words = lef_statements(text)
    position = 0
    dbu = None
    busbit = "[]"
    macros = []

    def statement():
        nonlocal position
        start = position
        while position < len(words) and words[position] != ";":
            position += 1
        if position >= len(words):
            fail(f"{path}: statement {' '.join(words[start:start + 4])} has no ';'")
        position += 1
        return words[start:position - 1]

    def number(word, where):
        try:
            value = float(word)
        except ValueError:
            fail(f"{path}: {where}: '{word}' is not a number")
        return int(round(value * (dbu or 1000)))

    while position < len(words):
        word = words[position]
        if word == "VERSION" or word == "DIVIDERCHAR" or word == "NAMESCASESENSITIVE":
            statement()
        elif word == "BUSBITCHARS":
            chars = statement()[1].strip('"')
            if len(chars) != 2:
                fail(f"{path}: BUSBITCHARS {chars} not understood")
            busbit = chars
        elif word == "UNITS":
            position += 1
            while words[position] != "END":
                item = statement()
                if item[:2] == ["DATABASE", "MICRONS"]:
                    dbu = int(item[2])
            position += 2
        elif word == "MACRO":
            macro = Macro(words[position + 1])
            position += 2
            if dbu is None:
                fail(f"{path}: MACRO {macro.name} before any UNITS DATABASE MICRONS")
            while True:
                if position >= len(words):
                    fail(f"{path}: MACRO {macro.name} has no END")
                word = words[position]
                if word == "END":
                    if words[position + 1] != macro.name:
                        fail(f"{path}: END {words[position + 1]} inside MACRO {macro.name}")
                    position += 2
                    break
                if word == "SIZE":
                    item = statement()
                    if len(item) != 4 or item[2] != "BY":
                        fail(f"{path}: SIZE of {macro.name} not understood: {' '.join(item)}")
                    macro.size = (number(item[1], "SIZE"), number(item[3], "SIZE"))
                elif word == "ORIGIN":
                    item = statement()
                    macro.origin = (number(item[1], "ORIGIN"), number(item[2], "ORIGIN"))
                elif word == "FOREIGN":
                    macro.foreign = " ".join(statement()[1:])
                elif word == "CLASS":
                    macro.macro_class = " ".join(statement()[1:])
                elif word in MACRO_SKIP:
                    statement()
                elif word == "OBS":
                    position += 1
                    while words[position] != "END":
                        position += 1
                    position += 1
                elif word == "PIN":
                    pin = Pin(words[position + 1])
                    position += 2
                    while True:
                        word = words[position]
                        if word == "END":
                            if words[position + 1] != pin.name:
                                fail(f"{path}: END {words[position + 1]} inside PIN {pin.name}")
                            position += 2
                            break
                        if word == "DIRECTION":
                            pin.direction = statement()[1].lower()
                        elif word == "USE":
                            pin.use = statement()[1].upper()
                        elif word in PIN_SKIP or word.startswith("ANTENNA"):
                            statement()
                        elif word == "PORT":
                            position += 1
                            layer = None
                            while words[position] != "END":
                                item = statement()
                                if item[0] == "LAYER":
                                    layer = item[1]
                                    if layer not in pin.layers:
                                        pin.layers.append(layer)
                                elif item[0] == "RECT":
                                    coordinates = item[1:]
                                    if coordinates[0] == "MASK":
                                        coordinates = coordinates[2:]
                                    if len(coordinates) != 4 or layer is None:
                                        fail(f"{path}: RECT of pin {pin.name} not understood: {' '.join(item)}")
                                    x0, y0, x1, y1 = (number(c, f"pin {pin.name}") for c in coordinates)
                                    pin.rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                                elif item[0] in PORT_SKIP:
                                    pass
                                else:
                                    fail(f"{path}: pin {pin.name} has a {item[0]} in its PORT, which this "
                                         "script does not read (it reads LAYER and RECT)")
                            position += 1
                        else:
                            fail(f"{path}: statement {word} in PIN {pin.name} not understood")
                    if pin.name in macro.pins:
                        fail(f"{path}: pin {pin.name} given twice")
                    macro.pins[pin.name] = pin
                else:
                    fail(f"{path}: statement {word} in MACRO {macro.name} not understood")
            macros.append(macro)
        elif word == "END" and words[position + 1:position + 2] == ["LIBRARY"]:
            position += 2
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "PROPERTYDEFINITIONS"):
            name = words[position + 1] if word not in ("PROPERTYDEFINITIONS",) else word
            position += 2
            while not (words[position] == "END" and words[position + 1] == name):
                position += 1
            position += 2
        else:
            fail(f"{path}: statement {word} not understood")

    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, expected one")
    macro = macros[0]
    if macro.size is None:
        fail(f"{path}: MACRO {macro.name} has no SIZE")
    for pin in macro.pins.values():
        if pin.direction is None:
            fail(f"{path}: pin {pin.name} has no DIRECTION")
        if not pin.rects:
            fail(f"{path}: pin {pin.name} has no RECT")
    return macro, dbu, busbit


def is_supply(pin):
    return pin.use in ("POWER", "GROUND")


def pin_edge(pin, macro, path):
    """Edge of a signal pin and its span along that edge, in database units of the outline's frame."""
    width, height = macro.size
    ox, oy = macro.origin
    edges = set()
    spans = []
    for layer, x0, y0, x1, y1 in pin.rects:
        x0, x1, y0, y1 = x0 + ox, x1 + ox, y0 + oy, y1 + oy
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            fail(f"{path}: pin {pin.name} has a shape outside the outline ({x0} {y0} {x1} {y1} dbu)")
        touched = []
        if x0 == 0:
            touched.append(("west", y0, y1))
        if y0 == 0:
            touched.append(("south", x0, x1))
        if x1 == width:
            touched.append(("east", y0, y1))
        if y1 == height:
            touched.append(("north", x0, x1))
        for edge, low, high in touched:
            edges.add(edge)
            spans.append((low, high))
    if not edges:
        layer, x0, y0, x1, y1 = pin.rects[0]
        fail(f"{path}: pin {pin.name} lies on no edge of the outline (its shape on {layer} spans "
             f"{x0 / DBU:g} {y0 / DBU:g} to {x1 / DBU:g} {y1 / DBU:g} um)")
    if len(edges) > 1:
        fail(f"{path}: pin {pin.name} touches the {' and '.join(sorted(edges))} edges, so its edge is ambiguous")
    return edges.pop(), min(low for low, _ in spans), max(high for _, high in spans)


# ---------------------------------------------------------------------------------------------
# Liberty

class Group:
    __slots__ = ("kind", "args", "attrs", "groups", "line")

    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []
        self.line = line

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'[ \t\r\f]+|\\\r?\n|/\*.*?\*/|\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    """Tokens as (text, line); strings keep their quotes."""
    line = 1
    position = 0
    length = len(text)
    match = TOKEN.match
    while position < length:
        found = match(text, position)
        if not found:
            fail(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        token = found.group()
        position = found.end()
        first = token[0]
        if first in " \t\r\f" or first == "\\":
            line += token.count("\n")
            continue
        if first == "\n":
            line += 1
            continue
        if token.startswith("/*"):
            line += token.count("\n")
            continue
        yield token, line


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty_tree(text, path):
    tokens = liberty_tokens(text, path)
    pending = []

    def take():
        if pending:
            return pending.pop()
        return next(tokens, (None, None))

    def body(group, closed):
        while True:
            token, line = take()
            if token is None:
                if closed:
                    fail(f"{path}: group {group.kind} from line {group.line} has no closing brace")
                return
            if token == "}":
                if not closed:
                    fail(f"{path}:{line}: '}}' with no group open")
                return
            if token in "(){}:;,":
                fail(f"{path}:{line}: '{token}' where a name was expected")
            name = token
            following, following_line = take()
            if following == ":":
                # Simple attribute: its value runs to ';' or to the end of its line
                value = []
                while True:
                    item, item_line = take()
                    if item is None or item == ";":
                        break
                    if item == "}" or item_line != line:
                        pending.append((item, item_line))
                        break
                    value.append(unquote(item))
                group.attrs[name] = " ".join(value)
            elif following == "(":
                args = []
                while True:
                    item, item_line = take()
                    if item is None:
                        fail(f"{path}:{line}: {name}( has no ')'")
                    if item == ")":
                        break
                    if item != ",":
                        args.append(unquote(item))
                after, after_line = take()
                if after == "{":
                    child = Group(name, args, line)
                    body(child, True)
                    group.groups.append(child)
                elif after == ";":
                    group.attrs[name] = args
                else:
                    pending.append((after, after_line))
                    group.attrs[name] = args
            else:
                fail(f"{path}:{line}: '{name}' is followed by '{following}', not ':' or '('")

    root = Group("file", [], 0)
    body(root, False)
    libraries = root.sub("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        fail(f"{path}: expected one library group, found {len(root.groups)} top-level groups")
    return libraries[0]


TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_UNITS_FF = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


def time_scale(library, path):
    unit = library.attrs.get("time_unit")
    if unit is None:
        fail(f"{path}: the library gives no time_unit")
    found = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", unit)
    if not found or found.group(2).lower() not in TIME_UNITS_PS:
        fail(f"{path}: time_unit '{unit}' not understood")
    return float(found.group(1)) * TIME_UNITS_PS[found.group(2).lower()], unit


def cap_scale(library, path):
    unit = library.attrs.get("capacitive_load_unit")
    if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in CAP_UNITS_FF:
        fail(f"{path}: capacitive_load_unit {unit} not understood")
    return float(unit[0]) * CAP_UNITS_FF[unit[1].lower()], f"{unit[0]}{unit[1]}"


def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        fail(f"{where}: '{text[:40]}' holds something other than numbers")


class Table:
    """A Liberty table as its axes (variable, index) and its values, in the library's units."""

    def __init__(self, group, templates, where):
        self.where = f"{where}, {group.kind}"
        name = group.args[0] if group.args else "scalar"
        variables, indices = [], []
        if name != "scalar":
            template = templates.get(name)
            if template is None:
                fail(f"{self.where}: table template {name} is not defined")
            for number in (1, 2, 3):
                variable = template.attrs.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.attrs.get(f"index_{number}", template.attrs.get(f"index_{number}"))
                if index is None:
                    fail(f"{self.where}: no index_{number}")
                variables.append(variable)
                indices.append(numbers(" ".join(index), self.where))
        if len(variables) > 2:
            fail(f"{self.where}: a table of {len(variables)} dimensions is not read by this script")
        rows = [numbers(row, self.where) for row in group.attrs.get("values", [])]
        if not rows:
            fail(f"{self.where}: no values")
        if len(variables) == 0:
            shape_ok = len(rows) == 1 and len(rows[0]) == 1
        elif len(variables) == 1:
            shape_ok = len(rows) == 1 and len(rows[0]) == len(indices[0])
        else:
            shape_ok = len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows)
        if not shape_ok:
            fail(f"{self.where}: values do not match the table's indices")
        self.variables, self.indices, self.rows = variables, indices, rows

    def at_load(self, load):
        """Values over every axis other than the output load, with that axis interpolated at load."""
        if "total_output_net_capacitance" not in self.variables:
            return [value for row in self.rows for value in row]
        axis = self.variables.index("total_output_net_capacitance")
        index = self.indices[axis]
        if not index[0] <= load <= index[-1]:
            fail(f"{self.where}: the load lies outside the table's index {index[0]:g} to {index[-1]:g}")
        upper = next(position for position, value in enumerate(index) if value >= load)
        lower = max(upper - 1, 0)
        weight = 0.0 if upper == lower else (load - index[lower]) / (index[upper] - index[lower])

        def mix(values):
            return values[lower] + (values[upper] - values[lower]) * weight

        if len(self.variables) == 1:
            return [mix(self.rows[0])]
        if axis == 1:
            return [mix(row) for row in self.rows]
        return [mix(column) for column in zip(*self.rows)]

    def all_values(self):
        return [value for row in self.rows for value in row]


class LibertyView:
    """The pins and arcs of one cell of one corner, with times in ps."""

    def __init__(self, source, path, corner, cell_name, load_ff, busbit):
        self.path = path
        self.corner = corner
        text = read_text(source, f"Liberty view of the {corner.upper()} corner")
        library = read_liberty_tree(text, path)
        del text
        self.library = library.args[0] if library.args else "?"
        if not re.search(rf"(^|_){corner}$", self.library, re.I):
            fail(f"{path}: library {self.library} is given as the {corner.upper()} corner, but its name "
                 f"does not end with _{corner}")
        self.ps, self.time_unit = time_scale(library, path)
        cap_ff, self.cap_unit = cap_scale(library, path)
        self.load = load_ff / cap_ff
        self.conditions = {key: library.attrs.get(key) for key in ("nom_process", "nom_voltage", "nom_temperature")}
        templates = {group.args[0]: group for group in library.groups
                     if group.kind in ("lu_table_template", "power_lut_template") and group.args}
        types = {group.args[0]: group for group in library.sub("type") if group.args}
        cells = [group for group in library.sub("cell") if group.args and group.args[0] == cell_name]
        if len(cells) != 1:
            names = [group.args[0] for group in library.sub("cell") if group.args]
            fail(f"{path}: expected one cell {cell_name}, the library has {names}")
        cell = cells[0]
        self.pins = {}         # name -> direction
        self.supplies = set()  # pg_pin names
        self.arcs = {}         # name -> list of (timing_type, kind, values in ps)
        self.clock = {}        # clock pin data, in ps or library capacitance
        self.arc_counts = {}
        open_, close = busbit

        def add_pin(name, group, direction):
            if name in self.pins:
                fail(f"{path}: pin {name} given twice")
            self.pins[name] = direction
            self.arcs[name] = []
            if group is not None:
                read_arcs(name, group, direction)

        def read_arcs(name, group, direction):
            where = f"{path}: pin {name}"
            for timing in group.sub("timing"):
                timing_type = timing.attrs.get("timing_type", "combinational")
                related = timing.attrs.get("related_pin")
                self.arc_counts[timing_type] = self.arc_counts.get(timing_type, 0) + 1
                if name == CLOCK:
                    if timing_type not in CLOCK_ARCS:
                        fail(f"{where}: clock pin arc {timing_type} is not read by this script")
                elif timing_type in INPUT_ARCS:
                    if direction not in ("input", "inout"):
                        fail(f"{where}: {timing_type} arc on a pin of direction {direction}")
                elif timing_type in OUTPUT_ARCS:
                    if direction not in ("output", "inout"):
                        fail(f"{where}: {timing_type} arc on a pin of direction {direction}")
                else:
                    fail(f"{where}: arc of timing_type {timing_type} (related pin {related}) is not read by "
                         f"this script, which reads {', '.join(INPUT_ARCS + OUTPUT_ARCS + CLOCK_ARCS)}")
                if name != CLOCK and related != CLOCK:
                    fail(f"{where}: {timing_type} arc related to {related}, not {CLOCK}")
                if name != CLOCK and not timing.sub("cell_rise") + timing.sub("cell_fall") \
                        + timing.sub("rise_constraint") + timing.sub("fall_constraint"):
                    fail(f"{where}: {timing_type} arc without a delay or constraint table")
                for table_group in timing.groups:
                    if table_group.kind not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        continue
                    table = Table(table_group, templates, f"{where}, {timing_type}")
                    if timing_type == "rising_edge":
                        values = table.at_load(self.load)
                    else:
                        values = table.all_values()
                    self.arcs[name].append((timing_type, table_group.kind, [value * self.ps for value in values]))

        for group in cell.groups:
            if group.kind == "pin":
                for name in group.args:
                    add_pin(name, group, group.attrs.get("direction"))
            elif group.kind == "bus":
                bus = group.args[0]
                direction = group.attrs.get("direction")
                if group.sub("timing"):
                    fail(f"{path}: bus {bus} has timing at bus level, which this script does not read")
                bus_type = types.get(group.attrs.get("bus_type"))
                if bus_type is None:
                    fail(f"{path}: bus {bus} has no type {group.attrs.get('bus_type')}")
                first, last = int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])
                bits = {index: None for index in range(min(first, last), max(first, last) + 1)}
                for pin_group in group.sub("pin"):
                    for name in pin_group.args:
                        found = re.fullmatch(rf"(.*){re.escape(open_)}(\d+)(?::(\d+))?{re.escape(close)}", name)
                        if found and found.group(1) in ("", bus):
                            low = int(found.group(2))
                            high = int(found.group(3)) if found.group(3) else low
                            for index in range(min(low, high), max(low, high) + 1):
                                if index not in bits:
                                    fail(f"{path}: bus {bus} has a pin {name} outside its type")
                                bits[index] = pin_group
                        elif re.fullmatch(r"\d+", name):
                            bits[int(name)] = pin_group
                        else:
                            fail(f"{path}: pin {name} inside bus {bus} not understood")
                for index, pin_group in sorted(bits.items()):
                    bit_direction = pin_group.attrs.get("direction", direction) if pin_group else direction
                    add_pin(f"{bus}{open_}{index}{close}", pin_group, bit_direction)
            elif group.kind == "pg_pin":
                self.supplies.update(group.args)
            elif group.kind == "bundle":
                fail(f"{path}: bundle {group.args} is not read by this script")
        for name, direction in self.pins.items():
            if direction not in ("input", "output", "inout", "internal"):
                fail(f"{path}: pin {name} has direction {direction}")

        # The clock pin's own data
        if CLOCK not in self.pins:
            fail(f"{path}: the cell has no pin {CLOCK}")
        clock_group = next(group for group in cell.sub("pin") if CLOCK in group.args)
        if clock_group.attrs.get("clock") != "true":
            fail(f"{path}: pin {CLOCK} is not marked clock : true")
        for attribute in CLOCK_ATTRIBUTES:
            if attribute in clock_group.attrs:
                self.clock[attribute] = float(clock_group.attrs[attribute]) * self.ps
        if "capacitance" in clock_group.attrs:
            self.clock["capacitance"] = float(clock_group.attrs["capacitance"]) * cap_ff
        for timing_type, kind, values in self.arcs[CLOCK]:
            key = (timing_type, kind)
            pick = min if timing_type.startswith("min_clock") else max
            self.clock[key] = pick(values + ([self.clock[key]] if key in self.clock else []))


# ---------------------------------------------------------------------------------------------
# Groups and formatting

DBU = 1000


def um(value):
    digits = max(len(str(DBU)) - 1, 0)
    return f"{value / DBU:.{digits}f}".rstrip("0").rstrip(".") if digits else str(value // DBU)


def ps(value):
    return f"{value:.1f}"


def split_bus(name, busbit):
    open_, close = busbit
    found = re.fullmatch(rf"(.*){re.escape(open_)}(\d+){re.escape(close)}", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def index_text(indices, busbit):
    """Bus indices as ranges, in the order given when they step by one, else ascending."""
    open_, close = busbit
    if len(indices) == 1:
        return f"{open_}{indices[0]}{close}"
    step = indices[1] - indices[0]
    if step in (1, -1) and all(b - a == step for a, b in zip(indices, indices[1:])):
        return f"{open_}{indices[0]}:{indices[-1]}{close}"
    ordered = sorted(indices)
    ranges = []
    start = previous = ordered[0]
    for index in ordered[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        ranges.append(str(start) if start == previous else f"{start}:{previous}")
        if index is not None:
            start = previous = index
    return f"{open_}{','.join(ranges)}{close}"


def group_name(base, indices, busbit):
    if indices == [None]:
        return base
    if None in indices:
        fail(f"port {base} is both a bus and a single pin")
    return base + index_text(indices, busbit)


def edge_groups(placed, busbit):
    """Groups of one edge: each bus's pins, split at gaps of more than SPLIT_FACTOR times its pitch."""
    by_base = {}
    for name, low, high, pin in placed:
        base, index = split_bus(name, busbit)
        by_base.setdefault(base, []).append(((low + high) / 2, low, high, index, pin))
    groups = []
    for base, members in by_base.items():
        members.sort(key=lambda member: member[0])
        gaps = sorted(b[0] - a[0] for a, b in zip(members, members[1:]))
        usual = gaps[len(gaps) // 2] if gaps else 0
        current = [members[0]]
        for previous, member in zip(members, members[1:]):
            if usual and member[0] - previous[0] > SPLIT_FACTOR * usual:
                groups.append((base, current))
                current = []
            current.append(member)
        groups.append((base, current))
    rows = []
    for base, members in groups:
        directions = sorted({member[4].direction for member in members})
        if len(directions) != 1:
            fail(f"pins of {base} have the directions {directions}")
        layers = []
        for member in members:
            for layer in member[4].layers:
                if layer not in layers:
                    layers.append(layer)
        centres = [member[0] for member in members]
        pitches = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        if not pitches:
            pitch = "\u2013"
        elif len(pitches) == 1:
            pitch = um(pitches[0])
        else:
            pitch = f"{um(pitches[0])} to {um(pitches[-1])}"
        rows.append({
            "base": base,
            "name": group_name(base, [member[3] for member in members], busbit),
            "direction": directions[0],
            "count": len(members),
            "layers": layers,
            "low": min(member[1] for member in members),
            "high": max(member[2] for member in members),
            "pitch": pitch,
        })
    rows.sort(key=lambda row: (row["low"], row["high"], row["name"]))
    for row in rows:
        row["beside"] = [other["name"] for other in rows
                         if other is not row and other["low"] < row["high"] and row["low"] < other["high"]]
    return rows


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {cell}" if cell != "" else
                         f"   {'*' if position == 0 else ' '} -")
    lines.append("")
    return lines


def literal(text):
    return f"``{text}``"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# ---------------------------------------------------------------------------------------------

def parse_arguments(argv):
    class Parser(argparse.ArgumentParser):
        def error(self, message):
            raise Fail(f"command line: {message}")

    parser = Parser(description="Integration tables of a hard block from its LEF and Liberty views")
    parser.add_argument("--lef", help="the block's LEF abstract")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", help=f"the block's Liberty view at the {corner.upper()} corner")
    parser.add_argument("--out", help="the reStructuredText fragment to write")
    parser.add_argument("--load", type=float, default=5.0,
                        help="output load in fF at which clock-to-output delays are read (default 5)")
    parser.add_argument("--no-arcs", action="append", default=[], metavar="PORT=REASON",
                        help="a signal port that has no arcs in the views, and why")
    arguments = parser.parse_args(argv)
    for option in ("lef",) + CORNERS + ("out",):
        if getattr(arguments, option) is None:
            what = f"the {option.upper()} corner's Liberty view" if option in CORNERS else option
            fail(f"command line: no --{option} ({what}); it takes --lef, --ss, --tt, --ff and --out")
    declared = {}
    for item in arguments.no_arcs:
        port, _, reason = item.partition("=")
        if not port or not reason:
            fail(f"command line: --no-arcs {item} is not PORT=REASON")
        declared[port] = reason
    arguments.no_arcs = declared
    return arguments


def run(argv):
    global DBU
    arguments = parse_arguments(argv)
    inputs = [("lef", arguments.lef)] + [(corner, getattr(arguments, corner)) for corner in CORNERS]
    names = {key: repo_path(path) for key, path in inputs}
    out_name = repo_path(arguments.out)
    for key, path in inputs:
        if not os.path.isfile(path):
            fail(f"missing {'LEF abstract' if key == 'lef' else key.upper() + ' Liberty view'} {names[key]}")

    # LEF
    macro, DBU, busbit = read_lef(arguments.lef, names["lef"])
    signals = {name: pin for name, pin in macro.pins.items() if not is_supply(pin)}
    supplies = {name: pin for name, pin in macro.pins.items() if is_supply(pin)}
    placed = {edge: [] for edge in EDGES}
    for pin in signals.values():
        edge, low, high = pin_edge(pin, macro, names["lef"])
        placed[edge].append((pin.name, low, high, pin))
    print(f"read {names['lef']}: macro {macro.name}, {um(macro.size[0])} x {um(macro.size[1])} um, "
          f"{len(signals)} signal pins ({', '.join(f'{edge} {len(placed[edge])}' for edge in EDGES)}), "
          f"{len(supplies)} supply pins", flush=True)
    pin_map = {edge: edge_groups(placed[edge], busbit) for edge in EDGES}

    # Liberty views
    views = {}
    for corner in CORNERS:
        view = LibertyView(getattr(arguments, corner), names[corner], corner, macro.name, arguments.load, busbit)
        arcs = sum(view.arc_counts.values())
        print(f"read {names[corner]}: library {view.library}, time unit {view.time_unit}, "
              f"{len(view.pins)} pins, {arcs} arcs", flush=True)
        views[corner] = view

    # Every port in both files, with the same direction
    lef_names = set(macro.pins)
    for corner, view in views.items():
        lib_names = set(view.pins) | view.supplies
        missing = sorted(lef_names - lib_names)
        extra = sorted(lib_names - lef_names)
        if missing or extra:
            parts = []
            if missing:
                parts.append(f"{plural(len(missing), 'LEF pin')} missing from it ({', '.join(missing[:8])}"
                             f"{', ...' if len(missing) > 8 else ''})")
            if extra:
                parts.append(f"{plural(len(extra), 'pin')} not in the LEF ({', '.join(extra[:8])}"
                             f"{', ...' if len(extra) > 8 else ''})")
            fail(f"{view.path}: the ports differ from {names['lef']}: {'; '.join(parts)}")
        for name, pin in signals.items():
            if view.pins[name] != pin.direction:
                fail(f"{view.path}: pin {name} is {view.pins[name]} there and {pin.direction} in the LEF")
        for name in supplies:
            if view.arcs.get(name):
                fail(f"{view.path}: supply pin {name} has timing arcs")
    if CLOCK not in signals or signals[CLOCK].direction != "input":
        fail(f"{names['lef']}: no input pin {CLOCK}")

    # Port timing of each group of one bus or single port
    order = []
    for edge in EDGES:
        for row in pin_map[edge]:
            if row["base"] not in order:
                order.append(row["base"])
    members = {}
    for name in signals:
        members.setdefault(split_bus(name, busbit)[0], []).append(name)
    for port in arguments.no_arcs:
        if port not in members:
            fail(f"command line: --no-arcs {port} names no port of {macro.name}")
    inputs_rows, outputs_rows, notes, no_arcs = [], [], [], []
    worst = {corner: {} for corner in CORNERS}
    for base in order:
        if base == CLOCK:
            continue
        pins = members[base]
        direction = signals[pins[0]].direction
        indices = sorted(index for _, index in (split_bus(name, busbit) for name in pins) if index is not None)
        label = base + index_text(indices, busbit) if indices else base
        kinds = {"input": INPUT_ARCS, "output": OUTPUT_ARCS}.get(direction)
        if kinds is None:
            fail(f"{names['lef']}: port {base} has direction {direction}, which has no timing rule here")
        if base in arguments.no_arcs:
            for corner, view in views.items():
                count = sum(len(view.arcs[name]) for name in pins)
                if count:
                    fail(f"{view.path}: {base} is declared without arcs (--no-arcs) but has {count}")
            no_arcs.append((label, direction, arguments.no_arcs[base]))
            continue
        cells = [literal(label), str(len(pins))]
        for corner, view in views.items():
            found = {kind: [] for kind in kinds}
            lacking = {kind: [] for kind in kinds}
            for name in pins:
                for kind in kinds:
                    values = [value for timing_type, _, table in view.arcs[name] if timing_type == kind
                              for value in table]
                    if values:
                        found[kind].append((name, values))
                    else:
                        lacking[kind].append(name)
            for kind in kinds:
                if not found[kind]:
                    fail(f"{view.path}: no {kind} arc on any pin of {label} ({direction})")
                if lacking[kind]:
                    shown = ", ".join(lacking[kind][:6]) + (", ..." if len(lacking[kind]) > 6 else "")
                    notes.append(f"{corner.upper()}: {plural(len(lacking[kind]), 'pin')} of {literal(label)} "
                                 f"without a {kind} arc ({shown})")
                    print(f"warning: {view.path}: {len(lacking[kind])} pins of {label} have no {kind} arc",
                          file=sys.stderr)
            if direction == "input":
                for kind in INPUT_ARCS:
                    name, value = max(((name, max(values)) for name, values in found[kind]), key=lambda i: i[1])
                    cells.append(ps(value))
                    if kind not in worst[corner] or value > worst[corner][kind][1]:
                        worst[corner][kind] = (name, value)
            else:
                high = max(((name, max(values)) for name, values in found["rising_edge"]), key=lambda i: i[1])
                low = min(((name, min(values)) for name, values in found["rising_edge"]), key=lambda i: i[1])
                cells += [ps(high[1]), ps(low[1])]
                if "max" not in worst[corner] or high[1] > worst[corner]["max"][1]:
                    worst[corner]["max"] = high
                if "min" not in worst[corner] or low[1] < worst[corner]["min"][1]:
                    worst[corner]["min"] = low
        (inputs_rows if direction == "input" else outputs_rows).append(cells)
    if not inputs_rows or not outputs_rows:
        fail(f"{names['lef']}: no timed {'inputs' if not inputs_rows else 'outputs'}")

    text = fragment(arguments, names, out_name, macro, pin_map, supplies, views,
                    inputs_rows, outputs_rows, worst, no_arcs, notes)
    directory = os.path.dirname(arguments.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    temporary = arguments.out + ".tmp"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, arguments.out)
    print(f"wrote {out_name}: {sum(len(rows) for rows in pin_map.values())} pin groups, "
          f"{len(inputs_rows)} input and {len(outputs_rows)} output timing groups", flush=True)


def fragment(arguments, names, out_name, macro, pin_map, supplies, views,
             inputs_rows, outputs_rows, worst, no_arcs, notes):
    # The command as run from the repository root, every path relative to it
    script = repo_path(__file__)
    words = ["python3", script, "--lef", names["lef"]]
    for corner in CORNERS:
        words += [f"--{corner}", names[corner]]
    words += ["--load", f"{arguments.load:g}"]
    for port, reason in arguments.no_arcs.items():
        words += ["--no-arcs", f"{port}={reason}"]
    words += ["--out", out_name]
    command = " ".join(shlex.quote(word) for word in words)
    lines = [
        f".. Generated by {script}; do not edit it by hand, run the script (make integration-tables) again.",
        f".. Command, from the repository root:",
        f"..    {command}",
        f".. Input files (path, bytes, SHA-256 prefix):",
    ]
    for key in ("lef",) + CORNERS:
        size, digest = file_record(getattr(arguments, key))
        lines.append(f"..    {names[key]}  {size}  {digest}")
    lines += [f".. Headings use ~ and ^, so include it under a section of its own.", ""]

    width, height = macro.size
    ox, oy = macro.origin
    lines += ["Outline", "~~~~~~~", ""]
    if (ox, oy) == (0, 0):
        origin = "The macro's origin is the south-west corner of the outline (the LEF's ``ORIGIN`` is 0 0 or absent)"
    else:
        origin = (f"The LEF gives ``ORIGIN {um(ox)} {um(oy)}``, which is added to its coordinates here, so that "
                  "they start at the south-west corner of the outline")
    lines += [
        f"``{macro.name}`` is {um(width)} x {um(height)} um (width x height, {width * height / DBU / DBU:,.1f} um2), "
        f"the ``SIZE`` of ``MACRO {macro.name}`` (``CLASS {macro.macro_class or 'none'}``) in the LEF abstract. "
        f"{origin}. Coordinates below are in um from that corner, with the block in orientation N (R0), "
        "x toward the east and y toward the north: the west edge is x = 0, the south edge y = 0, the east "
        f"edge x = {um(width)} and the north edge y = {um(height)}."
        + (f" The layout's origin is given by ``FOREIGN {macro.foreign}``." if macro.foreign else ""),
        "",
    ]

    lines += ["Pin map by edge", "~~~~~~~~~~~~~~~", ""]
    total = sum(row["count"] for rows in pin_map.values() for row in rows)
    lines += [
        f"Each of the {total} signal pins is put on the edge that its rectangle touches (a pin on no "
        "edge, or on two, would stop the script). Along an edge the pins of one port form a group, split where a gap is more "
        f"than {SPLIT_FACTOR} times the group's usual pitch. Groups run from the south end of the west and east "
        "edges and from the west end of the south and north edges, and a bus's first index is the one "
        "at that end. From and To are the ends of the pins' metal along the edge, Pitch the distance "
        "between neighbouring pin centres, and Beside names groups whose span overlaps, whose pins "
        "alternate with the group's.",
        "",
    ]
    summary = []
    for edge in EDGES:
        rows = pin_map[edge]
        layers = sorted({layer for row in rows for layer in row["layers"]})
        summary.append([edge, str(sum(row["count"] for row in rows)), str(len(rows)),
                        ", ".join(layers) if layers else "\u2013"])
    lines += list_table(["Edge", "Pins", "Groups", "Layers"], summary)
    for edge in EDGES:
        title = f"{edge.capitalize()} edge"
        lines += [title, "^" * len(title), ""]
        rows = pin_map[edge]
        if not rows:
            lines += [f"No pins on the {edge} edge.", ""]
            continue
        axis = "y" if edge in ("west", "east") else "x"
        table = [[literal(row["name"]), row["direction"], str(row["count"]), ", ".join(row["layers"]),
                  um(row["low"]), um(row["high"]), row["pitch"],
                  ", ".join(literal(name) for name in row["beside"])] for row in rows]
        lines += list_table(["Group", "Direction", "Pins", "Layers", f"From ({axis}, um)", f"To ({axis}, um)",
                             "Pitch (um)", "Beside"], table)
    if supplies:
        lines += ["Supply pins", "^^^^^^^^^^^", ""]
        table = []
        for name, pin in sorted(supplies.items()):
            table.append([literal(name), pin.use.lower(), str(len(pin.rects)), ", ".join(pin.layers)])
        lines += ["The supply pins are meshes over the block, not edge pins; their shapes are in the LEF.", ""]
        lines += list_table(["Pin", "Use", "Shapes", "Layers"], table)

    lines += ["Port timing", "~~~~~~~~~~~", ""]
    counts = {}
    for view in views.values():
        for timing_type, count in view.arc_counts.items():
            counts.setdefault(timing_type, {})[view.corner] = count
    read_types = ", ".join(f"``{timing_type}`` ({' / '.join(str(counts[timing_type].get(corner, 0)) for corner in CORNERS)})"
                           for timing_type in sorted(counts))
    lines += [
        "From the three Liberty views below, with each file's own ``time_unit`` and "
        "``capacitive_load_unit``, every time in ps. The arcs read, with their number at "
        f"SS / TT / FF: {read_types}. Inputs are timed by their ``setup_rising`` and ``hold_rising`` "
        f"arcs against ``{CLOCK}``, outputs by their ``rising_edge`` arcs from ``{CLOCK}``, and "
        f"``{CLOCK}`` by its own arcs and attributes; the views hold no other arc. Every time counts from "
        f"the ``{CLOCK}`` pin, so the block's clock insertion delay (the clock pin's table) is inside the "
        "setup, hold and output figures.",
        "",
    ]
    table = []
    for corner, view in views.items():
        conditions = view.conditions
        table.append([corner.upper(), literal(view.path), literal(view.library),
                      f"{conditions['nom_voltage']} V, {conditions['nom_temperature']} C",
                      f"{view.time_unit}, {view.cap_unit}"])
    lines += list_table(["Corner", "File", "Library", "Voltage, temperature", "Units"], table)

    lines += ["Clock pin", "^^^^^^^^^", ""]
    clock_rows = []
    labels = [
        ("capacitance", "pin capacitance (fF)", lambda value: f"{value:.2f}"),
        (("min_clock_tree_path", "cell_rise"), "min_clock_tree_path, rise (ps)", ps),
        (("min_clock_tree_path", "cell_fall"), "min_clock_tree_path, fall (ps)", ps),
        (("max_clock_tree_path", "cell_rise"), "max_clock_tree_path, rise (ps)", ps),
        (("max_clock_tree_path", "cell_fall"), "max_clock_tree_path, fall (ps)", ps),
        (("minimum_period", "rise_constraint"), "minimum_period arc, rise (ps)", ps),
        (("minimum_period", "fall_constraint"), "minimum_period arc, fall (ps)", ps),
        (("min_pulse_width", "rise_constraint"), "min_pulse_width arc, high (ps)", ps),
        (("min_pulse_width", "fall_constraint"), "min_pulse_width arc, low (ps)", ps),
        ("min_period", "min_period (ps)", ps),
        ("min_pulse_width_high", "min_pulse_width_high (ps)", ps),
        ("min_pulse_width_low", "min_pulse_width_low (ps)", ps),
    ]
    for key, label, form in labels:
        present = [key in view.clock for view in views.values()]
        if not any(present):
            continue
        if not all(present):
            fail(f"{label} of {CLOCK} is in some corners' views and not in others")
        clock_rows.append([label] + [form(view.clock[key]) for view in views.values()])
    limits = [key for key, _, _ in labels if key in views["ss"].clock
              and (key in CLOCK_ATTRIBUTES or key[0] in ("minimum_period", "min_pulse_width"))]
    lines += [
        f"What the views give for ``{CLOCK}``: the clock tree path arcs are the insertion delay from the "
        "pin to the block's registers, the smallest (min) and the largest (max)."
        + ("" if limits else " The views give no minimum period or pulse width for it."),
        "",
    ]
    lines += list_table(["Data", "SS", "TT", "FF"], clock_rows)

    lines += ["Inputs", "^^^^^^", ""]
    lines += [
        f"The largest setup and hold requirement against the rising edge of ``{CLOCK}`` over the group's "
        "pins, over rise and fall and over every entry of the table, in ps.",
        "",
    ]
    lines += list_table(["Group", "Pins"] + [f"{corner.upper()} {kind}" for corner in CORNERS
                                             for kind in ("setup", "hold")], inputs_rows)
    lines += ["Outputs", "^^^^^^^", ""]
    lines += [
        f"The largest and smallest delay from the rising edge of ``{CLOCK}`` over the group's pins and "
        f"over rise and fall, at a load of {arguments.load:g} fF, in ps.",
        "",
    ]
    lines += list_table(["Group", "Pins"] + [f"{corner.upper()} {kind}" for corner in CORNERS
                                             for kind in ("max", "min")], outputs_rows)
    lines += ["Worst pins:", ""]
    for corner in CORNERS:
        entry = worst[corner]
        lines.append(
            f"- {corner.upper()}: setup {ps(entry['setup_rising'][1])} ps at {literal(entry['setup_rising'][0])}, "
            f"hold {ps(entry['hold_rising'][1])} ps at {literal(entry['hold_rising'][0])}, "
            f"clock to output at most {ps(entry['max'][1])} ps at {literal(entry['max'][0])} and at least "
            f"{ps(entry['min'][1])} ps at {literal(entry['min'][0])}")
    lines.append("")
    if no_arcs or notes:
        lines += ["Ports without arcs:", ""]
        for label, direction, reason in no_arcs:
            lines.append(f"- {literal(label)} ({direction}): no arc at any corner; {reason}")
        for note in notes:
            lines.append(f"- {note}")
        lines.append("")
    while lines and lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def main(argv):
    try:
        run(argv)
    except Fail as failure:
        print(f"FAIL  integration tables: {failure}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"FAIL  integration tables: {error}", file=sys.stderr)
        return 1
    except Exception as error:
        # A file shaped in a way this reader did not foresee
        print(f"FAIL  integration tables: input not understood ({type(error).__name__}: {error}); "
              "traceback follows", file=sys.stderr)
        traceback.print_exc()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
