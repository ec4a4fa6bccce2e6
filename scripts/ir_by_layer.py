"""Drop of one supply net by layer, from the sign-off's segment currents and the grid's resistors."""
import argparse
import collections
import csv
import heapq
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("network", help="resistors from scripts/grid_resistors.tcl")
parser.add_argument("currents", help="ir/NET.current.csv of a sign-off run")
parser.add_argument("--volts", type=float, default=0.7)
args = parser.parse_args()

# RESISTORS AND TERMINALS
resistors = {}
terminals = collections.defaultdict(list)
pattern = re.compile(r"R\d+ (\w+?)_(\w+)_(\d+)_(\d+) (\w+?)_(\w+)_(\d+)_(\d+) R=(\S+)")
for line in open(args.network):
    match = pattern.match(line)
    if not match:
        continue
    kind0, layer0, x0, y0, kind1, layer1, x1, y1, ohms = match.groups()
    first = (layer0, int(x0), int(y0))
    second = (layer1, int(x1), int(y1))
    if kind0.startswith("ITerm"):
        terminals[first].append(second)
    elif kind1.startswith("ITerm"):
        terminals[second].append(first)
    else:
        resistors[(first, second)] = float(ohms)
if not resistors:
    sys.exit(f"{args.network}: no resistors")

# SEGMENTS
neighbours = collections.defaultdict(list)
with open(args.currents) as file:
    rows = csv.reader(file)
    next(rows)
    for row in rows:
        first = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
        second = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
        ohms = resistors.get((first, second), resistors.get((second, first)))
        if ohms is None:
            sys.exit(f"{args.currents}: segment {first} to {second} has no resistor in {args.network}")
        neighbours[first].append((second, float(row[6]), ohms))
        neighbours[second].append((first, float(row[6]), ohms))

# DROP AT EACH NODE
# Every M9 node lies on a feed. Nodes are settled in the order of their drop, so each one is reached
# first over a segment whose current flows towards it, and that segment's I times R gives its drop.
drop = {}
queue = [(0.0, node) for node in neighbours if node[0] == "M9"]
heapq.heapify(queue)
while queue:
    value, node = heapq.heappop(queue)
    if node in drop:
        continue
    drop[node] = value
    for other, amperes, ohms in neighbours[node]:
        if other not in drop:
            heapq.heappush(queue, (value + amperes * ohms, other))


def inflow(node):
    return sum(amperes for other, amperes, ohms in neighbours[node] if drop.get(other, 1.0) < drop[node])


def group(first, second):
    if first[0] == second[0]:
        return first[0]
    if {first[0], second[0]} <= {"M5", "M6", "M7", "M8"}:
        return "M5-M8 stack"
    return f"{min(first[0], second[0])}-{max(first[0], second[0])} via"


def path_drop(node):
    # upstream along the largest current into each node
    parts = collections.defaultdict(float)
    while node[0] != "M9":
        upstream = [(amperes, other) for other, amperes, ohms in neighbours[node] if drop.get(other, 1.0) < drop[node]]
        if not upstream:
            break
        other = max(upstream)[1]
        parts[group(node, other)] += drop[node] - drop[other]
        node = other
    return parts


# PARTITION TERMINALS
blocks = {terminal: [node for node in nodes if node in drop] for terminal, nodes in terminals.items() if len(nodes) > 10}
for terminal, nodes in sorted(blocks.items(), key=lambda item: (item[0][2], item[0][1])):
    worst = max(drop[node] for node in nodes)
    print(f"terminal at ({terminal[1] / 1000:.3f}, {terminal[2] / 1000:.3f}): {worst * 1000:.2f} mV, "
          f"{worst / args.volts * 100:.2f}%")
if blocks:
    terminal = max(blocks, key=lambda name: max(drop[node] for node in blocks[name]))
    feeds = [(inflow(node), node) for node in blocks[terminal] if inflow(node) > 0]
    total = sum(amperes for amperes, node in feeds)
    parts = collections.defaultdict(float)
    for amperes, node in feeds:
        for name, value in path_drop(node).items():
            parts[name] += value * amperes / total
    print(f"worst terminal at ({terminal[1] / 1000:.3f}, {terminal[2] / 1000:.3f}): {total * 1000:.2f} mA "
          f"over {len(feeds)} pin nodes")
    for name, value in sorted(parts.items()):
        print(f"  {name:12s} {value * 1000:6.2f} mV {value / args.volts * 100:6.2f}%")
    amperes, node = max(feeds)
    print(f"  largest pin node ({node[0]}, {node[1] / 1000:.3f}, {node[2] / 1000:.3f}) takes {amperes * 1000:.3f} mA: "
          + ", ".join(f"{name} {value * 1000:.2f} mV" for name, value in sorted(path_drop(node).items())))

# CELLS
cells = [(drop[node], terminal) for terminal, nodes in terminals.items() if len(nodes) <= 10 for node in nodes if node in drop]
worst, terminal = max(cells)
print(f"worst cell terminal at ({terminal[1] / 1000:.3f}, {terminal[2] / 1000:.3f}): {worst * 1000:.2f} mV, "
      f"{worst / args.volts * 100:.2f}%")
