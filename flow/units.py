#!/usr/bin/env python3
"""Cells by unit from the hierarchical cell report of synthesis."""
import re
import sys
from collections import defaultdict

report, top = sys.argv[1], sys.argv[2]
own = {}
children = defaultdict(list)
module = None
in_submodules = False
for line in open(report):
    header = re.match(r"=== (.+) ===", line)
    if header:
        module = header.group(1)
        in_submodules = False
        continue
    if module is None or module == "design hierarchy":
        continue
    cells = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
    if cells:
        own[module] = (int(cells.group(1)), float(cells.group(2)))
        continue
    if re.match(r"\s+\d+\s+- submodules$", line):
        in_submodules = True
        continue
    child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
    if in_submodules and child:
        children[module].append((child.group(2), int(child.group(1))))

if top not in own:
    sys.exit(f"units: no section for {top} in {report}")


def total(name):
    count, area = own.get(name, (0, 0.0))
    for child, copies in children[name]:
        child_count, child_area = total(child)
        count += copies * child_count
        area += copies * child_area
    return count, area


units = defaultdict(lambda: [0, 0, 0.0])
for child, copies in children[top]:
    count, area = total(child)
    entry = units[re.sub(r"\$\d+$", "", child)]
    entry[0] += copies
    entry[1] += copies * count
    entry[2] += copies * area
count, area = own[top]
units[f"{top} (own logic)"] = [1, count, area]

whole = total(top)
print(f"{'unit':32} {'copies':>6} {'cells':>8} {'area um2':>10}")
for name, (copies, count, area) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{name:32} {copies:6d} {count:8d} {area:10.1f}")
print(f"{'total':32} {'':6} {whole[0]:8d} {whole[1]:10.1f}")
