import argparse
import math
import os
import re
import sys
import traceback

import odb

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# OUTLINE
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.35
FIRST_HEIGHT_UM = 1760.0
STRIP_FIRST_UM = 230.0          # west leg's south strip at the first outline
STRIP_SHARE = 0.09              # of the placeable area
STRIP_CLEARANCE_UM = 20.0
MACRO_KEEPOUT_UM = 20.0
UTILIZATION_BANDS = {"first": (40.0, 60.0), "freeze": (48.0, 52.0), "reduced": (52.0, 58.0)}
REDUCED_STRIP_UM = 243.14       # the reduced revision's die starts this far above the base's

# MACROS
PAGE_BUFFER_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DESCRIPTOR_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
RECORD_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PAGE_BUFFER_ORIENT = {0: "MX", 1: "R0", 2: "MX", 3: "R0", 4: "MX", 5: "R0", 6: "R0"}
DESCRIPTOR_ORIENT = "R0"
RECORD_PIN_SIDE = "north"
PAGE_BUFFER_NAME = re.compile(r"gen_buffer\[(\d+)\]\.u_page_buffer\.u_sram\.u_macro")
DESCRIPTOR_NAME = "u_descriptor_table.u_sram.u_macro"
# The record queue captures {lba_rdata, paddr_rdata}, so each record SRAM
# must stand under the north pins of its own half of rec_data.
RECORD_BITS = {"u_record_queue.u_sram_lba.u_macro": (63, 32), "u_record_queue.u_sram_addr.u_macro": (31, 0)}

# LAYERS
SIGNAL_LAYERS = ("Metal2", "Metal5")
RAIL_LAYER = "Metal1"
STRAP_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_NETS = ("VDD", "VSS")

# SCAN
CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["hclk"]
CLOCK_GATE_MASTER = "sg13g2_slgcp_1"
SYNCHRONIZER_MODULES = ("gcr_sync", "gcr_reset_sync")

SOUTH_PORTS = {"clk", "hclk", "rst_n", "hresetn", "test_mode", "scan_en", "scan_in", "scan_out"}
NORTH_PORTS = {"irq"}
PREFIX_SIDES = [("ingress_", "west"), ("prog_", "notch top"), ("slot_", "east"), ("die_", "east"),
                ("ahb_", "north"), ("rec_", "north")]


class CheckError(Exception):
    pass


# GEOMETRY
def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def box(obj):
    rect = obj if isinstance(obj, odb.dbBox) else obj.getBBox()
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def polygon_points(polygon):
    # A polygon can carry a vertex at every row, so collinear points are dropped.
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    changed = True
    while changed and len(points) > 4:
        changed = False
        for index in range(len(points)):
            before, here, after = points[index - 1], points[index], points[(index + 1) % len(points)]
            if here == before or (before[0] == here[0] == after[0]) or (before[1] == here[1] == after[1]):
                del points[index]
                changed = True
                break
    return points


def subtract_rect(region, hole):
    result = []
    for rect in region:
        if not overlap(rect, hole):
            result.append(rect)
            continue
        x0, y0, x1, y1 = rect
        pieces = [(x0, y0, x1, hole[1]), (x0, hole[3], x1, y1),
                  (x0, max(y0, hole[1]), hole[0], min(y1, hole[3])),
                  (hole[2], max(y0, hole[1]), x1, min(y1, hole[3]))]
        result.extend(piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3])
    return result


def covered(rect, region):
    return sum(overlap(rect, part) for part in region) == area(rect)


