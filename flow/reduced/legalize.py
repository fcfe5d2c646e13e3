import bisect
import os

import odb

RESULTS = os.environ["RESULTS_DIR"]

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(RESULTS, "2_floorplan.odb"))
block = db.getChip().getBlock()
DBU = block.getDbUnitsPerMicron()

# ROW SEGMENTS
segments = {}
for row in block.getRows():
    box = row.getBBox()
    site = row.getSite()
    segments.setdefault(box.yMin(), []).append(
        (box.xMin(), box.xMax(), site.getWidth(), row.getOrigin()[0], row.getOrient()))
row_height = next(iter(block.getRows())).getSite().getHeight()
row_ys = sorted(segments)

# BLOCKED SPANS
# Macros and every blockage that is not soft close whole sites. The corridor
# mouths count as closed too, because the base's detailed placement left them
# empty.
occupied = {y: [] for y in row_ys}


def block_span(x0, y0, x1, y1):
    first = bisect.bisect_left(row_ys, y0 - row_height + 1)
    for y in row_ys[first:]:
        if y >= y1:
            break
        occupied[y].append((x0, x1))


for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        block_span(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def legal_spot(inst):
    """Row y of a cell that sits on a row segment and its site grid."""
    box = inst.getBBox()
    if box.yMin() not in segments or box.getDY() != row_height:
        return None
    for x0, x1, width, origin, _ in segments[box.yMin()]:
        if x0 <= box.xMin() and box.xMax() <= x1 and (box.xMin() - origin) % width == 0:
            return box.yMin()
    return None


cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK" or inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        box = inst.getBBox()
        block_span(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    elif master.isCoreAutoPlaceable():
        cells.append(inst)

# CELLS OFF THE ROWS
# A cell that is off every row, off the site grid or over a blocked span or an
# earlier cell is taken out and placed again.
for y in row_ys:
    occupied[y].sort()
to_place = []
kept = {y: [] for y in row_ys}
for inst in sorted(cells, key=lambda inst: inst.getBBox().xMin()):
    y = legal_spot(inst)
    box = inst.getBBox()
    if y is not None:
        spans = occupied[y]
        clash = any(x0 < box.xMax() and box.xMin() < x1 for x0, x1 in spans)
        placed = kept[y]
        if not clash and (not placed or placed[-1][1] <= box.xMin()):
            placed.append((box.xMin(), box.xMax()))
            continue
    to_place.append(inst)
for y in row_ys:
    occupied[y] = sorted(occupied[y] + kept[y])
print(f"REDUCED LEGALIZE: {len(cells)} cells, {len(to_place)} off the rows or overlapping")


def free_gaps(y, x0, x1):
    """Free spans of one row segment, from the sorted occupied spans."""
    start = x0
    for span_x0, span_x1 in occupied[y]:
        if span_x1 <= start:
            continue
        if span_x0 >= x1:
            break
        if span_x0 > start:
            yield start, span_x0
        start = max(start, span_x1)
    if start < x1:
        yield start, x1


def nearest_site(x, y, width):
    """Least displacement spot (x, y, orientation) in any row for a cell."""
    best = None
    order = sorted(row_ys, key=lambda row_y: abs(row_y - y))
    for row_y in order:
        if best is not None and abs(row_y - y) >= best[0]:
            break
        for seg_x0, seg_x1, site, origin, orient in segments[row_y]:
            for gap_x0, gap_x1 in free_gaps(row_y, seg_x0, seg_x1):
                low = origin + -(-(gap_x0 - origin) // site) * site
                high = origin + ((gap_x1 - width - origin) // site) * site
                if low > high:
                    continue
                spot = origin + round((x - origin) / site) * site
                spot = min(max(spot, low), high)
                cost = abs(spot - x) + abs(row_y - y)
                if best is None or cost < best[0]:
                    best = (cost, spot, row_y, orient)
    return best


# TETRIS PASS
# "Ανάπτυξη ενός legalizer αλγορίθμου για ολοκληρωμένα κυκλώματα" (University of
# Thessaly, 2015), section "Tetris-Based Legalization": cells are taken in
# order of x and each goes greedily to the free place of least displacement,
# searching only the rows near its own. The place here is the nearest free run
# of sites in any row, not the leftmost, and cells already legal stay put.
moves = []
for inst in sorted(to_place, key=lambda inst: inst.getBBox().xMin()):
    box = inst.getBBox()
    base_x, base_y, width = box.xMin(), box.yMin(), box.getDX()
    found = nearest_site(base_x, base_y, width)
    if found is None:
        raise SystemExit(f"no free site for {inst.getName()}")
    cost, x, y, orient = found
    inst.setOrient(orient)
    inst.setLocation(x, y)
    bisect.insort(occupied[y], (x, x + width))
    moves.append((inst.getName(), base_x, base_y, x, y))

for name, x0, y0, x1, y1 in moves:
    print(f"REDUCED LEGALIZE: {name} from {x0 / DBU:.2f} {y0 / DBU:.2f} to {x1 / DBU:.2f} {y1 / DBU:.2f}")
odb.write_db(db, os.path.join(RESULTS, "3_1_reduced_legalize.odb"))
