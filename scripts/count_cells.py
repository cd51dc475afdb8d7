#!/usr/bin/env python3
"""Count the cells of a synthesized netlist: logic cells leave out buffers, ties, delay cells and pads."""
import collections
import re
import sys

netlist = open(sys.argv[1]).read()
cells = collections.Counter(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", netlist, re.M))
if not cells:
    sys.exit(f"no cells found in {sys.argv[1]}")

buffers = sum(n for name, n in cells.items() if re.match(r"sg13g2_(buf|tie|dlygate)", name))
pads = sum(n for name, n in cells.items() if "IOPad" in name)
macros = sum(n for name, n in cells.items() if name.startswith("RM_"))
flops = sum(n for name, n in cells.items() if re.match(r"sg13g2_(s?df|sdf)", name))
clock_gates = sum(n for name, n in cells.items() if "lgcp" in name)
total = sum(cells.values())

print(f"cells {total}")
print(f"logic_cells {total - buffers - pads - macros}")
print(f"buffers_and_ties {buffers}")
print(f"flops {flops}")
print(f"clock_gates {clock_gates}")
print(f"macros {macros}")
print(f"pads {pads}")
