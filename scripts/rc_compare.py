import argparse
import json
import re
import sys

import numpy
import odb

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--grt-odb", required=True, help="database written by global route, with its guides")
parser.add_argument("--routed-odb", required=True, help="database after detailed route")
parser.add_argument("--grt-spef", required=True, help="estimate_parasitics -global_routing -spef_file output")
parser.add_argument("--routed-spef", required=True, help="extraction of the routed database, unscaled")
parser.add_argument("--pins", help="file of pins (instance/pin or port) whose nets are tabulated, one a line")
parser.add_argument("--grt-cap-scale", type=float, default=1.0,
                    help="corner scale that the estimate's capacitance carries, divided out")
parser.add_argument("--out", required=True, help="JSON of every net's figures")
args = parser.parse_args(sys.argv[1:])

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# SPEF
def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    names = {}
    nets = {}
    units = {"C_UNIT": None, "R_UNIT": None}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            unit = re.match(r"\*(C_UNIT|R_UNIT)\s+([\d.eE+-]+)\s+(\w+)", line)
            if unit:
                scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}[unit.group(3).upper()]
                units[unit.group(1)] = float(unit.group(2)) * scale
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                net = names.get(key, key).replace("\\", "")
                nets[net] = {"cap": float(fields[2]), "res": 0.0, "res_count": 0}
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if section == "names":
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                section = None
            if section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"RC COMPARE FAIL: unreadable resistor line in {path}: {line}")
                nets[net]["res"] += float(fields[3])
                nets[net]["res_count"] += 1
    if units["C_UNIT"] is None or units["R_UNIT"] is None or not nets:
        sys.exit(f"RC COMPARE FAIL: {path} has no units or no nets")
    for figures in nets.values():
        figures["cap"] *= units["C_UNIT"]
        figures["res"] *= units["R_UNIT"]
    return nets


# DATABASES
def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"RC COMPARE FAIL: cannot read {path}")
    return db, db.getChip().getBlock()


def routed_lengths(block):
    """Wire length (um) per layer and via count per cut layer of every net."""
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths = {}
        vias = {}
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                last = point[:2]
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                cut = via.getBottomLayer().getName() + "-" + via.getTopLayer().getName()
                vias[cut] = vias.get(cut, 0) + 1
                layer = decoder.getLayer().getName()
        found[net.getName().replace("\\", "")] = {"routed": lengths, "vias": vias}
    return found


def guide_lengths(block):
    """Length (um) per layer of every net's global-route guides, along each box's long side."""
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for net in block.getNets():
        lengths = {}
        for guide in net.getGuides():
            box = guide.getBox()
            layer = guide.getLayer().getName()
            lengths[layer] = lengths.get(layer, 0.0) + max(box.dx(), box.dy()) / dbu
        if lengths:
            found[net.getName().replace("\\", "")] = lengths
    return found


# COMPARISON
grt_db, grt_block = load(args.grt_odb)
guides = guide_lengths(grt_block)
if not guides:
    sys.exit(f"RC COMPARE FAIL: {args.grt_odb} holds no guides")
routed_db, routed_block = load(args.routed_odb)
routed = routed_lengths(routed_block)
if not routed:
    sys.exit(f"RC COMPARE FAIL: {args.routed_odb} holds no routed wires")
estimated = read_spef(args.grt_spef)
extracted = read_spef(args.routed_spef)

nets = {}
for name in sorted(set(estimated) & set(extracted) & set(routed)):
    nets[name] = {
        "grt_cap_ff": estimated[name]["cap"] * 1e3 / args.grt_cap_scale, "spef_cap_ff": extracted[name]["cap"] * 1e3,
        "grt_res_ohm": estimated[name]["res"], "spef_res_ohm": extracted[name]["res"],
        "guide_um": guides.get(name, {}), "routed_um": routed[name]["routed"], "vias": routed[name]["vias"],
    }
print(f"{len(nets)} nets in both SPEF files and the routed database "
      f"({len(estimated)} estimated, {len(extracted)} extracted)")
if not nets:
    sys.exit("RC COMPARE FAIL: no net in common")
with open(args.out, "w") as out:
    json.dump(nets, out, indent=1)

# PER-LAYER FIT
# Extracted wire capacitance and resistance against routed length per layer,
# by least squares over every net with more than 20 um of wire.
rows = [(figures, sum(figures["routed_um"].values())) for figures in nets.values()]
rows = [figures for figures, length in rows if length > 20]
matrix = numpy.array([[figures["routed_um"].get(layer, 0.0) for layer in LAYERS[:5]] for figures in rows])
for key in ("spef_cap_ff", "spef_res_ohm"):
    values = numpy.array([figures[key] for figures in rows])
    fit, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    print(f"{key} per um by layer over {len(rows)} nets: " +
          ", ".join(f"{layer} {value:.4f}" for layer, value in zip(LAYERS[:5], fit)))

# TABLE
def pin_net(block, pin):
    """Net of a pin given as instance/terminal or as a port name."""
    if "/" in pin:
        inst_name, term_name = pin.rsplit("/", 1)
        inst = block.findInst(inst_name) or block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
        if inst is None or inst.findITerm(term_name) is None:
            sys.exit(f"RC COMPARE FAIL: no pin {pin} in {args.routed_odb}")
        net = inst.findITerm(term_name).getNet()
    else:
        bterm = block.findBTerm(pin)
        if bterm is None:
            sys.exit(f"RC COMPARE FAIL: no port {pin} in {args.routed_odb}")
        net = bterm.getNet()
    return net.getName().replace("\\", "")


if args.pins:
    listed = []
    for line in open(args.pins):
        if line.strip():
            net = pin_net(routed_block, line.split()[0])
            if net not in listed:
                listed.append(net)
    print(f"{'net':40s} {'C grt':>7s} {'C spef':>7s} {'R grt':>7s} {'R spef':>7s}  length grt / routed by layer (um)")
    for name in listed:
        figures = nets.get(name)
        if figures is None:
            print(f"{name[-40:]:40s} not in both extractions")
            continue
        layers = " ".join(f"M{layer[-1]}:{figures['guide_um'].get(layer, 0):.0f}/{figures['routed_um'].get(layer, 0):.0f}"
                          for layer in LAYERS[:5]
                          if figures["guide_um"].get(layer) or figures["routed_um"].get(layer))
        print(f"{name[-40:]:40s} {figures['grt_cap_ff']:7.1f} {figures['spef_cap_ff']:7.1f} "
              f"{figures['grt_res_ohm']:7.0f} {figures['spef_res_ohm']:7.0f}  {layers}")
