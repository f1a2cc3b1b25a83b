#!/usr/bin/env python3
# Cell count of an ECO synthesis

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s+(\S+)\s+(\S+)\s*\($")
MODULE = re.compile(r"^module\s+([^\s(]+)")


def count_cells(path):
    cells = {}
    flops = Counter()
    module = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = match.group(1).lstrip("\\").split("$")[-1]
                cells[module] = 0
                continue
            match = INSTANCE.match(line)
            if not match or module is None:
                continue
            master = match.group(1)
            if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
                continue
            cells[module] += 1
            if master.startswith(("DFF", "SDF")):
                flops[module] += 1
    if not cells:
        sys.exit(f"cell_delta: no module found in {path}")
    return cells, flops


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_delta.py BASE_NETLIST ECO_NETLIST")
    base_cells, base_flops = count_cells(sys.argv[1])
    eco_cells, eco_flops = count_cells(sys.argv[2])

    # Print one row per unit, then the totals
    print(f"{'unit':<24} {'base':>8} {'eco':>8} {'added':>6} {'flops':>6}")
    for module in sorted(set(base_cells) | set(eco_cells)):
        base = base_cells.get(module, 0)
        eco = eco_cells.get(module, 0)
        flops = eco_flops[module] - base_flops[module]
        print(f"{module:<24} {base:>8} {eco:>8} {eco - base:>+6} {flops:>+6}")
    base = sum(base_cells.values())
    eco = sum(eco_cells.values())
    flops = sum(eco_flops.values()) - sum(base_flops.values())
    print(f"{'total':<24} {base:>8} {eco:>8} {eco - base:>+6} {flops:>+6}")


if __name__ == "__main__":
    main()
