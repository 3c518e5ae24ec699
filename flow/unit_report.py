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


rows = []
for name, module in modules.items():
    name = name.lstrip("\\")
    unit = "top" if name == "cic" else name.split("$")[-1].removeprefix("cic.")
    types = module.get("num_cells_by_type", {})
    cells = sum(count for cell, count in types.items() if re.search(r"_ASAP7_75t_(L|R|SL)$", cell))
    flops = sum(count for cell, count in types.items() if is_flop(cell))
    macros = sum(count for cell, count in types.items() if is_macro(cell))
    area = module["area"]
    rows.append((unit, cells, flops, macros, area))

# The top's area includes its units; keep only its own cells
units = {row[0]: row for row in rows}
top = units.pop("top")
own_area = top[4] - sum(row[4] for row in units.values())
rows = sorted(units.values(), key=lambda row: -row[1]) + [("top", top[1], top[2], top[3], own_area)]

print(f"{'unit':24} {'cells':>8} {'flops':>7} {'macros':>6} {'area um2':>10}")
for unit, cells, flops, macros, area in rows:
    print(f"{unit:24} {cells:8d} {flops:7d} {macros:6d} {area:10.1f}")
print(f"{'total':24} {sum(r[1] for r in rows):8d} {sum(r[2] for r in rows):7d} "
      f"{sum(r[3] for r in rows):6d} {sum(r[4] for r in rows):10.1f}")
