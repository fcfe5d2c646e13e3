import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("raw")
parser.add_argument("--outline", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$")
EPSILON = 1e-4

die = None
free = []
with open(args.outline) as lines:
    for line in lines:
        kind, *values = line.split()
        if kind == "die":
            die = tuple(float(value) for value in values)
        elif kind == "free":
            free.append(tuple(float(value) for value in values))


def subtract(box, holes):
    """box less the holes, as rectangles merged across equal x slabs"""
    xs = sorted({box[0], box[2]} | {x for hole in holes for x in (hole[0], hole[2]) if box[0] < x < box[2]})
    slabs = []
    for x0, x1 in zip(xs, xs[1:]):
        spans = [(box[1], box[3])]
        for hole in holes:
            if hole[0] < x1 - EPSILON and hole[2] > x0 + EPSILON:
                cut = []
                for y0, y1 in spans:
                    if hole[1] > y0:
                        cut.append((y0, min(y1, hole[1])))
                    if hole[3] < y1:
                        cut.append((max(y0, hole[3]), y1))
                spans = [(y0, y1) for y0, y1 in cut if y1 - y0 > EPSILON]
        if slabs and slabs[-1][2] == spans and abs(slabs[-1][1] - x0) < EPSILON:
            slabs[-1][1] = x1
        else:
            slabs.append([x0, x1, spans])
    return [(x0, y0, x1, y1) for x0, x1, spans in slabs for y0, y1 in spans]


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and a[2] > b[0] + EPSILON and a[1] < b[3] - EPSILON and a[3] > b[1] + EPSILON


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


with open(args.raw) as text:
    lines = text.read().splitlines()

# FRAME
# The LEF frame starts at the die's lower left. Where the die does not start at
# (0, 0), the raw abstract may give database coordinates, and the pins show
# which frame it used.
pin_boxes = []
section = None
for line in lines:
    if line.startswith("  PIN "):
        section = "pin"
    elif line.startswith("  OBS"):
        section = "obs"
    match = RECT.match(line)
    if match and section == "pin":
        pin_boxes.append(tuple(float(value) for value in match.groups()[1:5]))
shift = []
for axis in (0, 1):
    low = die[axis]
    lowest = min(box[axis] for box in pin_boxes)
    if abs(low) < EPSILON or abs(lowest) < EPSILON and abs(lowest - low) > EPSILON:
        shift.append(0.0)
    elif abs(lowest - low) < EPSILON:
        shift.append(low)
    else:
        sys.exit(f"raw abstract frame unclear on axis {'xy'[axis]}: lowest pin {lowest}, die from {low}")

frame_die = (0.0, 0.0, die[2] - die[0], die[3] - die[1])
frame_free = [(x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for x0, y0, x1, y1 in free]
blocked = subtract(frame_die, frame_free)
free_text = " ".join(number(value) for region in frame_free for value in region)

# REWRITE
out = []
section = None
obs_layers = []
for line in lines:
    if line.startswith("END UNITS"):
        out += [line, "", "PROPERTYDEFINITIONS", "  MACRO gcrFreeRegions STRING ;", "END PROPERTYDEFINITIONS"]
        continue
    if line.strip().startswith("SIZE "):
        out.append(f"  SIZE {number(frame_die[2])} BY {number(frame_die[3])} ;")
        out.append(f'  PROPERTY gcrFreeRegions "{free_text}" ;')
        continue
    if line.startswith("  PIN "):
        section = "pin"
    elif line.startswith("  OBS"):
        section = "obs"
        out.append(line)
        continue
    elif line.startswith("  END") and section == "obs":
        for layer in obs_layers:
            out.append(f"    LAYER {layer} ;")
            for box in blocked:
                out.append("     RECT  " + " ".join(number(value) for value in box) + " ;")
        section = None
        out.append(line)
        continue
    if section == "obs":
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            obs_layers.append(match.group(1))
        continue
    match = RECT.match(line)
    if match and section == "pin":
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
        box = (x0 - shift[0], y0 - shift[1], x1 - shift[0], y1 - shift[1])
        if not (box[0] > -EPSILON and box[1] > -EPSILON and box[2] < frame_die[2] + EPSILON
                and box[3] < frame_die[3] + EPSILON):
            sys.exit(f"pin shape {line.strip()} leaves the die")
        if any(overlaps(box, region) for region in frame_free):
            sys.exit(f"pin shape {line.strip()} lies in a free region")
        line = match.group(1) + " ".join(number(value) for value in box) + match.group(6)
    out.append(line)

if not obs_layers:
    sys.exit("the raw abstract has no obstructions")
if any(overlaps(box, region) for box in blocked for region in frame_free):
    sys.exit("an obstruction enters a free region")

with open(args.out, "w") as text:
    text.write("\n".join(out) + "\n")
print(f"{len(obs_layers)} layers obstructed by {len(blocked)} rectangles each, "
      f"{len(frame_free)} free regions, frame shifted by {shift[0]:.3f} {shift[1]:.3f} um")
