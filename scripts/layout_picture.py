import itertools
import json
import os
import re
import subprocess
import sys

DUMP_MARK = "LAYOUT-DATA "
STRIP_UM = 243.14               # west leg's south strip, kept for a later revision

# COLORS
CELL_COLOR = "#b9c8e2"
FILLER_COLOR = "#e8edf5"
MACRO_FILL = "#fdebc8"
MACRO_FRAME = "#a86400"
MACRO_TEXT = "#3a2400"
MASTER_TEXT = "#7d5a26"
NOTCH_FILL = "#ececec"
NOTCH_LINE = "#b4b4b4"
NOTCH_TEXT = "#505050"
STRIP_TINT = (214, 60, 20, 38)
STRIP_LINE = (196, 52, 16, 150)
STRIP_TEXT = "#8e2608"
EDGE_COLORS = {"north": "#1f66b0", "south": "#7b3fb5", "west": "#23892e", "east": "#c62828",
               "notch top": "#d9730d", "notch bottom": "#d9730d", "notch west": "#8d5524", "notch east": "#8d5524"}


# READ THE FINAL DATABASE (inside openroad -python)
def dump_odb(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    data = {"design": block.getName(), "dbu": block.getDbUnitsPerMicron(),
            "die": [[point.getX(), point.getY()] for point in block.getDieAreaPolygon().getPoints()],
            "blockages": [], "cells": [], "macros": [], "pins": []}

    for blockage in block.getBlockages():
        box = blockage.getBBox()
        soft = blockage.isSoft() or blockage.getMaxDensity() > 0
        data["blockages"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax(), soft])

    for inst in block.getInsts():
        box = inst.getBBox()
        kind = inst.getMaster().getType()
        if kind == "BLOCK":
            data["macros"].append([inst.getName().replace("\\", ""), inst.getMaster().getName(),
                                   box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        else:
            data["cells"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax(), int(kind == "CORE_SPACER")])

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                data["pins"].append([term.getName(), box.getTechLayer().getName(),
                                     (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2])
                break
            break

    print(DUMP_MARK + json.dumps(data, separators=(",", ":")))


def read_odb(path):
    environment = dict(os.environ, LAYOUT_PICTURE_DUMP=os.path.abspath(path))
    result = subprocess.run([os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-no_splash", "-exit",
                             os.path.abspath(__file__)], env=environment, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(DUMP_MARK):
            return json.loads(line[len(DUMP_MARK):])
    sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
    raise SystemExit("layout_picture: openroad did not read %s" % path)


# READ A DEF
# Master sizes and classes come from the platform and SRAM LEFs, because the DEF has neither.
def read_lef_masters():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = {}
    for folder in (platform, sram):
        for name in sorted(os.listdir(folder)):
            if not name.endswith(".lef"):
                continue
            master = None
            for line in open(os.path.join(folder, name), errors="replace"):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = ["", 0.0, 0.0]
                elif master and words[0] == "CLASS" and not masters[master][0]:
                    masters[master][0] = " ".join(word for word in words[1:] if word != ";")
                elif master and words[0] == "SIZE":
                    masters[master][1:] = [float(words[1]), float(words[3])]
                elif master and words[0] == "END" and words[1:] == [master]:
                    master = None
    return masters


def def_statements(path, sections):
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in sections or words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                if words[0] in sections:
                    section = words[0]
                else:
                    yield None, words
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        statement += words
        if statement[-1] == ";":
            yield section, statement[:-1]
            statement = []


def orient_size(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    masters = read_lef_masters()
    data = {"design": "", "dbu": 1000, "die": [], "blockages": [], "cells": [], "macros": [], "pins": []}
    numbers = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for section, words in def_statements(path, ("COMPONENTS", "PINS", "BLOCKAGES")):
        text = " ".join(words)
        if section is None:
            if words[0] == "DESIGN":
                data["design"] = words[1]
            elif words[0] == "UNITS":
                data["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [[int(x), int(y)] for x, y in numbers.findall(text)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [[x0, y0], [x1, y0], [x1, y1], [x0, y1]]
                data["die"] = points
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not place:
                continue
            name, master = words[1].replace("\\", ""), words[2]
            kind, width, height = masters.get(master, ["CORE", 0.0, 0.0])
            width, height = orient_size(width * data["dbu"], height * data["dbu"], place.group(3))
            x0, y0 = int(place.group(1)), int(place.group(2))
            box = [x0, y0, x0 + round(width), y0 + round(height)]
            if kind.startswith("BLOCK"):
                data["macros"].append([name, master] + box)
            else:
                data["cells"].append(box + [int(kind == "CORE SPACER")])
        elif section == "PINS" and words[0] == "-":
            if re.search(r"\+ USE (POWER|GROUND)", text):
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not layer or not place:
                continue
            middle = orient_point((int(layer.group(2)) + int(layer.group(4))) / 2,
                                  (int(layer.group(3)) + int(layer.group(5))) / 2, place.group(3))
            data["pins"].append([words[1].replace("\\", ""), layer.group(1),
                                 int(place.group(1)) + middle[0], int(place.group(2)) + middle[1]])
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            soft = "SOFT" in words or "PARTIAL" in words
            for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                data["blockages"].append([int(value) for value in match.groups()] + [soft])
    return data


# OUTLINE, NOTCH AND STRIP
# An L drawn as a rectangular die has its notch closed by a hard placement
# blockage in one corner, so that blockage is taken as the notch.
def outline(data):
    xs = sorted({x for x, _ in data["die"]})
    ys = sorted({y for _, y in data["die"]})
    die = (xs[0], ys[0], xs[-1], ys[-1])
    notch = None
    if len(data["die"]) == 6 and len(xs) == 3 and len(ys) == 3:
        corners = {(x, y) for x in (xs[0], xs[2]) for y in (ys[0], ys[2])}
        missing = (corners - {tuple(point) for point in data["die"]}).pop()
        x_range = sorted((missing[0], xs[1]))
        y_range = sorted((missing[1], ys[1]))
        notch = (x_range[0], y_range[0], x_range[1], y_range[1])
    else:
        for x0, y0, x1, y1, soft in data["blockages"]:
            in_corner = (x0 == die[0] or x1 == die[2]) and (y0 == die[1] or y1 == die[3])
            if not soft and in_corner and (x1 - x0) < die[2] - die[0] and (y1 - y0) < die[3] - die[1]:
                if notch is None or (x1 - x0) * (y1 - y0) > (notch[2] - notch[0]) * (notch[3] - notch[1]):
                    notch = (x0, y0, x1, y1)
    return die, notch


def polygon(die, notch):
    x0, y0, x1, y1 = die
    if notch is None:
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    nx0, ny0, nx1, ny1 = notch
    if (nx1, ny0) == (x1, y0):
        return [(x0, y0), (nx0, y0), (nx0, ny1), (x1, ny1), (x1, y1), (x0, y1)]
    if (nx0, ny0) == (x0, y0):
        return [(nx1, y0), (x1, y0), (x1, y1), (x0, y1), (x0, ny1), (nx1, ny1)]
    if (nx1, ny1) == (x1, y1):
        return [(x0, y0), (x1, y0), (x1, ny0), (nx0, ny0), (nx0, y1), (x0, y1)]
    return [(x0, y0), (x1, y0), (x1, y1), (nx1, y1), (nx1, ny0), (x0, ny0)]


def strip_box(die, notch, height):
    x0, y0, x1, y1 = die
    if notch is not None and notch[1] == y0:
        x0, x1 = (notch[2], x1) if notch[0] == x0 else (x0, notch[0])
    return (x0, y0, x1, y0 + height)


def edges(corners, die, notch):
    named = []
    for index, start in enumerate(corners):
        end = corners[(index + 1) % len(corners)]
        if start[1] == end[1]:
            y = start[1]
            if y == die[1] or y == die[3]:
                name = "south" if y == die[1] else "north"
            else:
                name = "notch top" if y == notch[3] else "notch bottom"
        else:
            x = start[0]
            if x == die[0] or x == die[2]:
                name = "west" if x == die[0] else "east"
            else:
                name = "notch west" if x == notch[0] else "notch east"
        named.append((name, start, end))
    return named


def outward(name):
    if name.startswith("notch"):
        side = name.split()[1]
        return {"top": (0, -1), "bottom": (0, 1), "west": (1, 0), "east": (-1, 0)}[side]
    return {"north": (0, 1), "south": (0, -1), "west": (-1, 0), "east": (1, 0)}[name]


def nearest_edge(x, y, named):
    best = None
    for name, start, end in named:
        lower_x, upper_x = sorted((start[0], end[0]))
        lower_y, upper_y = sorted((start[1], end[1]))
        distance = abs(x - max(lower_x, min(upper_x, x))) + abs(y - max(lower_y, min(upper_y, y)))
        if best is None or distance < best[0]:
            best = (distance, name, start, end)
    return best[1:]


# PIN GROUPS
# Pins are grouped by edge and by the first word of their name.
def pin_groups(pins, named):
    groups = {}
    for name, layer, x, y in pins:
        edge, start, end = nearest_edge(x, y, named)
        along = x if start[1] == end[1] else y
        x, y = (x, start[1]) if start[1] == end[1] else (start[0], y)
        groups.setdefault((edge, name.split("_")[0]), []).append((along, name, layer, x, y))
    by_edge = {}
    for (edge, _), members in groups.items():
        by_edge.setdefault(edge, []).append(sorted(members))
    return {edge: sorted(lists) for edge, lists in by_edge.items()}


def group_label(members):
    bases = {}
    for _, name, _, _, _ in members:
        base = re.sub(r"\[\d+\]$", "", name)
        bases.setdefault(base.split("_")[0], set()).add(base)
    words = [next(iter(names)) if len(names) == 1 else prefix + "_*" for prefix, names in bases.items()]
    layers = sorted({layer for _, _, layer, _, _ in members})
    return "%s (%d, %s)" % (", ".join(words), len(members), "/".join(layers))


# DRAWING
class Picture:
    def __init__(self, data, width, strip_um, title):
        import pya

        self.pya = pya
        self.data = data
        self.dbu = float(data["dbu"])
        self.die, self.notch = outline(data)
        self.corners = polygon(self.die, self.notch)
        self.named = edges(self.corners, self.die, self.notch)
        self.strip = strip_box(self.die, self.notch, round(strip_um * self.dbu))
        self.strip_um = strip_um
        self.title = title

        # Text stays at least 11 px high so that the small picture can be read.
        self.width = width
        self.text = max(11.0, width * 0.0105)
        self.mark = max(5.0, width * 0.006)
        self.left = self.right = round(self.text * 2.6 + self.mark)
        self.top = round(self.text * 4.4)
        self.bottom = round(self.text * 6.6)
        die_width = self.die[2] - self.die[0]
        die_height = self.die[3] - self.die[1]
        self.scale = (width - self.left - self.right) / die_width
        self.height = round(self.top + die_height * self.scale + self.bottom)

    def px(self, x, y):
        return (self.left + (x - self.die[0]) * self.scale, self.top + (self.die[3] - y) * self.scale)

    def rect(self, box):
        left, top = self.px(box[0], box[3])
        right, bottom = self.px(box[2], box[1])
        return self.pya.QRectF(left, top, right - left, bottom - top)

    def color(self, value):
        if isinstance(value, tuple):
            return self.pya.QColor(*value)
        return self.pya.QColor(value)

    def pen(self, color, width):
        pen = self.pya.QPen(self.color(color))
        pen.setWidthF(width)
        return pen

    def font(self, size, bold=False, condensed=False):
        font = self.pya.QFont("DejaVu Sans Condensed" if condensed else "DejaVu Sans")
        font.setPixelSize(max(1, round(size)))
        font.setBold(bold)
        return font

    def text_width(self, font, text):
        return self.pya.QFontMetricsF(font).horizontalAdvance(text)

    def write(self, painter, text, x, y, size, color, align="center", bold=False, angle=0, condensed=False):
        pya = self.pya
        font = self.font(size, bold, condensed)
        painter.setFont(font)
        painter.setPen(self.color(color))
        width = self.text_width(font, text) + 2
        height = size * 1.3
        flags = {"left": pya.Qt.AlignLeft, "right": pya.Qt.AlignRight, "center": pya.Qt.AlignHCenter}[align]
        offset = {"left": 0, "right": -width, "center": -width / 2}[align]
        painter.save()
        painter.translate(x, y)
        painter.rotate(angle)
        painter.drawText(pya.QRectF(offset, -height / 2, width, height),
                         flags.to_i() | pya.Qt.AlignVCenter.to_i(), text)
        painter.restore()
        return width

    def hatch(self, painter, box, spacing, color, line_width):
        pya = self.pya
        area = self.rect(box)
        painter.save()
        painter.setClipRect(area)
        painter.setPen(self.pen(color, line_width))
        start = area.left - area.height
        position = start
        while position < area.right:
            painter.drawLine(pya.QLineF(position, area.bottom, position + area.height, area.top))
            position += spacing
        painter.restore()

    def draw(self, path):
        pya = self.pya
        image = pya.QImage(self.width, self.height, pya.QImage.Format_ARGB32)
        image.fill(self.color("#ffffff"))
        painter = pya.QPainter(image)
        painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

        # A Python error with the painter still open crashes KLayout, so it is closed first.
        try:
            self.draw_cells(painter)
            painter.setRenderHint(pya.QPainter.Antialiasing, True)
            self.draw_notch(painter)
            self.draw_strip(painter)
            self.draw_macros(painter)
            self.draw_outline(painter)
            self.draw_pins(painter)
            self.draw_title(painter)
            self.draw_legend(painter)
        finally:
            painter.end()
        if not image.save(path):
            raise SystemExit("layout_picture: cannot write %s" % path)

    # CELLS
    # Cells are filled without antialiasing to avoid seams between abutting cells.
    def draw_cells(self, painter):
        pya = self.pya
        painter.setPen(pya.Qt.NoPen)
        for kind, color in ((1, FILLER_COLOR), (0, CELL_COLOR)):
            brush = pya.QBrush(self.color(color))
            for x0, y0, x1, y1, filler in self.data["cells"]:
                if filler == kind:
                    painter.fillRect(self.rect((x0, y0, x1, y1)), brush)

    # NOTCH
    def draw_notch(self, painter):
        if self.notch is None:
            return
        pya = self.pya
        area = self.rect(self.notch)
        painter.fillRect(area, pya.QBrush(self.color(NOTCH_FILL)))
        self.hatch(painter, self.notch, max(6.0, self.width * 0.009), NOTCH_LINE, 1.0)
        width = (self.notch[2] - self.notch[0]) / self.dbu
        height = (self.notch[3] - self.notch[1]) / self.dbu
        center = area.center()
        size = self.text * 1.1
        label = "notch %.2f x %.2f um" % (width, height)
        box_width = self.text_width(self.font(size, True), label) + size
        painter.fillRect(pya.QRectF(center.x - box_width / 2, center.y - size * 0.9, box_width, size * 1.8),
                         pya.QBrush(self.color(NOTCH_FILL)))
        self.write(painter, label, center.x, center.y, size, NOTCH_TEXT, bold=True)

    # STRIP
    def draw_strip(self, painter):
        if self.strip_um <= 0:
            return
        pya = self.pya
        area = self.rect(self.strip)
        painter.fillRect(area, pya.QBrush(self.color(STRIP_TINT)))
        self.hatch(painter, self.strip, max(7.0, self.width * 0.007), STRIP_LINE, max(1.0, self.width / 1400))
        pen = self.pen(STRIP_TEXT, max(1.0, self.width / 1000))
        pen.setStyle(pya.Qt.DashLine)
        painter.setPen(pen)
        painter.setBrush(pya.Qt.NoBrush)
        painter.drawRect(area)

        width = (self.strip[2] - self.strip[0]) / self.dbu
        size = self.text * 1.05
        font = self.font(size, True)
        lines = ["strip %.2f x %.2f um, reserved for a later revision" % (width, self.strip_um)]
        if self.text_width(font, lines[0]) + size > area.width * 0.9:
            lines = ["strip %.2f x %.2f um" % (width, self.strip_um), "reserved for a later revision"]
        box_width = max(self.text_width(font, line) for line in lines) + size
        box_height = size * (0.6 + 1.3 * len(lines))
        center = area.center()
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(self.color("#ffffff")))
        label_box = pya.QRectF(center.x - box_width / 2, center.y - box_height / 2, box_width, box_height)
        painter.drawRoundedRect(label_box, size * 0.3, size * 0.3)
        y = center.y - size * 0.65 * (len(lines) - 1)
        for line in lines:
            self.write(painter, line, center.x, y, size, STRIP_TEXT, bold=True)
            y += size * 1.3

    # MACROS
    # Names are broken at hierarchy dots into as many lines as give the largest text.
    def draw_macros(self, painter):
        pya = self.pya
        for name, master, x0, y0, x1, y1 in self.data["macros"]:
            area = self.rect((x0, y0, x1, y1))
            painter.setPen(self.pen(MACRO_FRAME, max(1.5, self.width / 900)))
            painter.setBrush(pya.QBrush(self.color(MACRO_FILL)))
            painter.drawRect(area)

            lines, size, with_master = self.fit_name(name, master, area.width * 0.96, area.height * 0.88)
            spacing = size * 1.18
            total = spacing * len(lines) + (spacing * 0.72 if with_master else 0)
            y = area.center().y - total / 2 + spacing / 2
            for line in lines:
                self.write(painter, line, area.center().x, y, size, MACRO_TEXT, bold=True, condensed=True)
                y += spacing
            if with_master:
                self.write(painter, master, area.center().x, y - spacing * 0.14, size * 0.62, MASTER_TEXT,
                           condensed=True)

    # The master name is kept when it costs less than a fifth of the name size.
    def fit_name(self, name, master, width, height):
        measure = self.font(100, True, True)
        parts = [part + "." for part in name.split(".")]
        parts[-1] = parts[-1][:-1]
        master_width = self.text_width(self.font(62, False, True), master) / 100
        limit = self.text * 1.5
        best = {}
        for count in range(1, len(parts) + 1):
            lines = split_lines(parts, count, lambda text: self.text_width(measure, text))
            widest = max(self.text_width(measure, line) for line in lines) / 100
            for with_master in (True, False):
                rows = 1.18 * len(lines) + (0.85 if with_master else 0)
                size = min(limit, width / max(widest, master_width if with_master else 0), height / rows)
                if with_master and size * 0.62 < 9:
                    continue
                if with_master not in best or size > best[with_master][1]:
                    best[with_master] = (lines, size, with_master)
        if True in best and best[True][1] >= 0.8 * best[False][1]:
            return best[True]
        return best[False]

    # OUTLINE
    def draw_outline(self, painter):
        pya = self.pya
        if self.notch is not None:
            pen = self.pen("#404040", 1.0)
            pen.setStyle(pya.Qt.DashLine)
            painter.setPen(pen)
            painter.setBrush(pya.Qt.NoBrush)
            painter.drawRect(self.rect(self.die))
        points = [pya.QPointF(*self.px(x, y)) for x, y in self.corners]
        painter.setPen(self.pen("#101010", max(2.0, self.width / 800)))
        painter.setBrush(pya.Qt.NoBrush)
        painter.drawPolygon(pya.QPolygonF(points))

    # PINS
    # Neighbouring groups whose labels would overlap share one label.
    def draw_pins(self, painter):
        pya = self.pya
        size = max(11.0, self.text * 0.82)
        font = self.font(size)
        for edge, groups in pin_groups(self.data["pins"], self.named).items():
            normal = outward(edge)
            pen = self.pen(EDGE_COLORS[edge], max(1.2, self.width / 1300))
            pen.setCapStyle(pya.Qt.FlatCap)
            painter.setPen(pen)
            for members in groups:
                for _, _, _, x, y in members:
                    px, py = self.px(x, y)
                    painter.drawLine(pya.QLineF(px, py, px + normal[0] * self.mark, py - normal[1] * self.mark))

            labels = []
            for members in groups:
                labels.append(members)
                while len(labels) > 1:
                    previous, current = labels[-2], labels[-1]
                    if self.label_span(previous, font)[1] + size < self.label_span(current, font)[0]:
                        break
                    labels[-2:] = [sorted(previous + current)]

            distance = self.mark + size * 0.8
            angle = 0 if normal[0] == 0 else (-90 if normal[0] < 0 else 90)
            for members in labels:
                middle = self.label_middle(members)
                x, y = middle[0] + normal[0] * distance, middle[1] - normal[1] * distance
                label = group_label(members)
                if angle == 0:
                    half = self.text_width(font, label) / 2 + 4
                    x = min(max(x, half), self.width - half)
                self.write(painter, label, x, y, size, EDGE_COLORS[edge], angle=angle)

    def label_middle(self, members):
        first = self.px(members[0][3], members[0][4])
        last = self.px(members[-1][3], members[-1][4])
        return ((first[0] + last[0]) / 2, (first[1] + last[1]) / 2)

    # Position along the edge in pixels, growing with the layout coordinate.
    def label_span(self, members, font):
        middle = self.label_middle(members)
        center = middle[0] if members[0][4] == members[-1][4] else -middle[1]
        half = self.text_width(font, group_label(members)) / 2
        return (center - half, center + half)

    # TITLE
    def draw_title(self, painter):
        size = self.text * 1.3
        self.write(painter, self.title, self.left, self.text * 1.25, size, "#101010", align="left", bold=True)

    # LEGEND AND SCALE
    def draw_legend(self, painter):
        pya = self.pya
        size = max(11.0, self.text * 0.9)
        y = self.height - self.bottom * 0.38
        swatch = size * 1.2
        x = self.left
        entries = [("standard cells", CELL_COLOR, None), ("filler", FILLER_COLOR, None),
                   ("SRAM macro", MACRO_FILL, MACRO_FRAME), ("strip", STRIP_TINT, STRIP_TEXT),
                   ("notch", NOTCH_FILL, NOTCH_LINE)]
        for label, fill, frame in entries:
            area = pya.QRectF(x, y - swatch / 2, swatch * 1.6, swatch)
            painter.setPen(self.pen(frame or "#808080", 1.0))
            painter.setBrush(pya.QBrush(self.color(fill)))
            painter.drawRect(area)
            x += swatch * 1.6 + size * 0.4
            x += self.write(painter, label, x, y, size, "#202020", align="left") + size * 1.2

        # Scale bar at the right, 500 um unless the die is small.
        length_um = 500
        while length_um * self.dbu * self.scale > (self.width - self.left - self.right) * 0.3 and length_um > 50:
            length_um //= 2
        length = length_um * self.dbu * self.scale
        right = self.width - self.right
        left = right - length
        note = "pin marks colored by edge"
        if x + self.text_width(self.font(size), note) + size * 2 < left:
            self.write(painter, note, x, y, size, "#202020", align="left")

        pen = self.pen("#101010", max(1.5, self.width / 1000))
        painter.setPen(pen)
        painter.drawLine(pya.QLineF(left, y, right, y))
        for step in range(6):
            tick = left + length * step / 5
            high = size * (0.45 if step in (0, 5) else 0.25)
            painter.drawLine(pya.QLineF(tick, y - high, tick, y + high))
        self.write(painter, "0", left, y - size * 1.05, size, "#101010")
        self.write(painter, "%d um" % length_um, right, y - size * 1.05, size, "#101010", align="right")


def split_lines(parts, count, measure):
    lines = ["".join(parts)]
    if count == 1:
        return lines
    best = None
    positions = range(1, len(parts))
    for cuts in itertools.combinations(positions, count - 1):
        bounds = (0,) + cuts + (len(parts),)
        candidate = ["".join(parts[bounds[i]:bounds[i + 1]]) for i in range(count)]
        widest = max(measure(line) for line in candidate)
        if best is None or widest < best[0]:
            best = (widest, candidate)
    return best[1]


def setting(name, default=None):
    value = globals().get(name)
    if value in (None, ""):
        value = os.environ.get("LAYOUT_PICTURE_" + name.upper(), default)
    return value


def main():
    dump = os.environ.get("LAYOUT_PICTURE_DUMP")
    if dump:
        dump_odb(dump)
        return

    source = setting("input")
    output = setting("output")
    if not source or not output:
        raise SystemExit("layout_picture: give -rd input=DB_OR_DEF -rd output=PNG")
    data = read_odb(source) if source.endswith(".odb") else read_def(source)

    run = setting("run", "")
    die, _ = outline(data)
    title = "%s%s: final layout from %s, die %.2f x %.2f um" % (
        data["design"], ", run %s" % run if run else "", os.path.basename(source),
        (die[2] - die[0]) / data["dbu"], (die[3] - die[1]) / data["dbu"])
    strip_um = float(setting("strip", STRIP_UM))

    Picture(data, int(setting("width", 2000)), strip_um, title).draw(output)
    small = setting("small")
    if small:
        Picture(data, int(setting("small_width", 700)), strip_um, title).draw(small)


main()
