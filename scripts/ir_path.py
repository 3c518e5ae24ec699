#!/usr/bin/env python3
"""Drop along the supply path of one instance, from sign-off's drop analysis.

Reads NET.current.csv and NET.voltage.csv that the sign-off's ir check
writes, walks from each of the instance's pin nodes to a feed point along
the segments that carry the most current, and splits the drop of the worst
walk into parts by layer. Wire resistance is sheet resistance times length
over the width that the grid gives each layer, and a via level counts one
cut, as the macros' stacks have. What the sum leaves of the reported drop is
printed as the rest.

usage: ir_path.py IR_DIR NET INSTANCE [SOURCES_TOML]

The feed points default to the outline in OUTLINE (wide or tall), as in the flow.
"""
import csv
import os
import heapq
import math
import re
import sys
from collections import defaultdict

# Sheet resistance (ohm per square) of the drop analysis, and the widths of
# the grid's wires on each layer (um): rails, core and macro M8 straps, M9
# straps, and the macros' M4 pin bars
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2,
       "V7": 8.2, "V8": 6.3}
WIDTH = {"M1": 0.018, "M2": 0.018, "M4": 0.096, "M9": 1.8}
M8_WIDTHS = (0.144, 0.288)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    ir_dir, net, instance = sys.argv[1:4]
    outline = os.environ.get("OUTLINE", "wide")
    sources_file = sys.argv[4] if len(sys.argv) > 4 else f"flow/power_sources_{outline}.toml"
    supply = 0.7 if net == "VDD" else 0.0

    # Worst pin of the instance
    worst = None
    with open(f"{ir_dir}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] != instance:
                continue
            drop = abs(supply - float(row["Voltage"]))
            if worst is None or drop > worst[0]:
                worst = (drop, float(row["X location"]), float(row["Y location"]))
    if worst is None:
        sys.exit(f"FAIL {instance} has no pin in {net}.voltage.csv")
    total, pin_x, pin_y = worst

    # Segments, by node
    edges = defaultdict(list)
    count = 0
    with open(f"{ir_dir}/{net}.current.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7:
            sys.exit(f"FAIL unexpected header in {net}.current.csv: {header}")
        for row in reader:
            a = (row[0], float(row[1]), float(row[2]))
            b = (row[3], float(row[4]), float(row[5]))
            current = abs(float(row[6]))
            edges[a].append((b, current))
            edges[b].append((a, current))
            count += 1
    if not count:
        sys.exit(f"FAIL no segment in {net}.current.csv")

    # Feed points of the net
    text = open(sources_file).read()
    block = re.search(rf"sources\.{net} = \[(.*?)\n\]", text, re.S)
    if not block:
        sys.exit(f"FAIL no sources for {net} in {sources_file}")
    sources = {(layer, float(x), float(y)) for layer, x, y in
               re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', block.group(1))}

    # Pin nodes: the macros' current enters at the middle of each pin bar,
    # so every node in the pin's column on the lowest layer there is tried
    candidates = [node for node in edges if abs(node[1] - pin_x) < 1e-3 and abs(node[2] - pin_y) < 1e-3]
    if not candidates:
        candidates = [node for node in edges if abs(node[1] - pin_x) < 1e-3]
    if not candidates:
        sys.exit(f"FAIL no grid node at the pin ({pin_x}, {pin_y})")
    lowest = min(int(node[0][1:]) for node in candidates)
    candidates = [node for node in candidates if int(node[0][1:]) == lowest]

    # Each walk goes up the layers along the segments that carry the most
    # current, found with a cost of one over the segment's current
    def walk(start):
        cost = {start: 0.0}
        before = {}
        queue = [(0.0, start)]
        end = None
        while queue:
            spent, node = heapq.heappop(queue)
            if spent > cost.get(node, math.inf):
                continue
            if node in sources:
                end = node
                break
            for other, current in edges[node]:
                # Upward only: a stack's current does not come down again
                if int(other[0][1:]) < int(node[0][1:]):
                    continue
                step = spent + 1.0 / max(current, 1e-12)
                if step < cost.get(other, math.inf):
                    cost[other] = step
                    before[other] = node
                    heapq.heappush(queue, (step, other))
        if end is None:
            sys.exit(f"FAIL no feed point reached from {start}")
        path = [end]
        while path[-1] != start:
            path.append(before[path[-1]])
        path.reverse()
        parts = defaultdict(float)
        for node, other in zip(path, path[1:]):
            current = max(current for neighbour, current in edges[node] if neighbour == other)
            layer = node[0]
            if other[0] == layer:
                length = math.hypot(other[1] - node[1], other[2] - node[2])
                if layer == "M8":
                    # Macro straps are the wide ones, core straps the narrow ones
                    width = M8_WIDTHS[1] if current > 2e-4 and length < 10 else M8_WIDTHS[0]
                else:
                    width = WIDTH.get(layer)
                if width is None:
                    sys.exit(f"FAIL no grid width known for {layer}")
                parts[f"{layer} wire"] += current * SHEET[layer] * length / width
            else:
                low, high = sorted([int(layer[1:]), int(other[0][1:])])
                parts[f"V{low}-V{high - 1} stack"] += current * sum(CUT[f"V{level}"] for level in range(low, high))
        return sum(parts.values()), parts, path

    walks = [walk(node) for node in candidates]
    summed, parts, path = max(walks, key=lambda item: item[0])
    print(f"{instance} {net}: drop {1000 * total:.1f} mV ({100 * total / 0.7:.2f}% of 0.7 V) "
          f"reported at ({pin_x:.3f}, {pin_y:.3f}); worst of {len(walks)} walks starts at "
          f"({path[0][1]:.3f}, {path[0][2]:.3f}), {len(path)} nodes to the feed point at "
          f"({path[-1][1]:.3f}, {path[-1][2]:.3f})")
    print(f"{'part':<14} {'mV':>7} {'share':>7}")
    for name in sorted(parts):
        print(f"{name:<14} {1000 * parts[name]:7.1f} {100 * parts[name] / total:6.1f}%")
    rest = total - summed
    print(f"{'rest':<14} {1000 * rest:7.1f} {100 * rest / total:6.1f}%")
    layers = [n[0] for n in path]
    print("path: " + " ".join(layer for i, layer in enumerate(layers) if i == 0 or layer != layers[i - 1]))


if __name__ == "__main__":
    main()
