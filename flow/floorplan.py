import argparse
import math
import os
import re
import sys

import odb

# OUTLINE (um)
# Drawn at RTL freeze for 50% of the L core from the area after the tree and
# repair. The notch is exactly 40% of the width and 35% of the height, and the
# strip is 9% of the L core.
WIDTH = 2536.80
HEIGHT = 1907.56
NOTCH_WIDTH = 1014.72
NOTCH_HEIGHT = 667.65
CORE_MARGIN = 5.0
STRIP_HEIGHT = 243.14

# MACRO ARRANGEMENT (um)
CORRIDOR_HEIGHT = 120.0
CHANNEL_WIDTH = 180.0
EAST_LANE = 160.0
NORTH_CHANNEL = 100.0
RECORD_GAP = 130.0
KEEPOUT = 20.0
MOUTH_LENGTH = 40.0
MOUTH_DENSITY = 30

# PINS (um)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42
PIN_PITCH = 4.2
PIN_LENGTH = 1.0
PIN_WIDTH = 0.3

PAGE_BUFFER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DESCRIPTOR = "RM_IHPSG13_1P_64x64_c2_bm_bist"
RECORD = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def plain(name):
    return name.replace("\\", "")


def macro_size(master):
    return master.getWidth() / DBU, master.getHeight() / DBU


def pin_centers(master, pattern):
    """x of each pin named NAME[i] in the master's own frame, by bit."""
    centers = {}
    for mterm in master.getMTerms():
        match = re.fullmatch(pattern + r"\[(\d+)\]", mterm.getName())
        if not match:
            continue
        box = mterm.getBBox()
        centers[int(match.group(1))] = (box.xMin() + box.xMax()) / 2 / DBU
    return centers


def ports(block, pattern):
    """Block ports whose name matches, in bus order."""
    found = []
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if re.fullmatch(pattern, name):
            bit = re.search(r"\[(\d+)\]$", name)
            found.append((re.sub(r"\[\d+\]$", "", name), int(bit.group(1)) if bit else -1, name))
    return [name for _, _, name in sorted(found)]


def spread(names, start, pitch):
    return [(name, start + index * pitch) for index, name in enumerate(names)]


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
DBU = block.getDbUnitsPerMicron()

# MACROS BY QUERY
# Each macro is found by its master and its exact instance name, and a query
# that matches nothing, or more than it should, stops the script. The record
# SRAMs are told apart by the bits that they feed: the record queue captures
# {lba_rdata, paddr_rdata}, so u_sram_lba holds rec_data[63:32] and
# u_sram_addr holds rec_data[31:0].
PAGE_BUFFER_NAME = re.compile(r"gen_buffer\[(\d+)\]\.u_page_buffer\.u_sram\.u_macro")
DESCRIPTOR_NAME = "u_descriptor_table.u_sram.u_macro"
RECORD_NAMES = ("u_record_queue.u_sram_lba.u_macro", "u_record_queue.u_sram_addr.u_macro")

page_buffers = {}
descriptors = []
records = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = plain(inst.getName())
    if master.getName() == PAGE_BUFFER:
        match = PAGE_BUFFER_NAME.fullmatch(name)
        if match is None or int(match.group(1)) in page_buffers:
            sys.exit(f"page buffer SRAM {name} does not match {PAGE_BUFFER_NAME.pattern} once")
        page_buffers[int(match.group(1))] = inst
    elif master.getName() == DESCRIPTOR:
        if name != DESCRIPTOR_NAME:
            sys.exit(f"descriptor SRAM {name} is not {DESCRIPTOR_NAME}")
        descriptors.append(inst)
    elif master.getName() == RECORD:
        if name not in RECORD_NAMES:
            sys.exit(f"record SRAM {name} is none of {', '.join(RECORD_NAMES)}")
        records[name] = inst

if sorted(page_buffers) != list(range(len(page_buffers))) or len(page_buffers) not in (5, 6, 7):
    sys.exit(f"unexpected page buffer SRAMs: {sorted(page_buffers)}")
if len(descriptors) != 1:
    sys.exit(f"{len(descriptors)} descriptor SRAMs named {DESCRIPTOR_NAME}, expected 1")
if sorted(records) != sorted(RECORD_NAMES):
    sys.exit(f"record SRAMs found: {sorted(records)}, expected {', '.join(RECORD_NAMES)}")
descriptor = descriptors[0]
# The SRAM with rec_data[63:32] stands west, under those pins.
records = [records[name] for name in RECORD_NAMES]

buffer_width, buffer_height = macro_size(page_buffers[0].getMaster())
table_width, table_height = macro_size(descriptor.getMaster())
record_width, record_height = macro_size(records[0].getMaster())

