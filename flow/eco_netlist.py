#!/usr/bin/env python3
# ECO patch applied to a netlist

import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFFHQN|SDFH|ICG)x")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^(fakeram|kvg_part)")
REVISION_PREFIX = re.compile(r"^((?:[^/]*/)?)eco\d+_")
TIES = {"0": ("TIELOx1_ASAP7_75t_L", "L"), "1": ("TIEHIx1_ASAP7_75t_L", "H")}


def log(text):
    print(f"eco_netlist: {text}", flush=True)


def bit_name(name, index, width, net):
    if width == 1 and "offset" not in net:
        return name
    offset = net.get("offset", 0)
    return f"{name}[{width - 1 - index + offset if net.get('upto') else index + offset}]"


def split_pin(pin):
    match = re.match(r"^(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist in Yosys JSON")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="patched netlist in Yosys JSON")
    parser.add_argument("--renames", required=True,
                        help="list of the patched netlist's flops, clock gates and macros under their synthesis names")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        design = json.load(file)
    modules = design["modules"]
    top = modules["kvg_top"]
    cells = top["cells"]
    units = {name for name, cell in cells.items()
             if cell["type"] == "$scopeinfo" and cell.get("parameters", {}).get("TYPE") == "module"}
    units |= {name.split("/")[0] for name in cells if "/" in name}

    # Index the nets by name
    nets = {}
    next_bit = 2
    for name, net in top["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                nets.setdefault(bit_name(name, index, len(net["bits"]), net), bit)
                next_bit = max(next_bit, bit + 1)
    for port in top["ports"].values():
        next_bit = max([next_bit] + [bit + 1 for bit in port["bits"] if isinstance(bit, int)])

    def net_bit(name):
        if name not in nets:
            sys.exit(f"eco_netlist: net {name} is neither new nor in the netlist")
        return nets[name]

    def add_cell(name, master):
        if name in cells:
            sys.exit(f"eco_netlist: cell {name} is already in the netlist")
        if master not in modules:
            sys.exit(f"eco_netlist: no cell {master} in the netlist's libraries")
        ports = modules[master]["ports"]
        cells[name] = {"hide_name": 0, "type": master, "parameters": {}, "attributes": {},
                       "port_directions": {pin: port["direction"] for pin, port in ports.items()},
                       "connections": {pin: ["x"] * len(port["bits"]) for pin, port in ports.items()}}

    def connect(cell, pin, bit):
        if cell not in cells:
            sys.exit(f"eco_netlist: cell {cell} is neither new nor in the netlist")
        base_pin, index = split_pin(pin)
        connections = cells[cell]["connections"]
        if base_pin not in connections:
            sys.exit(f"eco_netlist: no pin {pin} on {cell}")
        old = connections[base_pin][index]
        connections[base_pin][index] = bit
        return old

    # Apply the commands
    clock = top["ports"]["clk"]["bits"][0]
    old_bits = set()
    added = 0
    registers = []
    with open(arguments.patch) as file:
        commands = [line.split() for line in file if line.strip()]
    for command in commands:
        verb = command[0]
        if verb == "flop":
            add_cell(command[1], command[2])
            connect(command[1], "CLK", clock)
            added += 1
        elif verb == "cell":
            add_cell(command[1], command[2])
            added += 1
        elif verb == "net":
            nets[command[1]] = next_bit
            top["netnames"][command[1]] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
            next_bit += 1
        elif verb == "tie":
            master, pin = TIES[command[2]]
            add_cell(f"{command[1]}_tie", master)
            connect(f"{command[1]}_tie", pin, net_bit(command[1]))
            added += 1
        elif verb == "connect":
            old = connect(command[1], command[2], net_bit(command[3]))
            if isinstance(old, int):
                old_bits.add(old)
        elif verb == "move":
            old, new = net_bit(command[1]), net_bit(command[2])
            old_bits.add(old)
            for cell in cells.values():
                for pin, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(pin) == "output":
                        continue
                    cell["connections"][pin] = [new if bit == old else bit for bit in bits]
            for port in top["ports"].values():
                if port["direction"] == "output":
                    port["bits"] = [new if bit == old else bit for bit in port["bits"]]
        elif verb == "port":
            bits = top["ports"][re.sub(r"\[\d+\]$", "", command[1])]["bits"]
            _, index = split_pin(command[1])
            old_bits.add(bits[index])
            bits[index] = net_bit(command[2])
        elif verb == "register":
            registers.append((command[1], command[2]))
        else:
            sys.exit(f"eco_netlist: unknown patch command: {' '.join(command)}")
    log(f"{len(commands)} commands, {added} cells added")

    # Sweep the gates that drive nothing any more
    loads = defaultdict(int)
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if cell.get("port_directions", {}).get(pin) == "output":
                    drivers[bit] = name
                else:
                    loads[bit] += 1
    for port in top["ports"].values():
        for bit in port["bits"]:
            loads[bit] += 1
    removed = 0
    work = sorted(old_bits)
    while work:
        bit = work.pop()
        if loads[bit] or bit not in drivers or drivers[bit] not in cells:
            continue
        name = drivers[bit]
        cell = cells[name]
        if not KIT_CELL.search(cell["type"]) or SEQUENTIAL.match(cell["type"]) or name.startswith("spare_"):
            continue
        outputs = [bit for pin, bits in cell["connections"].items()
                   if cell["port_directions"].get(pin) == "output" for bit in bits]
        if any(loads[out] for out in outputs):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                for input_bit in bits:
                    if isinstance(input_bit, int):
                        loads[input_bit] -= 1
                        work.append(input_bit)
        del cells[name]
        removed += 1
    log(f"swept {removed} cells that drove nothing")

    # Check that the patch closes no loop through the kit's gates
    drivers = {}
    for name, cell in cells.items():
        if KIT_CELL.search(cell["type"]) and not SEQUENTIAL.match(cell["type"]):
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        drivers[bit] = name
    state = {}
    for start in drivers.values():
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                continue
            if state.get(name) == 2:
                continue
            state[name] = 1
            stack.append((name, True))
            cell = cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    continue
                for bit in bits:
                    follower = drivers.get(bit)
                    if follower is None:
                        continue
                    if state.get(follower) == 1:
                        sys.exit(f"eco_netlist: the patched netlist has a loop through {follower} and {name}")
                    if follower not in state:
                        stack.append((follower, False))

    with open(arguments.out, "w") as file:
        json.dump(design, file)

    # List the flops, clock gates and macros whose name differs from the synthesis's
    register_names = dict(registers)
    renames = []
    for name, cell in cells.items():
        if not (SEQUENTIAL.match(cell["type"]) or MACRO.match(cell["type"])):
            continue
        canonical = name if "/" in name or name.split(".")[0] not in units else name.replace(".", "/", 1)
        synthesis = register_names.get(canonical, REVISION_PREFIX.sub(r"\1", canonical)).replace("/", ".", 1)
        if synthesis != name:
            renames.append(f"{{{name}}} {{{synthesis}}}")
    with open(arguments.renames, "w") as file:
        file.write("\n".join(renames) + "\n")
    log(f"wrote {arguments.out} and {len(renames)} names to pair in {arguments.renames}")


if __name__ == "__main__":
    main()
