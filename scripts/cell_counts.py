#!/usr/bin/env python3
"""Counts the cells of a gate netlist: logic without buffers and ties, and all."""
import os
import re
import sys
from collections import Counter

kit = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
liberty = os.path.join(kit, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
area = {}
cell = None
for line in open(liberty):
    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if match:
        cell = match.group(1)
    match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
    if match and cell and cell not in area:
        area[cell] = float(match.group(1))

netlist = open(sys.argv[1]).read()
usage = Counter(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?\S+\s*\(", netlist, re.M))

def is_buffer_or_tie(name):
    return re.match(r"sg13g2_(buf_\d+|tiehi|tielo)$", name) is not None

def is_flop(name):
    return re.match(r"sg13g2_s?df", name) is not None

rows = [
    ("all cells", lambda name: not name.startswith("RM_")),
    ("logic cells without buffers and ties", lambda name: not name.startswith("RM_") and not is_buffer_or_tie(name)),
    ("flops", is_flop),
    ("buffers and ties", is_buffer_or_tie),
    ("macros", lambda name: name.startswith("RM_")),
]
for label, test in rows:
    count = sum(number for name, number in usage.items() if test(name))
    cells_area = sum(number * area.get(name, 0.0) for name, number in usage.items() if test(name))
    print(f"{label:40s} {count:8d} {cells_area:12.0f} um2")