# COLUMNS AND CORRIDORS
notch_x = WIDTH - NOTCH_WIDTH
east_x = snap(WIDTH - EAST_LANE - buffer_width, SITE_WIDTH)
west_x = snap(east_x - CHANNEL_WIDTH - buffer_width, SITE_WIDTH)
corridor_a = (NOTCH_HEIGHT, NOTCH_HEIGHT + CORRIDOR_HEIGHT)
pb0_y = snap(corridor_a[0] - buffer_height, ROW_HEIGHT)
pb1_y = snap(corridor_a[1], ROW_HEIGHT)
pb2_y = round(pb1_y + buffer_height, 3)
corridor_b = (pb2_y + buffer_height, pb2_y + buffer_height + CORRIDOR_HEIGHT)
pb5_y = snap(corridor_b[1], ROW_HEIGHT)
record_y = snap(HEIGHT - NORTH_CHANNEL - record_height, ROW_HEIGHT)

# Instance, x, y, orientation. The pin edge is the bottom one in R0 and the top
# one in MX.
placement = [
    (page_buffers[0], west_x, pb0_y, "MX"),
    (page_buffers[1], west_x, pb1_y, "R0"),
    (page_buffers[2], west_x, pb2_y, "MX"),
    (page_buffers[3], east_x, pb1_y, "R0"),
    (page_buffers[4], east_x, pb2_y, "MX"),
    (page_buffers[5], east_x, pb5_y, "R0"),
]
if 6 in page_buffers:
    placement.append((page_buffers[6], west_x, pb5_y, "R0"))
# The gap between the record SRAMs stands over the channel between the columns,
# so that upright wires run straight from corridor A to the north channel.
channel_middle = west_x + buffer_width + CHANNEL_WIDTH / 2
record_west = snap(channel_middle - RECORD_GAP / 2 - record_width, SITE_WIDTH)
record_east = snap(channel_middle + RECORD_GAP / 2, SITE_WIDTH)
placement.append((records[0], record_west, record_y, "MX"))
placement.append((records[1], record_east, record_y, "MX"))
# The descriptor table hangs under the west record SRAM, flush with its east
# edge and facing south. Above corridor B it stood across the west column's
# upright wires, and in run 16 global route left 32 nets over it; under the
# record SRAM it adds no wall that the record SRAM does not already make. A
# row height stays between the two, because abutted, their Metal4 supply pins
# shorted VDD to VSS (run 17).
table_x = math.floor((record_west + record_width - table_width) / SITE_WIDTH) * SITE_WIDTH
table_y = record_y - ROW_HEIGHT - table_height
placement.append((descriptor, round(table_x, 3), round(table_y, 3), "R0"))

for index, (inst, x, y, orient) in enumerate(placement):
    width, height = macro_size(inst.getMaster())
    for other, ox, oy, _ in placement[index + 1:]:
        other_width, other_height = macro_size(other.getMaster())
        if x < ox + other_width and ox < x + width and y < oy + other_height and oy < y + height:
            sys.exit(f"{plain(inst.getName())} overlaps {plain(other.getName())}")
    if x < notch_x and y < STRIP_HEIGHT + KEEPOUT:
        sys.exit(f"{plain(inst.getName())} enters the strip")
    if x + width > notch_x and y < NOTCH_HEIGHT:
        sys.exit(f"{plain(inst.getName())} enters the notch")
    if y + height > HEIGHT - CORE_MARGIN:
        sys.exit(f"{plain(inst.getName())} leaves the outline")

# KEEP-OUTS
# A hard blockage along every edge without pins. Where two macros abut, the
# band lies over the other macro and only its ends, which reach past it, keep
# cells away.
keepouts = []
for inst, x, y, orient in placement:
    width, height = macro_size(inst.getMaster())
    x0, y0, x1, y1 = x, y, x + width, y + height
    keepouts.append((x0 - KEEPOUT, y0, x0, y1))
    keepouts.append((x1, y0, x1 + KEEPOUT, y1))
    if orient == "R0":
        keepouts.append((x0 - KEEPOUT, y1, x1 + KEEPOUT, y1 + KEEPOUT))
    else:
        keepouts.append((x0 - KEEPOUT, y0 - KEEPOUT, x1 + KEEPOUT, y0))

# CORRIDOR MOUTHS
# Cells at a corridor's ends would sit on the wires that enter it, so those
# ends take a soft blockage that caps the density.
mouths = []
for low, high in (corridor_a, corridor_b):
    mouths.append((west_x - MOUTH_LENGTH, low, west_x, high))
    mouths.append((east_x + buffer_width, low, east_x + buffer_width + MOUTH_LENGTH, high))
    mouths.append((west_x + buffer_width, low, east_x, high))

# PINS
pb3_x = east_x
pb3_dout = pin_centers(page_buffers[3].getMaster(), "A_DOUT")
pins = []

west = ports(block, r"ingress_.*")
west_start = snap(NOTCH_HEIGHT + CORRIDOR_HEIGHT / 2 - len(west) * PIN_PITCH / 2, TRACK_Y)
if west_start < STRIP_HEIGHT + KEEPOUT:
    sys.exit("west pins reach the strip")
pins += [(name, "Metal3", 0.0, y) for name, y in spread(west, west_start, PIN_PITCH)]

# prog_data[i] lies over PB3's A_DOUT[i], and prog_footer[j] between the pins of
# data bits 2j and 2j+1.
for bit, x in pb3_dout.items():
    pins.append((f"prog_data[{bit}]", "Metal2", snap(pb3_x + x, SITE_WIDTH), NOTCH_HEIGHT))
