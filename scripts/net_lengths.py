import argparse
import collections
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--guide", help="route.guide of the same database, for routed clock lengths")
parser.add_argument("--list", type=int, default=12, help="clock nets listed, longest detour first")
args = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
if chip is None:
    sys.exit(f"net_lengths: {args.odb}: no block")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()


# HALF-PERIMETER BY KIND
# A net is scan when it drives an SCD pin, clock when odb marks it so.
def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            points.append((x, y))
    return points


totals = collections.Counter()
counts = collections.Counter()
clock_nets = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = pin_points(net)
    if len(points) < 2:
        continue
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    length = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    if net.getSigType() == "CLOCK":
        kind = "clock"
        clock_nets.append((net.getName().replace("\\", ""), length, min(xs) / dbu, min(ys) / dbu,
                           max(xs) / dbu, max(ys) / dbu))
    elif any(iterm.getMTerm().getName() == "SCD" for iterm in net.getITerms()):
        kind = "scan"
    else:
        kind = "signal"
    totals[kind] += length
    counts[kind] += 1
if not counts:
    sys.exit(f"net_lengths: {args.odb}: no signal nets")
for kind in ("signal", "clock", "scan"):
    print(f"{kind}: {counts[kind]} nets, {totals[kind]:.0f} um half-perimeter")

if args.guide is None:
    sys.exit(0)


# ROUTED CLOCK LENGTH FROM THE GUIDES
# A guide box spans whole gcells, so its wire runs from the middle of the first
# gcell to the middle of the last along the layer's direction.
UPRIGHT = ("Metal2", "Metal4")
ACROSS = ("Metal3", "Metal5")
grid = block.getGCellGrid()
gcell = grid.getGridX()[1] - grid.getGridX()[0]
routed = {}
name, boxes = None, []
with open(args.guide) as guide:
    for number, line in enumerate(guide, 1):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            name, boxes = fields[0].replace("\\", ""), []
        elif len(fields) == 5:
            boxes.append((fields[4], *map(int, fields[:4])))
        elif fields == [")"]:
            total = 0
            for layer, x0, y0, x1, y1 in boxes:
                if layer in UPRIGHT:
                    total += max(0, y1 - y0 - gcell)
                elif layer in ACROSS:
                    total += max(0, x1 - x0 - gcell)
            routed[name] = total / dbu
        elif fields != ["("]:
            sys.exit(f"net_lengths: {args.guide}:{number}: unparsed line")

rows = [(routed[name] - length, routed[name], length, name, box) for name, length, *box in clock_nets
        if name in routed]
if not rows:
    sys.exit(f"net_lengths: {args.guide}: no clock net has a guide")
rows.sort(reverse=True)
print(f"clock nets with guides: {len(rows)}, {sum(row[1] for row in rows):.0f} um routed "
      f"for {sum(row[2] for row in rows):.0f} um half-perimeter")
for _, length, span, name, (x0, y0, x1, y1) in rows[:args.list]:
    print(f"{name:60s} routed {length:6.0f} um, half-perimeter {span:6.0f} um, "
          f"pins in ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f})")
