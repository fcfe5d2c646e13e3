import argparse
import json
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--band", nargs=3, action="append", default=[], metavar=("NAME", "LOW", "HIGH"),
                    help="report the use of the across layers between two heights (um)")
args = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
xs = list(grid.getGridX())
ys = list(grid.getGridY())
die = block.getDieArea()
x_edges = xs + [die.xMax()]
y_edges = ys + [die.yMax()]

# LAYERS BY DIRECTION
directions = {"Metal2": "upright", "Metal3": "across", "Metal4": "upright", "Metal5": "across"}
layers = {name: tech.findLayer(name) for name in directions}

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((inst.getName().replace("\\", "").split(".")[0],
                       [value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]))

# OVERFLOW BY GCELL
# The router counts blockages as usage, so a gcell over a macro or the notch
# reads full on the layers it blocks.
cells = []
overflow = {name: 0 for name in layers}
over_macros = {}
for i in range(len(xs)):
    for j in range(len(ys)):
        box = [x_edges[i] / dbu, y_edges[j] / dbu, x_edges[i + 1] / dbu, y_edges[j + 1] / dbu]
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        macro = next((name for name, m in macros
                      if m[0] <= middle[0] < m[2] and m[1] <= middle[1] < m[3]), None)
        totals = {}
        for name, layer in layers.items():
            capacity = grid.getCapacity(layer, i, j)
            usage = grid.getUsage(layer, i, j)
            if usage > capacity:
                overflow[name] += usage - capacity
                if macro and directions[name] == "upright":
                    over_macros[macro] = over_macros.get(macro, 0) + usage - capacity
            previous = totals.get(directions[name], (0, 0))
            totals[directions[name]] = (previous[0] + capacity, previous[1] + usage)
        excess = max(usage - capacity for capacity, usage in totals.values())
        ratio = max((usage / capacity if capacity else 0) for capacity, usage in totals.values())
        level = 3 if excess > 8 else 2 if excess > 3 else 1 if excess > 0 else 0 if ratio > 0.9 else None
        if level is not None:
            cells.append((box, level))

print(f"gcells {len(xs)} x {len(ys)}, {(xs[1] - xs[0]) / dbu:.1f} um")
print("overflow by layer:", " ".join(f"{name} {value:.0f}" for name, value in overflow.items()))
print("upright overflow over macros:", " ".join(f"{name} {value:.0f}" for name, value in sorted(over_macros.items())))


# ACROSS USE IN A BAND
def band(low, high):
    figures = []
    for i in range(0, len(xs), max(1, len(xs) // 12)):
        capacity = usage = 0
        for j in range(len(ys)):
            if low <= ys[j] / dbu < high:
                for name, layer in layers.items():
                    if directions[name] == "across":
                        capacity += grid.getCapacity(layer, i, j)
                        usage += grid.getUsage(layer, i, j)
        figures.append(f"{xs[i] / dbu:.0f}:{100 * usage / max(capacity, 1):.0f}%")
    return " ".join(figures)


for name, low, high in args.band:
    print(f"{name} across use by x: {band(float(low), float(high))}")

with open(args.out, "w") as out:
    json.dump({"die": [0, 0, die.xMax() / dbu, die.yMax() / dbu],
               "macros": [box for _, box in macros], "cells": cells}, out)
