#!/usr/bin/env python3
"""Cells, flops and area of each unit of cic, from Yosys's stat -json before flattening."""
import json
import re
import sys

text = open(sys.argv[1]).read()
stat = json.loads(text[text.index("\n{") + 1:])
modules = stat["modules"]


def is_flop(cell):
    return re.match(r"(DFF|SDF|DHL|DLL)", cell) is not None


def is_macro(cell):
    return cell.startswith("fake")


# A module's area includes the modules inside it, its cell counts do not. So
# a module kept inside a unit adds its cells to the unit, and its area is
# already there.
units = {}
for name, module in modules.items():
    name = name.lstrip("\\")
    path = "top" if name == "cic" else name.split("$")[-1].removeprefix("cic.")
    unit = path.split(".")[0]
    types = module.get("num_cells_by_type", {})
    cells = sum(count for cell, count in types.items() if re.search(r"_ASAP7_75t_(L|R|SL)$", cell))
    flops = sum(count for cell, count in types.items() if is_flop(cell))
    macros = sum(count for cell, count in types.items() if is_macro(cell))
    area = module["area"] if path == unit else 0.0
    totals = units.setdefault(unit, [0, 0, 0, 0.0])
    for index, value in enumerate((cells, flops, macros, area)):
        totals[index] += value

# The top's area includes its units; keep only its own cells
top = units.pop("top")
own_area = top[3] - sum(row[3] for row in units.values())
rows = sorted(((unit, *row) for unit, row in units.items()), key=lambda row: -row[1])
rows.append(("top", top[0], top[1], top[2], own_area))

print(f"{'unit':24} {'cells':>8} {'flops':>7} {'macros':>6} {'area um2':>10}")
for unit, cells, flops, macros, area in rows:
    print(f"{unit:24} {cells:8d} {flops:7d} {macros:6d} {area:10.1f}")
print(f"{'total':24} {sum(r[1] for r in rows):8d} {sum(r[2] for r in rows):7d} "
      f"{sum(r[3] for r in rows):6d} {sum(r[4] for r in rows):10.1f}")
