import argparse
import re
import statistics
import sys

import odb

PAGE_BUFFER_NAME = re.compile(r"gen_buffer\[(\d+)\]\.u_page_buffer\.u_sram\.u_macro")
UPRIGHT = ("Metal2", "Metal4")
ACROSS = ("Metal3", "Metal5")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--guide", help="route.guide of the same database, when it holds no guides of its own")
parser.add_argument("--congestion", nargs="*", default=[], help="congestion-N.rpt files of the global route")
parser.add_argument("--list", type=int, default=15, help="nets listed, longest detour first")
args = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# COLUMNS AND CORRIDORS FROM THE PLACED MACROS
# Corridor A lies between PB0 and PB1, corridor B between PB2 and PB5, and the
# channel between the two columns from the top of A to the bottom of B.
buffers = {}
for inst in block.getInsts():
    match = PAGE_BUFFER_NAME.fullmatch(inst.getName().replace("\\", ""))
    if match:
        box = inst.getBBox()
        buffers[int(match.group(1))] = [um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
corridor_a = (buffers[0][3], buffers[1][1])
corridor_b = (max(buffers[2][3], buffers[4][3]), buffers[5][1])
west_column = (min(box[0] for box in buffers.values()), min(box[2] for box in buffers.values()))
east_column = (max(box[0] for box in buffers.values()), max(box[2] for box in buffers.values()))
channel = (west_column[1], corridor_a[1], east_column[0], corridor_b[0])
print(f"corridor A y {corridor_a[0]:.2f}..{corridor_a[1]:.2f}, corridor B y {corridor_b[0]:.2f}..{corridor_b[1]:.2f}")
print(f"west column x {west_column[0]:.2f}..{west_column[1]:.2f}, east column x {east_column[0]:.2f}..{east_column[1]:.2f}")
print(f"channel x {channel[0]:.2f}..{channel[2]:.2f}, {channel[2] - channel[0]:.2f} um wide")


# GUIDES
def guide_boxes():
    if args.guide is None:
        for net in block.getNets():
            boxes = []
            for guide in net.getGuides():
                box = guide.getBox()
                boxes.append((guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if boxes:
                yield net.getName(), boxes
        return
    name, boxes = None, []
    with open(args.guide) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                name, boxes = fields[0], []
            elif len(fields) == 5:
                boxes.append((fields[4], *map(int, fields[:4])))
            elif fields == [")"]:
                yield name, boxes


# A guide box spans whole gcells, so its wire runs from the middle of the first
# gcell to the middle of the last along the layer's direction.
grid = block.getGCellGrid()
gcell = grid.getGridX()[1] - grid.getGridX()[0]


def guide_length(boxes):
    total = 0
    for layer, x0, y0, x1, y1 in boxes:
        if layer in UPRIGHT:
            total += max(0, y1 - y0 - gcell)
        elif layer in ACROSS:
            total += max(0, x1 - x0 - gcell)
    return um(total)


# NETS FROM CORRIDOR A TO CORRIDOR B
# A net counts when it has a pin in each corridor within the columns' reach
# (from the west column's west edge to the east column's east edge), so that
# its straight route passes between the columns.
def pin_places(net):
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            yield um(x), um(y)
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            yield um(x), um(y)


def inside(place, low, high):
    return west_column[0] <= place[0] <= east_column[1] and low <= place[1] <= high


crossing = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    places = list(pin_places(net))
    if any(inside(p, *corridor_a) for p in places) and any(inside(p, *corridor_b) for p in places):
        xs = [p[0] for p in places]
        ys = [p[1] for p in places]
        crossing[net.getName()] = max(xs) - min(xs) + max(ys) - min(ys)

lengths = {name: guide_length(boxes) for name, boxes in guide_boxes() if name in crossing}
rows = sorted(((lengths[name] / span if span else 0, name, span, lengths[name])
               for name, span in crossing.items() if name in lengths), reverse=True)
print(f"A-to-B nets: {len(crossing)}, {len(rows)} with guides")
if rows:
    ratios = [row[0] for row in rows]
    worst = rows[0]
    print(f"routed over span: worst {worst[0]:.2f} ({worst[1]}, {worst[3]:.0f} um for {worst[2]:.0f} um), "
          f"mean {statistics.mean(ratios):.3f}, median {statistics.median(ratios):.3f}, "
          f"over 1.5: {sum(r > 1.5 for r in ratios)}, over 2: {sum(r > 2 for r in ratios)}")
    print(f"longest routed: {max(row[3] for row in rows):.0f} um; "
          f"total routed {sum(row[3] for row in rows):.0f} um against {sum(row[2] for row in rows):.0f} um of span")
    print(f"{'net':24s} {'span_um':>8s} {'routed_um':>9s} {'ratio':>6s}")
    for ratio, name, span, length in rows[:args.list]:
        print(f"{name:24s} {span:8.0f} {length:9.0f} {ratio:6.2f}")

# CHANNEL USE
# Capacity and usage of the global-route grid over the channel, by layer.
x_cells = list(grid.getGridX())
y_cells = list(grid.getGridY())
use = {}
for i, x in enumerate(x_cells):
    if not channel[0] <= um(x) <= channel[2] - um(gcell):
        continue
    for j, y in enumerate(y_cells):
        if not channel[1] <= um(y) <= channel[3] - um(gcell):
            continue
        for name in UPRIGHT + ACROSS:
            layer = tech.findLayer(name)
            capacity, usage = use.get(name, (0, 0))
            use[name] = (capacity + grid.getCapacity(layer, i, j), usage + grid.getUsage(layer, i, j))
if use and any(capacity for capacity, _ in use.values()):
    print("channel use: " + ", ".join(f"{name} {100 * usage / capacity:.1f}%" for name, (capacity, usage) in use.items()
                                      if capacity))
    capacity = sum(use[name][0] for name in UPRIGHT)
    usage = sum(use[name][1] for name in UPRIGHT)
    print(f"channel upright use: {usage:.0f} of {capacity:.0f} ({100 * usage / capacity:.1f}%)")

# OVERFLOW BY ITERATION
for report in args.congestion:
    total = in_channel = 0
    with open(report) as lines:
        for line in lines:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", line)
            if match:
                total += 1
                x, y = float(match.group(1)), float(match.group(2))
                in_channel += channel[0] - 40 <= x <= channel[2] + 40 and channel[1] <= y <= channel[3]
    print(f"{report.rsplit('/', 1)[-1]}: {total} overflowing gcells, {in_channel} in or beside the channel")
