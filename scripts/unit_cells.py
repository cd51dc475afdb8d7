#!/usr/bin/env python3
"""Cells per unit from the statistics of a hierarchical synthesis (ORFS synth_stat.txt)."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
blocks = re.split(r"^=== ", text, flags=re.M)[1:]
units = collections.Counter()
flops = collections.Counter()
for block in blocks:
    header, body = block.split(" ===", 1)
    if header.strip() == "design hierarchy":
        continue
    path = header.split("$", 1)[1] if "$" in header else header
    parts = path.split(".")
    unit = ".".join(parts[1:3]) if len(parts) > 2 else (parts[1] if len(parts) > 1 else "top")
    # Leaf cells only: kit cells and macros; child modules are counted at their own level
    for count, name in re.findall(r"^\s+(\d+)\s+\S*\s+(sg13g2_\w+|RM_IHPSG13_\w+)", body, re.M):
        if re.match(r"sg13g2_(buf|tie|dlygate)|.*IOPad", name) or name.startswith("RM_"):
            continue
        units[unit] += int(count)
        if re.match(r"sg13g2_(s?df)", name):
            flops[unit] += int(count)

print(f"{'unit':28} {'logic cells':>11} {'flops':>7}")
for unit, count in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{unit:28} {count:11d} {flops[unit]:7d}")
print(f"{'total':28} {sum(units.values()):11d} {sum(flops.values()):7d}")
