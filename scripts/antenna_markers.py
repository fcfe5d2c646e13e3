import argparse
import json
import math
import os
import sys
import tempfile

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from antenna_report import ReportError, format_box, read_report  # noqa: E402

# The strict deck's cumulative value at each metal, for a macro pin on that metal.
DECK_CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                   "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
MACRO_CANDIDATES = 8
MATCH = 2.0  # ratio units, the pin square and rounding stay well below
DIODE_AREA = 0.16  # um2, the strict deck's threshold
INSTANCE_BOXES = {}
GEOMETRIES = {}


class MarkerError(Exception):
    pass


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return max(min(a[2], b[2]) - max(a[0], b[0]), 0) * max(min(a[3], b[3]) - max(a[1], b[1]), 0)


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def rect(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def merged_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


# A LEF antenna entry holds from its layer up, and a later layer's entry
# replaces it (the SRAMs give the whole gate area again on Metal3).
def entry_at(entries, level):
    best = None
    for area, layer in entries:
        layer_level = layer.getRoutingLevel() if layer is not None else 0
        if layer_level <= level and (best is None or layer_level >= best[1]):
            best = (area, layer_level)
    return best[0] if best else 0.0


def gate_entries(mterm):
    if not mterm.hasDefaultAntennaModel():
        return []
    return list(mterm.getDefaultAntennaModel().getGateArea())


def max_car_entries(mterm):
    if not mterm.hasDefaultAntennaModel():
        return []
    return list(mterm.getDefaultAntennaModel().getMaxAreaCAR())


def layer_list(entries):
    return ", ".join(f"{area:g} on {layer.getName() if layer else '?'}" for area, layer in entries)


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# NET GEOMETRY
# Segments and via enclosures from the dbWire, and the pins on the net. Each
# item is a node with the routing level at which it exists. Edges join nodes
# that touch on one layer, and a via joins its two metals from its upper level
# on, which is how the kit's deck grows a net layer by layer.
class NetGeometry:
    def __init__(self, net, dbu):
        self.net = net
        self.dbu = dbu
        wire = net.getWire()
        if wire is None:
            raise MarkerError(f"net {net.getName()} has no wire")
        self.nodes = []  # (level, layer name, rect, "segment", "Via1 enclosure" or the dbITerm)
        self.links = []  # (i, j, level)
        self.segments = {}  # layer name -> [length, length x width, count]
        self.vias = {}  # cut layer name -> count
        self.layers = {}  # layer name -> level
        self.groups = {}  # level -> component of each node

        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            previous = (path.point.x(), path.point.y())
            while paths.getNextShape(shape):
                item = shape.shape
                point = (shape.point.x(), shape.point.y())
                if item.isVia():
                    self.add_via(item, point)
                else:
                    layer = item.getTechLayer()
                    box = rect(item)
                    width = min(box[2] - box[0], box[3] - box[1])
                    length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    entry = self.segments.setdefault(layer.getName(), [0, 0, 0])
                    entry[0] += length
                    entry[1] += length * width
                    entry[2] += 1
                    self.add_node(layer, box, "segment")
                previous = point
        if not self.nodes:
            raise MarkerError(f"net {net.getName()} has a wire without shapes")

        for iterm in net.getITerms():
            first = None
            for layer, shape_rect in iterm.getGeometries():
                index = self.add_node(layer, rect(shape_rect), iterm)
                if first is not None:
                    self.links.append((first, index, 0))
                first = index if first is None else first

        self.link_touching()

    def add_node(self, layer, box, owner):
        level = layer.getRoutingLevel()
        self.layers[layer.getName()] = level
        self.nodes.append((level, layer.getName(), box, owner))
        return len(self.nodes) - 1

    def add_via(self, item, point):
        via = item.getTechVia() or item.getVia()
        metals = []
        cut = None
        for box in via.getBoxes():
            layer = box.getTechLayer()
            placed = (box.xMin() + point[0], box.yMin() + point[1], box.xMax() + point[0], box.yMax() + point[1])
            if layer.getType() == "CUT":
                cut = layer.getName()
            elif layer.getRoutingLevel() > 0:
                metals.append((layer, placed))
        metals = [self.add_node(layer, placed, f"{cut} enclosure") for layer, placed in metals]
        self.vias[cut or via.getName()] = self.vias.get(cut or via.getName(), 0) + 1
        for first, second in zip(metals, metals[1:]):
            self.links.append((first, second, max(self.nodes[first][0], self.nodes[second][0])))

    def link_touching(self):
        by_layer = {}
        for index, node in enumerate(self.nodes):
            by_layer.setdefault(node[1], []).append(index)
        for indices in by_layer.values():
            indices.sort(key=lambda index: self.nodes[index][2][0])
            for position, first in enumerate(indices):
                first_box = self.nodes[first][2]
                for second in indices[position + 1:]:
                    second_box = self.nodes[second][2]
                    if second_box[0] > first_box[2]:
                        break
                    if touches(first_box, second_box):
                        self.links.append((first, second, self.nodes[first][0]))

    def components(self, level):
        if level not in self.groups:
            self.groups[level] = self.join_nodes(level)
        return self.groups[level]

    def join_nodes(self, level):
        parent = list(range(len(self.nodes)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for first, second, needed in self.links:
            if needed <= level and self.nodes[first][0] <= level and self.nodes[second][0] <= level:
                parent[root(first)] = root(second)
        return [root(index) if self.nodes[index][0] <= level else None for index in range(len(self.nodes))]

    def pin_nodes(self, iterm):
        return [index for index, node in enumerate(self.nodes)
                if not isinstance(node[3], str) and node[3].getId() == iterm.getId()]

    # The lowest level at which two pins share a component.
    def join_level(self, first, second):
        for level in sorted(set(self.layers.values())):
            groups = self.components(level)
            first_groups = {groups[index] for index in self.pin_nodes(first)} - {None}
            second_groups = {groups[index] for index in self.pin_nodes(second)} - {None}
            if first_groups & second_groups:
                return level
        return None

    def touching(self, iterm):
        found = set()
        for pin_index in self.pin_nodes(iterm):
            _, layer, box, _ = self.nodes[pin_index]
            for node in self.nodes:
                if isinstance(node[3], str) and node[1] == layer and touches(box, node[2]):
                    found.add(f"{layer} {node[3]}")
        return sorted(found)

    # Routed metal, gate and diffusion area in the component that holds a pin,
    # at each level from the pin's own up. The cumulative ratio follows the
    # strict deck: a level whose component holds a diode adds nothing.
    def levels(self, iterm):
        rows = []
        pin_levels = [self.nodes[index][0] for index in self.pin_nodes(iterm)]
        if not pin_levels:
            return rows
        names = {level: name for name, level in self.layers.items()}
        cumulative = 0.0
        for level in sorted(names):
            if level < min(pin_levels):
                continue
            groups = self.components(level)
            mine = {groups[index] for index in self.pin_nodes(iterm)} - {None}
            members = [index for index in range(len(self.nodes)) if groups[index] in mine]
            metal = merged_area([self.nodes[index][2] for index in members
                                 if isinstance(self.nodes[index][3], str) and self.nodes[index][0] == level])
            pins = {self.nodes[index][3].getId(): self.nodes[index][3] for index in members
                    if not isinstance(self.nodes[index][3], str)}
            gate = sum(entry_at(gate_entries(pin.getMTerm()), level) for pin in pins.values())
            diff = sum(entry_at(list(pin.getMTerm().getDiffArea()), level) for pin in pins.values())
            area = metal / self.dbu / self.dbu
            ratio = area / gate if gate > 0 else float("nan")
            if diff <= DIODE_AREA and gate > 0:
                cumulative += ratio
            rows.append((names[level], area, gate, diff, ratio, cumulative,
                         sorted(pin_name(pin) for pin in pins.values() if pin.getId() != iterm.getId())))
        return rows


def geometry_of(net, dbu):
    if net.getId() not in GEOMETRIES:
        GEOMETRIES[net.getId()] = NetGeometry(net, dbu)
    return GEOMETRIES[net.getId()]


# PIN AT A MARKER
def inputs_of(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getIoType() == "INPUT"]


def pin_distance(iterm, box):
    shapes = [rect(shape_rect) for _, shape_rect in iterm.getGeometries()]
    return min((distance(shape, box) for shape in shapes), default=float("inf"))


def instances_at(block, box):
    if block.getId() not in INSTANCE_BOXES:
        INSTANCE_BOXES[block.getId()] = [(rect(inst.getBBox()), inst) for inst in block.getInsts()]
    return [inst for inst_box, inst in INSTANCE_BOXES[block.getId()] if touches(inst_box, box)]


def macro_candidates(macro, box, marker, dbu, lines):
    pins = sorted(inputs_of(macro), key=lambda iterm: pin_distance(iterm, box))[:MACRO_CANDIDATES]
    nearest = pin_distance(pins[0], box) / dbu if pins else float("inf")
    if nearest > 0:
        lines.append(f"inside macro {macro.getName()} ({macro.getMaster().getName()}), "
                     f"{nearest:.2f} um from its nearest input pin")
    lines.append(f"{'candidate pin':28s} {'distance':>9s} {'gate':>9s} {'LEF CAR':>8s} {'routed':>8s} "
                 f"{'deck-routed':>11s}  net")
    best = None
    for iterm in pins:
        net = iterm.getNet()
        mterm = iterm.getMTerm()
        gates = gate_entries(mterm)
        cars = max_car_entries(mterm)
        gate = max((area for area, _ in gates), default=0.0)
        car = max((area for area, _ in cars), default=float("nan"))
        routed = float("nan")
        rest = float("nan")
        pin_layer = min((layer.getRoutingLevel(), layer.getName()) for layer, _ in iterm.getGeometries())[1]
        if net is not None and net.getWire() is not None:
            rows = geometry_of(net, dbu).levels(iterm)
            on_pin_layer = [row for row in rows if row[0] == pin_layer]
            if on_pin_layer and gate > 0:
                routed = on_pin_layer[0][4]
                deck = marker["values"].get(DECK_CUMULATIVE.get(pin_layer, ""))
                if isinstance(deck, float):
                    rest = deck - routed
        lines.append(f"{iterm.getMTerm().getName():28s} {pin_distance(iterm, box) / dbu:9.2f} {gate:9.5f} "
                     f"{car:8.2f} {routed:8.2f} {rest:11.2f}  {net.getName() if net else '(none)'}")
        # The deck counts the macro's own metal, which the LEF gives as the
        # pin's ANTENNAMAXAREACAR, so the pin whose remainder matches it is the one.
        if not math.isnan(rest) and not math.isnan(car):
            score = abs(rest - car)
            if best is None or score < best[0]:
                best = (score, iterm)
    if best is not None:
        lines.append(f"chosen: {best[1].getMTerm().getName()}, the deck's ratio less the routed one is within "
                     f"{best[0]:.2f} of its LEF ANTENNAMAXAREACAR"
                     + ("" if best[0] <= MATCH else f", so no candidate matches and the choice is doubtful"))
        return best[1]
    connected = [iterm for iterm in pins if iterm.getNet() is not None]
    if not connected:
        raise MarkerError(f"marker {marker['index']} lies in macro {macro.getName()}, whose nearest input pins have no net")
    lines.append(f"chosen: {connected[0].getMTerm().getName()}, the nearest connected input pin")
    return connected[0]


def find_pin(block, marker, dbu, lines):
    box = tuple(round(value * dbu) for value in marker["box"])
    found = instances_at(block, box)
    cells = [inst for inst in found if inst.getMaster().getType() != "BLOCK"
             and any(gate_entries(iterm.getMTerm()) for iterm in inputs_of(inst))]
    macros = [inst for inst in found if inst.getMaster().getType() == "BLOCK"]
    if cells:
        inst = max(cells, key=lambda inst: overlap(rect(inst.getBBox()), box))
        pins = sorted((iterm for iterm in inputs_of(inst) if gate_entries(iterm.getMTerm())),
                      key=lambda iterm: pin_distance(iterm, box))
        if len(pins) == 1:
            how = "its only input"
        elif pin_distance(pins[0], box) == 0:
            how = "its input pin shape holds the marker"
        else:
            how = f"the nearest of {len(pins)} inputs: " + ", ".join(
                f"{iterm.getMTerm().getName()} {pin_distance(iterm, box) / dbu:.2f} um" for iterm in pins)
        lines.append(f"cell {inst.getName()} ({inst.getMaster().getName()}), pin {pins[0].getMTerm().getName()}, {how}")
        return pins[0]
    for macro in macros:
        touching = [iterm for iterm in inputs_of(macro) if pin_distance(iterm, box) == 0]
        if touching:
            lines.append(f"macro {macro.getName()} ({macro.getMaster().getName()}), its pin "
                         f"{touching[0].getMTerm().getName()} holds the marker")
            return touching[0]
    if macros:
        return macro_candidates(macros[0], box, marker, dbu, lines)
    raise MarkerError(f"marker {marker['index']} {marker['rule']} at {format_box(marker['box'])} "
                      "lies on no instance with an input pin")


# OPENROAD'S OWN FIGURES
# check_antennas writes through the logger to the process's standard output,
# so that file descriptor is pointed at a file for the call.
def check_antennas(design, net):
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile(mode="w+") as capture:
        os.dup2(capture.fileno(), 1)
        try:
            design.evalTclString(f"check_antennas -verbose -net {{{net.getName()}}}")
        finally:
            sys.stdout.flush()
            os.dup2(saved, 1)
            os.close(saved)
        capture.seek(0)
        text = capture.read()
    lines = [line.rstrip() for line in text.splitlines() if line.strip()]
    if not any(line.startswith("Net:") for line in lines):
        raise MarkerError(f"check_antennas printed no figures for net {net.getName()}:\n{text}")
    return [line for line in lines if "ratio" in line or "Pin:" in line or "Layer:" in line or "ANT-" in line]


def describe_net(design, net, target, dbu, lines, checked):
    geometry = geometry_of(net, dbu)
    lines.append(f"net {net.getName()}, {net.getITermCount()} pins, {net.getBTermCount()} ports")

    lines.append("sinks (ANTENNAGATEAREA, ANTENNAMAXAREACAR):")
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if gate_entries(mterm):
            car = max_car_entries(mterm)
            lines.append(f"  {pin_name(iterm)} ({mterm.getMaster().getName()}) gate {layer_list(gate_entries(mterm))}"
                         + (f", max CAR {layer_list(car)}" if car else ""))

    lines.append("diodes and drivers (ANTENNADIFFAREA, wire layer at the pin, level of join to the sink):")
    for iterm in net.getITerms():
        diff = list(iterm.getMTerm().getDiffArea())
        if diff:
            touching = geometry.touching(iterm)
            joined = geometry.join_level(iterm, target)
            joined_name = next((name for name, level in geometry.layers.items() if level == joined), "never")
            lines.append(f"  {pin_name(iterm)} ({iterm.getMTerm().getMaster().getName()}) diff {layer_list(diff)}, "
                         f"wire at the pin: {', '.join(touching) or 'none'}, joins {pin_name(target)} at {joined_name}")
    for bterm in net.getBTerms():
        lines.append(f"  port {bterm.getName()}")

    lines.append("routed wire (length, length x width, merged area; vias):")
    for name, level in sorted(geometry.layers.items(), key=lambda item: item[1]):
        if name in geometry.segments:
            length, drawn, count = geometry.segments[name]
            merged = merged_area([node[2] for node in geometry.nodes if node[1] == name and isinstance(node[3], str)])
            lines.append(f"  {name:10s} {count:4d} segments {length / dbu:9.2f} um {drawn / dbu / dbu:9.3f} um2 "
                         f"merged with via metal {merged / dbu / dbu:9.3f} um2")
    for name, count in sorted(geometry.vias.items()):
        lines.append(f"  {name:10s} {count:4d} vias")

    lines.append(f"component of {pin_name(target)} at each level (routed metal only, LEF gate and diffusion area, "
                 "cumulative as the strict deck adds it):")
    for name, area, gate, diff, ratio, cumulative, others in geometry.levels(target):
        joined = ", ".join(others[:4]) + (f" and {len(others) - 4} more" if len(others) > 4 else "")
        lines.append(f"  {name:10s} metal {area:9.3f} um2 gate {gate:8.5f} diff {diff:7.4f} ratio {ratio:8.2f} "
                     f"cumulative {cumulative:8.2f}" + (f"  with {joined}" if joined else ""))

    if net.getId() in checked:
        lines.append(f"check_antennas -verbose -net {net.getName()}: as for marker {checked[net.getId()]}")
    else:
        lines.append(f"check_antennas -verbose -net {net.getName()}:")
        lines.extend(f"  {line}" for line in check_antennas(design, net))


def main():
    parser = argparse.ArgumentParser(description="OpenROAD's view of each strict-deck antenna marker")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.lyrdb):
        if not os.path.isfile(path):
            raise MarkerError(f"no file at {path}")
    markers = read_report(arguments.lyrdb)
    for marker in markers:
        if marker["cell"] and marker["cell"] != marker["top_cell"]:
            raise MarkerError(f"marker {marker['index']} lies in cell {marker['cell']}, so its coordinates are not the top cell's")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    if block is None:
        raise MarkerError(f"{arguments.odb} holds no block")
    dbu = block.getDbUnitsPerMicron()

    # Markers of one gate on several metals share one analysis.
    results = []
    done = {}
    gates = {}
    checked = {}
    for marker in markers:
        lines = []
        if marker["box"] in gates:
            first, target = gates[marker["box"]]
            lines.append(f"the gate of marker {first}: {pin_name(target)}")
        else:
            target = find_pin(block, marker, dbu, lines)
            gates[marker["box"]] = (marker["index"], target)
        net = target.getNet()
        if net is None:
            raise MarkerError(f"marker {marker['index']}: pin {pin_name(target)} has no net")
        if target.getId() not in done:
            describe_net(design, net, target, dbu, lines, checked)
            done[target.getId()] = marker["index"]
            checked.setdefault(net.getId(), marker["index"])
        else:
            lines.append(f"net {net.getName()}, as for marker {done[target.getId()]}")
        results.append({"index": marker["index"], "rule": marker["rule"], "box": marker["box"],
                        "instance": target.getInst().getName(), "pin": target.getMTerm().getName(),
                        "net": net.getName(), "lines": lines})

    text = []
    for result in results:
        text.append(f"marker {result['index']} {result['rule']} at {format_box(result['box'])}")
        text.extend(f"  {line}" for line in result["lines"])
    if text:
        print("\n".join(text))
    print(f"ANTENNA MARKERS: {len(results)} markers on {len(done)} pins of {len(checked)} nets")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            if arguments.out.endswith(".json"):
                json.dump({"odb": arguments.odb, "lyrdb": arguments.lyrdb, "markers": results}, handle, indent=1)
            else:
                handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (MarkerError, ReportError) as error:
        print(f"ANTENNA MARKERS FAIL: {error}")
        sys.exit(1)