for bit in range(32):
    x = pb3_x + (pb3_dout[2 * bit] + pb3_dout[2 * bit + 1]) / 2
    pins.append((f"prog_footer[{bit}]", "Metal2", snap(x, SITE_WIDTH), NOTCH_HEIGHT))
pins.append(("prog_valid", "Metal2", snap(pb3_x, SITE_WIDTH), NOTCH_HEIGHT))
pins.append(("prog_last", "Metal2", snap(pb3_x + 4, SITE_WIDTH), NOTCH_HEIGHT))

east = ports(block, r"slot_.*|die_.*")
east_start = snap((pb1_y + corridor_b[1]) / 2 - len(east) * PIN_PITCH / 2, TRACK_Y)
pins += [(name, "Metal3", WIDTH, y) for name, y in spread(east, east_start, PIN_PITCH)]

# rec_data over the B_DOUT pins of the SRAM that holds each half.
record_dout = pin_centers(records[0].getMaster(), "B_DOUT")
for x, top_bit in ((record_west, 32), (record_east, 0)):
    for bit, offset in record_dout.items():
        pins.append((f"rec_data[{bit + top_bit}]", "Metal2", snap(x + offset, SITE_WIDTH), HEIGHT))
pins.append(("rec_valid", "Metal2", snap(record_west - 8, SITE_WIDTH), HEIGHT))
pins.append(("rec_ready", "Metal2", snap(record_west - 4, SITE_WIDTH), HEIGHT))

north = ports(block, r"ahb_.*|irq")
north_start = snap(record_west - 20 - len(north) * PIN_PITCH, SITE_WIDTH)
pins += [(name, "Metal2", x, HEIGHT) for name, x in spread(north, north_start, PIN_PITCH)]

south = ports(block, r"clk|hclk|rst_n|hresetn|test_mode|scan_en|scan_in.*|scan_out.*")
south_start = snap(west_x - len(south) * 2 * PIN_PITCH, SITE_WIDTH)
pins += [(name, "Metal2", x, 0.0) for name, x in spread(south, south_start, 2 * PIN_PITCH)]

placed = {name for name, *_ in pins}
missing = [plain(bterm.getName()) for bterm in block.getBTerms()
           if plain(bterm.getName()) not in placed]
if missing:
    sys.exit(f"ports without a place: {missing}")
if len(placed) != len(pins):
    sys.exit("a port is placed twice")
for index, (name, layer, x, y) in enumerate(pins):
    for other, other_layer, other_x, other_y in pins[index + 1:]:
        if abs(x - other_x) < 2 * SITE_WIDTH and abs(y - other_y) < 2 * TRACK_Y:
            sys.exit(f"pins {name} and {other} are too close")

# OUTPUT
os.makedirs(args.out, exist_ok=True)
core = (CORE_MARGIN, CORE_MARGIN, WIDTH - CORE_MARGIN, HEIGHT - CORE_MARGIN)


def box(values):
    return " ".join(f"{value:.3f}" for value in values)


with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
    out.write(f"export DIE_AREA = 0 0 {WIDTH} {HEIGHT}\n")
    out.write(f"export CORE_AREA = {box(core)}\n")

with open(os.path.join(args.out, "outline.tcl"), "w") as out:
    out.write(f"set ::gcr_notch {{{box((notch_x, 0, WIDTH, NOTCH_HEIGHT))}}}\n")
    out.write(f"set ::gcr_notch_core {{{box((notch_x - CORE_MARGIN, 0, WIDTH, NOTCH_HEIGHT + CORE_MARGIN))}}}\n")
    out.write(f"set ::gcr_strip {{{box((0, 0, notch_x, STRIP_HEIGHT))}}}\n")
    out.write("set ::gcr_keepouts {\n")
    for values in keepouts:
        out.write(f"  {{{box(values)}}}\n")
    out.write("}\n")
    out.write("set ::gcr_mouths {\n")
    for values in mouths:
        out.write(f"  {{{box(values)}}}\n")
    out.write("}\n")
    out.write(f"set ::gcr_mouth_density {MOUTH_DENSITY}\n")

with open(os.path.join(args.out, "macros.tcl"), "w") as out:
    for inst, x, y, orient in placement:
        out.write(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                  f"-orientation {orient} -exact\n")

with open(os.path.join(args.out, "pins.tcl"), "w") as out:
    for name, layer, x, y in pins:
        if layer == "Metal2":
            size = (PIN_WIDTH, PIN_LENGTH)
            y = y + PIN_LENGTH / 2 if y < HEIGHT else y - PIN_LENGTH / 2
        else:
            size = (PIN_LENGTH, PIN_WIDTH)
            x = x + PIN_LENGTH / 2 if x < WIDTH else x - PIN_LENGTH / 2
        out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                  f"-pin_size {{{size[0]} {size[1]}}}\n")

for inst, x, y, orient in placement:
    print(f"{plain(inst.getName()):55s} {inst.getMaster().getName():34s} {x:8.2f} {y:8.2f} {orient}")
print(f"{len(pins)} pins, {len(keepouts)} keep-outs, {len(mouths)} corridor mouths")
