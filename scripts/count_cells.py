#!/usr/bin/env python3
"""Logic cells per unit of a hierarchical synthesized netlist."""

import re
import sys
from collections import defaultdict

TARGET = 31000
NOT_LOGIC = re.compile(r"sg13g2_(buf|tie|dlygate|fill|decap|antenna)")

if len(sys.argv) != 2:
    sys.exit("usage: count_cells.py NETLIST")
path = sys.argv[1]
print(f"Counting cells in {path}")

# Gather the leaf cells of each module
logic = defaultdict(int)
flops = defaultdict(int)
macros = defaultdict(int)
module = None
with open(path) as netlist:
    for line in netlist:
        header = re.match(r"\s*module\s+\\?(\S+)", line)
        if header:
            module = header.group(1)
            continue
        cell = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
        if not cell or module is None:
            continue
        name = cell.group(1)
        if name.startswith("RM_IHPSG13"):
            macros[module] += 1
        elif not NOT_LOGIC.match(name):
            logic[module] += 1
            if re.match(r"sg13g2_s?df", name):
                flops[module] += 1

if not logic:
    sys.exit("FAIL: no standard cell found, so the netlist is not a mapped one")

# Fold each uniquified module into its unit, the top's direct instance
units = defaultdict(lambda: [0, 0])
for name in logic:
    path_part = name.split("$", 1)[1] if "$" in name else "vostok_dcv"
    levels = path_part.split(".")
    unit = levels[1] if len(levels) > 1 else "(top)"
    if unit.startswith("u_deconvolver") and len(levels) > 2:
        unit = "u_deconvolver." + levels[2]
    units[unit][0] += logic[name]
    units[unit][1] += flops[name]

# Report per unit and in total
total = sum(count for count, _ in units.values())
total_flops = sum(count for _, count in units.values())
print(f"{'unit':32} {'logic cells':>12} {'flip-flops':>11}")
for unit, (count, flop_count) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{unit:32} {count:12d} {flop_count:11d}")
print(f"{'total':32} {total:12d} {total_flops:11d}")
print(f"macros {sum(macros.values())}")
deviation = 100.0 * (total - TARGET) / TARGET
print(f"FIGURE logic_cells {total}")
print(f"Target {TARGET} logic cells, measured {total} ({deviation:+.1f}%)")
sys.exit(0 if abs(deviation) <= 5.0 else 1)