# SETTINGS
def read_make_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = settings[name] + " " + value
        settings[name] = value.strip()

    def expand(value, depth=0):
        if depth > 10:
            return value
        return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)",
                      lambda found: expand(settings.get(found.group(1), found.group(0)), depth + 1), value)

    return {name: expand(value) for name, value in settings.items()}


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def read_top_ports(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    text = strip_comments(open(path).read())
    header = re.search(r"\bmodule\s+gcr_top\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckError(f"no port list of gcr_top in {path}")
    ports = []
    for declaration in header.group(1).split(","):
        match = re.match(r"\s*(input|output)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", declaration)
        if not match:
            raise CheckError(f"port declaration not understood: {declaration.strip()}")
        direction, _, high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            ports.extend(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    return ports


def read_synchronizer_instances(rtl_directory):
    names = set()
    pattern = re.compile(r"\b(?:%s)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(" % "|".join(SYNCHRONIZER_MODULES))
    for file_name in sorted(os.listdir(rtl_directory)):
        if file_name.endswith(".sv") and file_name[:-3] not in SYNCHRONIZER_MODULES:
            text = strip_comments(open(os.path.join(rtl_directory, file_name)).read())
            names.update(pattern.findall(text))
    if not names:
        raise CheckError(f"no synchronizer instance found in {rtl_directory}")
    return names


# DATABASE
def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return database, chip.getBlock()


def clean_name(name):
    return name.replace("\\", "")


def port_side(name):
    base = name.split("[")[0]
    if base in SOUTH_PORTS:
        return "south"
    if base in NORTH_PORTS:
        return "north"
    for prefix, side in PREFIX_SIDES:
        if base.startswith(prefix):
            return side
    return None


def master_kind(master):
    pins = {mterm.getName() for mterm in master.getMTerms()}
    if "GCLK" in pins:
        return "gate"
    if "CLK" in pins and ({"Q", "Q_N"} & pins):
        return "scan" if {"SCD", "SCE"} <= pins else "flop"
    return None


def is_repeater(master):
    inputs = [mterm for mterm in master.getMTerms()
              if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in master.getMTerms()
               if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and re.search(r"_(buf|inv|dlygate|clkbuf|clkinv)", master.getName())


class Design:
    def __init__(self, block, options, settings, ports, synchronizers):
        self.block = block
        self.options = options
        self.settings = settings
        self.ports = ports
        self.dbu = block.getDbUnitsPerMicron()
        self.synchronizer_stage = re.compile(
            r"(^|\.)(%s)(\[\d+\])?\.(meta_q|sync_q)\b" % "|".join(sorted(synchronizers)))
        self.synchronizer_first = re.compile(
            r"(^|\.)(%s)(\[\d+\])?\.meta_q\b" % "|".join(sorted(synchronizers)))
        self.insts = list(block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts
                      if inst.getMaster().isCore() and inst.getMaster().getType() != "CORE_SPACER"]
        self.rows = list(block.getRows())
        self.layers = {layer.getName() for layer in block.getTech().getLayers()}
        self.die_points = polygon_points(block.getDieAreaPolygon())
        xs = [x for x, _ in self.die_points]
        ys = [y for _, y in self.die_points]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.notch = None
        self.strip = None
        self.region = None

    def um(self, value):
        return value / self.dbu

    def rect_um(self, rect):
        return "(%.2f %.2f %.2f %.2f)" % tuple(self.um(value) for value in rect)

    def row_height(self):
        for lib in self.block.getDataBase().getLibs():
            for site in lib.getSites():
                if site.getName() == "CoreSite":
                    return site.getHeight()
        raise CheckError("the kit's CoreSite is not in the database")

    def pin_sides(self, inst):
        # Sides that carry signal pins, taken from the placed pin shapes.
        bbox = box(inst)
        margin = self.dbu
        sides = set()
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            pin = box(iterm)
            if pin[1] - bbox[1] <= margin:
                sides.add("south")
            if bbox[3] - pin[3] <= margin:
                sides.add("north")
            if pin[0] - bbox[0] <= margin:
                sides.add("west")
            if bbox[2] - pin[2] <= margin:
                sides.add("east")
        return sides

    def die_side(self, rect):
        x0, y0, x1, y1 = self.die
        notch_x, notch_y = self.notch[0], self.notch[3]
        margin = self.dbu
        sides = []
        if rect[0] - x0 <= margin:
            sides.append("west")
        if y1 - rect[3] <= margin:
            sides.append("north")
        if x1 - rect[2] <= margin and rect[1] >= notch_y - margin:
            sides.append("east")
        if abs(rect[1] - notch_y) <= margin and rect[0] >= notch_x - margin:
            sides.append("notch top")
        if abs(rect[2] - notch_x) <= margin and rect[3] <= notch_y + margin:
            sides.append("notch west")
        if rect[1] - y0 <= margin and rect[2] <= notch_x + margin:
            sides.append("south")
        return sides


class Report:
    def __init__(self, quiet=False):
        self.lines = []
        self.quiet = quiet

    def add(self, status, item, text):
        self.lines.append((status, item, text))
        if not self.quiet:
            print(f"{status:<13} {item:<20} {text}", flush=True)

    def check(self, condition, item, text):
        self.add("PASS" if condition else "FAIL", item, text)

    def failures(self):
        return {(item, text) for status, item, text in self.lines if status == "FAIL"}


def listed(names, limit=4):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# OUTLINE
def notch_closure(design, notch):
    blocked = any(not blockage.isSoft() and covered(notch, [box(blockage)])
                  for blockage in design.block.getBlockages())
    layers = sorted({obstruction.getBBox().getTechLayer().getName()
                     for obstruction in design.block.getObstructions()
                     if covered(notch, [box(obstruction.getBBox())])})
    return "a placement blockage" if blocked else "no placement blockage", layers


def check_outline(design, report):
    points = design.die_points
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    tolerance = design.row_height()
    # The reduced revision's die starts at the strip's top edge, and its notch
    # keeps the base's top edge.
    raised = int(round(REDUCED_STRIP_UM * design.dbu)) if design.options.outline == "reduced" else 0
    want_width, want_height = NOTCH_WIDTH_SHARE * width, NOTCH_HEIGHT_SHARE * (height + raised) - raised
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) == 6 and len(xs) == 3 and len(ys) == 3 and set(points) == {
            (x0, y0), (xs[1], y0), (xs[1], ys[1]), (x1, ys[1]), (x1, y1), (x0, y1)}:
        design.notch = (xs[1], y0, x1, ys[1])
        notch_width, notch_height = x1 - xs[1], ys[1] - y0
        report.check(abs(notch_width - want_width) <= tolerance and abs(notch_height - want_height) <= tolerance,
                     "outline.shape",
                     "die L %.2f x %.2f um, notch %.2f x %.2f um, expected %.2f x %.2f within %.2f"
                     % (design.um(width), design.um(height), design.um(notch_width), design.um(notch_height),
                        design.um(want_width), design.um(want_height), design.um(tolerance)))
    elif len(points) == 4:
        # The rest of the checks still run against the notch that the rule gives.
        design.notch = (x1 - int(round(want_width)), y0, x1, y0 + int(round(want_height)))
        blockage, layers = notch_closure(design, design.notch)
        # A rectangular die stands for the L when the notch is closed to cells and to every layer of ours.
        needed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
        missing = [layer for layer in needed if layer not in layers]
        report.check(blockage == "a placement blockage" and not missing, "outline.shape",
                     "die %.2f x %.2f um with the notch %s closed by %s and obstructions on %s%s"
                     % (design.um(width), design.um(height), design.rect_um(design.notch), blockage,
                        "/".join(layers) or "no layer",
                        f", missing {'/'.join(missing)}" if missing else ""))
    else:
        report.add("FAIL", "outline.shape", "die %s is not an L with its notch at the southeast corner"
                   % [(design.um(x), design.um(y)) for x, y in points])
        raise CheckError("no outline to check against")

    # The core's own polygon can follow the rows, so its bounding box is cut back
    # from the notch by the margins that the core keeps from the east and south edges.
    core = design.block.getCoreArea()
    core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    notch = design.notch
    south_margin = core[1] - y0
    if raised:
        # The reduced core starts on the base's row grid, so its south margin
        # is a fraction of a row wider than the margin kept at the notch top.
        south_margin -= south_margin % design.row_height()
    design.region = subtract_rect([core], (notch[0] - (x1 - core[2]), notch[1], notch[2], notch[3] + south_margin))
    placeable = sum(area(rect) for rect in design.region)
    west_width = design.notch[0] - x0
    strip_height = max(STRIP_FIRST_UM * height / FIRST_HEIGHT_UM, STRIP_SHARE * placeable / west_width)
    design.strip = (x0, y0, design.notch[0], y0 + int(round(strip_height)))
    if raised:
        strip_height = raised
        design.strip = (x0, y0 - raised, design.notch[0], y0)
    report.add("INFO", "outline.strip", "south strip of the west leg %s, %.1f um high"
               % (design.rect_um(design.strip), design.um(strip_height)))

    in_notch = [row.getName() for row in design.rows if overlap(box(row), design.notch)]
    outside = [row.getName() for row in design.rows if not covered(box(row), design.region)]
    report.check(design.rows and not in_notch and not outside, "outline.rows",
                 "%d rows, %d in the notch%s, %d outside the L core%s"
                 % (len(design.rows), len(in_notch), f" ({listed(in_notch)})" if in_notch else "",
                    len(outside), f" ({listed(outside)})" if outside else ""))


# UTILIZATION
def check_utilization(design, report):
    placeable = sum(area(rect) for rect in design.region)
    cell_area = sum(inst.getMaster().getArea() for inst in design.cells)
    macro_area = sum(inst.getMaster().getArea() for inst in design.macros)
    percent = 100.0 * (cell_area + macro_area) / placeable
    low, high = design.options.utilization_band or UTILIZATION_BANDS[design.options.outline]
    source = "given" if design.options.utilization_band else f"{design.options.outline} outline"
    scale = design.dbu * design.dbu * 1e6
    report.check(low <= percent <= high, "utilization",
                 "%.1f%% = (cells %.3f + macros %.3f mm2) / L core %.3f mm2, %s band %.0f..%.0f%%"
                 % (percent, cell_area / scale, macro_area / scale, placeable / scale, source, low, high))


# MACROS
def macro_role(inst):
    # A name that fits no pattern gives the unknown role, which fails.
    name = clean_name(inst.getName())
    master = inst.getMaster().getName()
    if master == PAGE_BUFFER_MASTER:
        match = PAGE_BUFFER_NAME.fullmatch(name)
        return ("page buffer", int(match.group(1))) if match else ("page buffer", None)
    if master == DESCRIPTOR_MASTER and name == DESCRIPTOR_NAME:
        return ("descriptor table", None)
    if master == RECORD_MASTER and name in RECORD_BITS:
        return ("record", name)
    return ("unknown", None)


def macros_named(design, name):
    return [inst for inst in design.macros if clean_name(inst.getName()) == name]


def pin_centers(design, name):
    bterm = design.block.findBTerm(name)
    if bterm is None:
        return []
    return [(box(bpin)[0] + box(bpin)[2]) / 2 for bpin in bterm.getBPins()
            if bpin.getPlacementStatus() not in ("NONE", "UNPLACED")]


def check_macros(design, report):
    streams = design.streams
    counts = {}
    for inst in design.macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    expected = {PAGE_BUFFER_MASTER: streams + 2, DESCRIPTOR_MASTER: 1, RECORD_MASTER: 2}
    report.check(counts == expected, "macros.count",
                 "%d macros at STREAMS %d: %s, expected %s"
                 % (len(design.macros), streams,
                    ", ".join(f"{counts.get(name, 0)} {name}" for name in sorted(set(counts) | set(expected))),
                    ", ".join(f"{count} {name}" for name, count in sorted(expected.items()))))

    loose = [f"{clean_name(inst.getName())} {inst.getPlacementStatus()}" for inst in design.macros
             if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    report.check(design.macros and not loose, "macros.status",
                 "every macro FIRM or LOCKED" if not loose else f"not fixed: {listed(loose)}")

    # Macro overlaps and the die boundary are judged by the sign-off macros check.
    outside = [clean_name(inst.getName()) for inst in design.macros
               if not inst.isPlaced() or not covered(box(inst), design.region)]
    report.check(design.macros and not outside, "macros.inside",
                 "every macro inside the L core" if not outside else f"outside the L core: {listed(outside)}")

    wrong = []
    summary = []
    seen_buffers = set()
    seen_names = set()
    for inst in design.macros:
        role, index = macro_role(inst)
        name = clean_name(inst.getName())
        orient = inst.getOrient()
        if role == "page buffer":
            if index is None or index not in PAGE_BUFFER_ORIENT:
                wrong.append(f"{name} is not named as {PAGE_BUFFER_NAME.pattern} with a known index")
                continue
            if index in seen_buffers:
                wrong.append(f"PB{index} twice")
            seen_buffers.add(index)
            summary.append(f"PB{index} {orient}")
            if orient != PAGE_BUFFER_ORIENT[index]:
                wrong.append(f"PB{index} {orient} (plan {PAGE_BUFFER_ORIENT[index]})")
        elif role == "descriptor table":
            seen_names.add(name)
            summary.append(f"descriptor {orient}")
            if orient != DESCRIPTOR_ORIENT:
                wrong.append(f"{name} {orient} (plan {DESCRIPTOR_ORIENT})")
        elif role == "record":
            seen_names.add(name)
            sides = design.pin_sides(inst)
            summary.append(f"{name.split('.')[-2]} {orient} pins {'/'.join(sorted(sides))}")
            if sides != {RECORD_PIN_SIDE}:
                wrong.append(f"{name} pins face {'/'.join(sorted(sides))} (plan {RECORD_PIN_SIDE})")
        else:
            wrong.append(f"{name} {inst.getMaster().getName()} matches no expected macro name")
    missing = sorted(set(range(streams + 2)) - seen_buffers)
    if missing:
        wrong.append("no page buffer " + ", ".join(map(str, missing)))
    for name in sorted({DESCRIPTOR_NAME} | set(RECORD_BITS)):
        if name not in seen_names:
            wrong.append(f"no {name}")
    report.check(design.macros and not wrong, "macros.orientation",
                 "; ".join(summary) if not wrong else "; ".join(wrong))
    report.add("NOTE", "macros.orientation",
               "the specification places the record SRAMs with their pins toward the north edge and names "
               "no orientation, so their pin side is held instead")

    # RECORD ORDER
    placed = []
    problems = []
    for name, (high, low) in RECORD_BITS.items():
        short = name.split(".")[-2]
        bits = f"rec_data[{high}:{low}]"
        found = macros_named(design, name)
        if len(found) != 1:
            problems.append(f"{len(found)} instances named {name}, so {bits} cannot be judged")
            continue
        x0, _, x1, _ = box(found[0])
        centers = {bit: pin_centers(design, f"rec_data[{bit}]") for bit in range(low, high + 1)}
        absent = [f"rec_data[{bit}]" for bit, xs in centers.items() if not xs]
        outside = ["rec_data[%d] at x %.2f" % (bit, design.um(x)) for bit, xs in centers.items()
                   for x in xs if not x0 <= x <= x1]
        span = "%s x %.2f..%.2f um" % (short, design.um(x0), design.um(x1))
        if absent:
            problems.append(f"{bits} has no placed pin for {listed(absent)}")
        if outside:
            problems.append(f"{len(outside)} of the {bits} pins outside {span}: {listed(outside)}")
        if not absent and not outside:
            xs = [x for values in centers.values() for x in values]
            placed.append("%s at x %.2f..%.2f within %s" % (bits, design.um(min(xs)), design.um(max(xs)), span))
    report.check(not problems, "macros.record_order", "; ".join(problems or placed))

    clearance = STRIP_CLEARANCE_UM * design.dbu
    close = ["%s %.1f um" % (clean_name(inst.getName()), design.um(distance(box(inst), design.strip)))
             for inst in design.macros if distance(box(inst), design.strip) < clearance]
    nearest = min((distance(box(inst), design.strip) for inst in design.macros), default=0)
    report.check(design.macros and not close, "macros.strip",
                 "nearest macro %.1f um from the strip, at least %.0f" % (design.um(nearest), STRIP_CLEARANCE_UM)
                 if not close else f"within {STRIP_CLEARANCE_UM:.0f} um of the strip: {listed(close)}")


# KEEP-OUTS
def keepout_bands(design, inst):
    x0, y0, x1, y1 = box(inst)
    margin = int(round(MACRO_KEEPOUT_UM * design.dbu))
    bands = {"south": (x0 - margin, y0 - margin, x1 + margin, y0),
             "north": (x0 - margin, y1, x1 + margin, y1 + margin),
             "west": (x0 - margin, y0, x0, y1),
             "east": (x1, y0, x1 + margin, y1)}
    pinned = design.pin_sides(inst)
    if not pinned:
        raise CheckError(f"{clean_name(inst.getName())} shows no signal pin")
    return [rect for side, rect in bands.items() if side not in pinned]


def check_keepouts(design, report):
    # Row legality and cell overlaps are judged by the sign-off placement check.
    placed = [inst for inst in design.cells if inst.isPlaced()]
    bands = []
    for macro in design.macros:
        bands.extend((clean_name(macro.getName()), rect) for rect in keepout_bands(design, macro))
    intruders = set()
    for inst in placed:
        rect = box(inst)
        for macro_name, band in bands:
            if overlap(rect, band):
                intruders.add(f"{clean_name(inst.getName())} at {macro_name}")
                break
    report.check(not intruders, "keepouts.macros",
                 "%d placed cells, none within %.0f um of a macro edge without pins"
                 % (len(placed), MACRO_KEEPOUT_UM) if not intruders
                 else f"{len(intruders)} cells in a keep-out: {listed(intruders)}")

    in_notch = [clean_name(inst.getName()) for inst in design.insts
                if inst.isPlaced() and overlap(box(inst), design.notch)]
    report.check(not in_notch, "keepouts.notch",
                 "no instance in the notch" if not in_notch else f"{len(in_notch)} in the notch: {listed(in_notch)}")


# PINS
def check_pins(design, report):
    bterms = {bterm.getName(): bterm for bterm in design.block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND")}
    missing = sorted(set(design.ports) - set(bterms))
    extra = sorted(set(bterms) - set(design.ports))
    report.check(not missing and not extra, "pins.ports",
                 "%d signal pins match the gcr_top ports" % len(bterms) if not missing and not extra
                 else "missing %s; extra %s" % (listed(missing) or "none", listed(extra) or "none"))

    wrong = []
    low_west = []
    counts = {}
    for name, bterm in sorted(bterms.items()):
        want = port_side(name)
        pins = [bpin for bpin in bterm.getBPins()
                if bpin.getPlacementStatus() not in ("NONE", "UNPLACED")]
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        for bpin in pins:
            rect = box(bpin)
            sides = design.die_side(rect)
            if want not in sides:
                wrong.append(f"{name} on {'/'.join(sides) or 'no edge'} (plan {want})")
            if want == "west" and rect[1] < design.strip[3]:
                low_west.append("%s at y %.2f" % (name, design.um(rect[1])))
        counts[want] = counts.get(want, 0) + 1
    report.check(not wrong, "pins.sides",
                 ", ".join(f"{count} {side}" for side, count in sorted(counts.items(), key=lambda pair: str(pair[0])))
                 if not wrong else f"{len(wrong)} off their edge: {listed(wrong)}")
    report.check(not low_west, "pins.strip",
                 "every west pin above the strip top at %.2f um" % design.um(design.strip[3]) if not low_west
                 else f"west pins in the strip: {listed(low_west)}")


# LAYERS AND SUPPLY
def supply_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                yield sbox, layers, "VIA"
            else:
                yield sbox, [sbox.getTechLayer().getName()], sbox.getWireShapeType()


def check_layers(design, report):
    for name in (RAIL_LAYER, STRAP_LAYER, SUPPLY_PIN_LAYER, CHIP_LAYER) + SIGNAL_LAYERS:
        if name not in design.layers:
            raise CheckError(f"layer {name} is not in the technology")
    low = design.settings.get("MIN_ROUTING_LAYER")
    high = design.settings.get("MAX_ROUTING_LAYER")
    report.check((low, high) == SIGNAL_LAYERS, "settings.layers",
                 f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high} in {design.options.config}, "
                 f"expected {SIGNAL_LAYERS[0]} and {SIGNAL_LAYERS[1]}")

    nets = {name: design.block.findNet(name) for name in SUPPLY_NETS}
    shapes = {name: list(supply_shapes(net)) if net else [] for name, net in nets.items()}
    grid = all(shapes.values())
    if not grid:
        status = "NOTE" if design.options.stage == "floorplan" else "FAIL"
        report.add(status, "power.grid", "no supply wires of %s in this database"
                   % " and ".join(name for name, found in shapes.items() if not found))

    pins = {}
    for name in SUPPLY_NETS:
        bterm = design.block.findBTerm(name)
        layers = set()
        count = 0
        if bterm:
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    layers.add(shape.getTechLayer().getName())
                    count += 1
        pins[name] = (count, layers)
    if grid:
        good = all(count and layers == {SUPPLY_PIN_LAYER} for count, layers in pins.values())
        report.check(good, "power.pins",
                     "; ".join(f"{name} {count} pin shapes on {'/'.join(sorted(layers)) or 'nothing'}"
                               for name, (count, layers) in pins.items()) + f", expected {SUPPLY_PIN_LAYER}")

        rails = {name: sum(1 for _, layers, kind in shapes[name] if kind == "FOLLOWPIN" and layers == [RAIL_LAYER])
                 for name in SUPPLY_NETS}
        report.check(all(rails.values()), "power.rails",
                     ", ".join(f"{name} {count} {RAIL_LAYER} rails" for name, count in rails.items()))

        bare = []
        fewest = None
        for inst in design.macros:
            rect = box(inst)
            for name in SUPPLY_NETS:
                straps = sum(1 for sbox, layers, kind in shapes[name]
                             if kind != "VIA" and layers == [STRAP_LAYER] and overlap(box(sbox), rect))
                fewest = straps if fewest is None else min(fewest, straps)
                if not straps:
                    bare.append(f"{clean_name(inst.getName())} {name}")
        report.check(design.macros and not bare, "power.straps",
                     f"every SRAM under {STRAP_LAYER} straps of both nets, at least {fewest} each" if not bare
                     else f"no {STRAP_LAYER} strap over {listed(bare)}")

    # Signal wires above Metal5 are judged by the sign-off routing check.
    chip_shapes = [name for name in SUPPLY_NETS for _, layers, _ in shapes[name] if CHIP_LAYER in layers]
    chip_pins = [bterm.getName() for bterm in design.block.getBTerms() for bpin in bterm.getBPins()
                 for shape in bpin.getBoxes() if shape.getTechLayer().getName() == CHIP_LAYER]
    report.check(not chip_shapes and not chip_pins, "layers.topmetal2",
                 f"no pin or supply shape on {CHIP_LAYER}" if not chip_shapes and not chip_pins
                 else f"{len(chip_pins)} pins ({listed(chip_pins)}) and {len(chip_shapes)} supply shapes on {CHIP_LAYER}")


# SCAN
def scan_sinks(net, visited):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master_kind(master) == "scan" and iterm.getMTerm().getName() == "SCD":
            found.append(inst)
        elif is_repeater(master) and inst.getId() not in visited:
            visited.add(inst.getId())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    found.extend(scan_sinks(output.getNet(), visited))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(bterm)
    return found


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(100):
        if net is None:
            return "unconnected"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return "undriven"
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if master_kind(master) == "gate":
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(master):
            net = [term for term in inst.getITerms() if term.isInputSignal()][0].getNet()
        else:
            return master.getName()
    return "too deep"


def trace_chain(design, index):
    scan_in = design.block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        return None, "scan_in unconnected"
    flops = []
    sinks = scan_sinks(scan_in.getNet(), set())
    visited = set()
    while True:
        if len(sinks) != 1:
            return flops, f"{len(sinks)} scan loads after {clean_name(flops[-1].getName()) if flops else 'scan_in'}"
        sink = sinks[0]
        if isinstance(sink, odb.dbBTerm):
            if sink.getName() != f"scan_out[{index}]":
                return flops, f"ends on {sink.getName()}"
            return flops, None
        if sink.getId() in visited:
            return flops, f"loops at {clean_name(sink.getName())}"
        visited.add(sink.getId())
        flops.append(sink)
        sinks = []
        for output in sink.getITerms():
            if output.isOutputSignal() and output.getNet():
                sinks.extend(scan_sinks(output.getNet(), set()))


def check_scan(design, report):
    ports = ["test_mode", "scan_en"] + [f"scan_{way}[{index}]" for way in ("in", "out") for index in range(CHAINS)]
    absent = [name for name in ports if design.block.findBTerm(name) is None]
    report.check(not absent, "scan.ports",
                 f"test_mode, scan_en, scan_in[{CHAINS - 1}:0], scan_out[{CHAINS - 1}:0] present" if not absent
                 else f"absent: {listed(absent)}")

    kit_scan = sorted({master.getName() for lib in design.block.getDataBase().getLibs()
                       for master in lib.getMasters() if master_kind(master) == "scan"})
    flops = [inst for inst in design.insts if master_kind(inst.getMaster()) in ("scan", "flop")]
    scan_flops = [inst for inst in flops if master_kind(inst.getMaster()) == "scan"]
    plain = [inst for inst in flops if master_kind(inst.getMaster()) == "flop"]
    stages = [inst for inst in flops if design.synchronizer_stage.search(clean_name(inst.getName()))]
    plain_other = [clean_name(inst.getName()) for inst in plain
                   if not design.synchronizer_stage.search(clean_name(inst.getName()))]
    text = ("%d flops, %d scan (%s), %d plain of which %d synchronizer stages; %d synchronizer stages found"
            % (len(flops), len(scan_flops), ", ".join(kit_scan), len(plain), len(plain) - len(plain_other),
               len(stages)))
    if plain_other:
        text += f"; plain outside synchronizers: {listed(plain_other)}"
    if design.options.stage == "floorplan":
        report.add("NOTE", "scan.flops", text + " (judged from placement on)")
    else:
        report.check(flops and not plain_other and stages, "scan.flops", text)

    gates = [inst for inst in design.insts if master_kind(inst.getMaster()) == "gate"]
    other_gates = [f"{clean_name(inst.getName())} {inst.getMaster().getName()}" for inst in gates
                   if inst.getMaster().getName() != CLOCK_GATE_MASTER]
    report.check(gates and not other_gates, "scan.gates",
                 f"{len(gates)} clock gates, all {CLOCK_GATE_MASTER}" if not other_gates
                 else f"{len(other_gates)} of {len(gates)} clock gates of another master: {listed(other_gates)}")

    chains = [trace_chain(design, index) for index in range(CHAINS)]
    if all(not flops_in for flops_in, _ in chains):
        status = "FAIL" if design.options.require_chains else "NOT STITCHED"
        report.add(status, "scan.chains", "no scan_in reaches a scan flop%s"
                   % ("" if design.options.require_chains else ", judged once --require-chains is given"))
        return

    problems = []
    lengths = []
    chained = set()
    for index, (members, fault) in enumerate(chains):
        members = members or []
        lengths.append(len(members))
        chained.update(inst.getId() for inst in members)
        if fault:
            problems.append(f"chain {index} {fault}")
        roots = {clock_root(inst.findITerm("CLK")) for inst in members}
        if members and roots != {CHAIN_CLOCKS[index]}:
            problems.append(f"chain {index} clocked by {'/'.join(sorted(roots))}, plan {CHAIN_CLOCKS[index]}")
        if members and design.synchronizer_first.search(clean_name(members[-1].getName())):
            problems.append(f"chain {index} ends on {clean_name(members[-1].getName())}")
    core = [length for length, clock in zip(lengths, CHAIN_CLOCKS) if clock == "clk"]
    if max(core) - min(core) > 1:
        problems.append(f"clk chains range {min(core)}..{max(core)}")
    left_out = [clean_name(inst.getName()) for inst in scan_flops if inst.getId() not in chained]
    if left_out:
        problems.append(f"{len(left_out)} scan flops in no chain ({listed(left_out)})")
    if not any(design.synchronizer_first.search(clean_name(inst.getName())) for inst in flops):
        problems.append("no synchronizer first stage found by name, so chain ends cannot be judged")
    report.check(not problems, "scan.chains",
                 "; ".join([f"lengths {' '.join(map(str, lengths))}"] + problems))


# RUN
def run_checks(block, options, settings, ports, synchronizers, quiet=False):
    report = Report(quiet)
    design = Design(block, options, settings, ports, synchronizers)
    parameters = settings.get("VERILOG_TOP_PARAMS", "")
    match = re.search(r"\bSTREAMS\s+(\d+)\b", parameters)
    if not match:
        raise CheckError(f"STREAMS not found in VERILOG_TOP_PARAMS '{parameters}'")
    design.streams = int(match.group(1))
    report.check(settings.get("DESIGN_NAME") == block.getName() and settings.get("PLATFORM") == "ihp-sg13g2",
                 "settings.design", f"{settings.get('DESIGN_NAME')} on {settings.get('PLATFORM')}, "
                 f"database block {block.getName()}, STREAMS {design.streams}")

    steps = [check_outline, check_utilization, check_macros, check_keepouts, check_pins, check_layers, check_scan]
    for step in steps:
        try:
            step(design, report)
        except Exception as error:
            report.add("FAIL", step.__name__.replace("check_", ""), f"check could not run: {error!r}")
            if not isinstance(error, CheckError):
                traceback.print_exc()
            if step is check_outline:
                break
    return report, design


# FAULTS
def fault_macro_in_strip(block, design):
    inst = next(inst for inst in design.macros if macro_role(inst) == ("page buffer", 0))
    strip = design.strip
    inst.setPlacementStatus("PLACED")
    inst.setLocation(strip[0] + (strip[2] - strip[0]) // 4, strip[1] + design.row_height())
    inst.setPlacementStatus("FIRM")
    return clean_name(inst.getName()), "macros.strip"


def fault_flipped_macro(block, design):
    inst = next(inst for inst in design.macros if macro_role(inst) == ("page buffer", 1))
    location = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MX" if inst.getOrient() == "R0" else "R0")
    inst.setLocation(location[0], location[1])
    inst.setPlacementStatus("FIRM")
    return f"{clean_name(inst.getName())} now {inst.getOrient()}", "macros.orientation"


def fault_pin_on_wrong_edge(block, design):
    bterm = block.findBTerm("ingress_valid")
    old = list(bterm.getBPins())[0]
    shape = list(old.getBoxes())[0]
    layer = shape.getTechLayer()
    width, height = shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()
    odb.dbBPin.destroy(old)
    bpin = odb.dbBPin.create(bterm)
    x = design.die[0] + (design.notch[0] - design.die[0]) // 2
    odb.dbBox.create(bpin, layer, x, design.die[3] - width, x + height, design.die[3])
    bpin.setPlacementStatus("PLACED")
    return "ingress_valid moved to the north edge", "pins.sides"


def fault_cell_in_notch(block, design):
    inst = design.cells[0]
    notch = design.notch
    inst.setLocation((notch[0] + notch[2]) // 2, (notch[1] + notch[3]) // 2)
    inst.setPlacementStatus("PLACED")
    return f"{clean_name(inst.getName())} placed in the notch", "keepouts.notch"


def fault_cell_in_keepout(block, design):
    macro = next(inst for inst in design.macros if macro_role(inst) == ("page buffer", 1))
    rect = box(macro)
    side = "north" if "north" not in design.pin_sides(macro) else "south"
    y = rect[3] + 5 * design.dbu if side == "north" else rect[1] - 5 * design.dbu - design.row_height()
    inst = design.cells[-1]
    inst.setLocation((rect[0] + rect[2]) // 2, y)
    inst.setPlacementStatus("PLACED")
    return f"{clean_name(inst.getName())} 5 um off the {side} edge of PB1", "keepouts.macros"


def fault_swapped_records(block, design):
    first, second = [macros_named(design, name)[0] for name in RECORD_BITS]
    locations = [first.getLocation(), second.getLocation()]
    for inst, (x, y) in zip((first, second), reversed(locations)):
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
    return " and ".join(name.split(".")[-2] for name in RECORD_BITS) + " swapped", "macros.record_order"


FAULTS = [fault_macro_in_strip, fault_flipped_macro, fault_pin_on_wrong_edge, fault_cell_in_notch,
          fault_cell_in_keepout, fault_swapped_records]


def self_test(options, settings, ports, synchronizers):
    _, block = load(options.odb)
    baseline, _ = run_checks(block, options, settings, ports, synchronizers, quiet=True)
    before = baseline.failures()
    missed = 0
    for fault in FAULTS:
        name = fault.__name__.replace("fault_", "").replace("_", " ")
        try:
            _, block = load(options.odb)
            design = Design(block, options, settings, ports, synchronizers)
            check_outline(design, Report(quiet=True))
            text, item = fault(block, design)
            report, _ = run_checks(block, options, settings, ports, synchronizers, quiet=True)
            found = sorted(text_found for item_found, text_found in report.failures() - before
                           if item_found == item)
        except Exception as error:
            text, item, found = f"could not be applied: {error!r}", "", []
        if found:
            print(f"DETECTED  {name}: {text}; {item}: {found[0]}")
        else:
            missed += 1
            print(f"MISSED    {name}: {text}; no new failure in {item or 'any item'}")
    print(f"self-test: {len(FAULTS) - missed} of {len(FAULTS)} faults detected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a database and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default=os.path.join(REPOSITORY, "flow", "config.mk"))
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"))
    parser.add_argument("--stage", choices=("floorplan", "place", "final"), default="place")
    parser.add_argument("--outline", choices=("first", "freeze", "reduced"), default="first")
    parser.add_argument("--utilization-band", nargs=2, type=float, metavar=("LOW", "HIGH"))
    parser.add_argument("--require-chains", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()

    try:
        settings = read_make_settings(options.config)
        ports = read_top_ports(os.path.join(options.rtl, "gcr_top.sv"))
        synchronizers = read_synchronizer_instances(options.rtl)
        if options.self_test:
            return self_test(options, settings, ports, synchronizers)
        print(f"floorplan check of {options.odb} at stage {options.stage}, {options.outline} outline")
        _, block = load(options.odb)
        report, _ = run_checks(block, options, settings, ports, synchronizers)
    except Exception as error:
        print(f"FAIL          {'setup':<20} {error}")
        if not isinstance(error, CheckError):
            traceback.print_exc()
        return 1
    failed = sum(1 for status, _, _ in report.lines if status == "FAIL")
    passed = sum(1 for status, _, _ in report.lines if status == "PASS")
    print(f"floorplan check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
