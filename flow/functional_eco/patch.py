import json
import os
import re
import sys

import odb

RESULTS = os.environ["RESULTS_DIR"]
START_ODB = os.environ["ECO_START_ODB"]
SYNTH_ODB = os.environ["ECO_SYNTH_ODB"]
REGISTERS = os.environ["ECO_REGISTERS"]
PREFIX = os.environ["ECO_PREFIX"]
FILL_CELLS = set(os.environ["FILL_CELLS"].split())
DIODE = "sg13g2_antennanp"
BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd[13])_")

sys.setrecursionlimit(20000)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def fail(message):
    print("ECO: " + message)
    sys.exit(1)


def register_name(inst):
    """Yosys appends the flop type after a '$' to a register's name."""
    return inst.getName().split("$")[0]


def is_boundary(inst):
    return inst.getMaster().isSequential()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    found = [iterm for iterm in net.getITerms()
             if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != DIODE]
    return found + [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


target_db, target = load(START_ODB)
source_db, source = load(SYNTH_ODB)

# EDITS
# Each edit is made on this copy of the routed block, so that the sweep below
# sees the patched netlist, and written as a Tcl command for the layout round,
# which makes the same edits inside an incremental global route.
edits = ["set block [ord::get_db_block]", "set db [ord::get_db]"]


def quoted(name):
    return "{%s}" % name


def create_inst(master, name):
    edits.append("odb::dbInst_create $block [$db findMaster %s] %s" % (master.getName(), quoted(name)))
    return odb.dbInst.create(target, master, name)


def create_net(name):
    edits.append("odb::dbNet_create $block %s" % quoted(name))
    return odb.dbNet.create(target, name)


def connect(inst, pin, net):
    edits.append("[[$block findInst %s] findITerm %s] connect [$block findNet %s]" % (
        quoted(inst.getName()), pin, quoted(net.getName())))
    inst.findITerm(pin).connect(net)


def disconnect(inst, pin):
    edits.append("[[$block findInst %s] findITerm %s] disconnect" % (quoted(inst.getName()), pin))
    inst.findITerm(pin).disconnect()


def destroy_inst(inst):
    edits.append("odb::dbInst_destroy [$block findInst %s]" % quoted(inst.getName()))
    odb.dbInst.destroy(inst)


def destroy_net(net):
    edits.append("odb::dbNet_destroy [$block findNet %s]" % quoted(net.getName()))
    odb.dbNet.destroy(net)


# REGISTERS AND MACROS BY NAME
boundary = {}
for inst in target.getInsts():
    if is_boundary(inst):
        name = register_name(inst)
        if name in boundary:
            fail("two boundary cells share the name " + name)
        boundary[name] = inst

escaped = {}
for inst in source.getInsts():
    if is_boundary(inst):
        escaped[register_name(inst)] = inst

with open(REGISTERS) as channel:
    changed = [line.strip() for line in channel if line.strip()]
if not changed:
    fail("the list of changed registers is empty")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# LOGIC BEHIND A PIN
# A signature of the few gates in front of a pin, down to registers, macros
# and ports, with cell sizes, buffers and delay cells of the routed block left
# out. Clock and reset pins must keep theirs.
def signature(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port " + bterm.getName()
    iterm = driver(net)
    if iterm is None:
        return "undriven"
    inst = iterm.getInst()
    if is_boundary(inst):
        return "%s/%s" % (register_name(inst), iterm.getMTerm().getName())
    master = inst.getMaster().getName()
    if BUFFERS.match(master):
        return signature(inst.findITerm("A").getNet(), depth)
    if depth >= 8:
        return "deep"
    inputs = sorted("%s=%s" % (other.getMTerm().getName(), signature(other.getNet(), depth + 1))
                    for other in inst.getITerms() if other.isInputSignal() and other.getNet() is not None)
    return "%s/%s(%s)" % (re.sub(r"_\d+$", "", master), iterm.getMTerm().getName(), ",".join(inputs))


# CONE COPY
# Every combinational cell of the new fan-in cone is copied under the ECO's
# prefix. The cone ends at registers, macros and ports, which are joined to
# the same register's, macro's or port's net in the routed block.
net_map = {}
added = []
touched = set()
counter = {"cell": 0, "net": 0}


def new_name(kind):
    while True:
        name = "%s_%s_%d" % (PREFIX, kind, counter[kind])
        counter[kind] += 1
        exists = target.findInst(name) if kind == "cell" else target.findNet(name)
        if exists is None:
            return name


def boundary_net(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            port = target.findBTerm(bterm.getName())
            if port is None or port.getNet() is None:
                fail("no port " + bterm.getName())
            return port.getNet()
    iterm = driver(net)
    name = register_name(iterm.getInst())
    if name not in boundary:
        fail("register or macro %s of the new cone is not in the routed block" % name)
    target_iterm = boundary[name].findITerm(iterm.getMTerm().getName())
    if target_iterm is None or target_iterm.getNet() is None:
        fail("pin %s/%s of the new cone has no net in the routed block" % (name, iterm.getMTerm().getName()))
    return target_iterm.getNet()


def copy_net(net):
    if net.getId() in net_map:
        return net_map[net.getId()]
    iterm = driver(net)
    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()) or (iterm and is_boundary(iterm.getInst())):
        mapped = boundary_net(net)
        touched.add(mapped.getName())
        net_map[net.getId()] = mapped
        return mapped
    if iterm is None:
        fail("net %s of the new cone has no driver" % net.getName())

    inst = iterm.getInst()
    copy = create_inst(target_db.findMaster(inst.getMaster().getName()), new_name("cell"))
    added.append({"name": copy.getName(), "master": copy.getMaster().getName(), "from": inst.getName()})
    for source_iterm in inst.getITerms():
        if source_iterm.isOutputSignal() and source_iterm.getNet() is not None:
            output = create_net(new_name("net"))
            connect(copy, source_iterm.getMTerm().getName(), output)
            net_map[source_iterm.getNet().getId()] = output
            touched.add(output.getName())
    for source_iterm in inst.getITerms():
        if source_iterm.isInputSignal() and source_iterm.getNet() is not None:
            connect(copy, source_iterm.getMTerm().getName(), copy_net(source_iterm.getNet()))
    return net_map[net.getId()]


# CHANGED REGISTERS
# Only the data input takes the new cone. The clock and reset must come from
# the same logic as before, or the patch would reach the clock tree.
rewired = []
old_nets = []
for name in changed:
    source_inst = escaped.get(escape(name))
    target_inst = boundary.get(escape(name))
    if source_inst is None or target_inst is None:
        fail("changed register %s is missing from the %s" % (
            name, "new netlist" if source_inst is None else "routed block"))
    for source_iterm in source_inst.getITerms():
        if not source_iterm.isInputSignal() or source_iterm.getMTerm().getName() == "D":
            continue
        before = signature(target_inst.findITerm(source_iterm.getMTerm().getName()).getNet())
        after = signature(source_iterm.getNet())
        if before != after or "deep" in before:
            fail("pin %s of %s changes from %s to %s, which this ECO does not handle" % (
                source_iterm.getMTerm().getName(), name, before, after))
    new_net = copy_net(source_inst.findITerm("D").getNet())
    old_net = target_inst.findITerm("D").getNet()
    disconnect(target_inst, "D")
    connect(target_inst, "D", new_net)
    old_nets.append(old_net)
    touched.update([old_net.getName(), new_net.getName()])
    rewired.append(target_inst.getName())

# DEAD GATES
# A combinational cell whose outputs drive nothing but diodes is removed, and
# so are the diodes. Registers are never removed.
removed = []
destroyed = set()
pending = list(old_nets)
while pending:
    net = pending.pop()
    if net.getId() in destroyed or loads(net):
        continue
    iterm = driver(net)
    if iterm is None:
        continue
    inst = iterm.getInst()
    if is_boundary(inst):
        print("ECO: note: register %s drives nothing now" % inst.getName())
        continue
    if any(other.isOutputSignal() and other.getNet() is not None and loads(other.getNet())
           for other in inst.getITerms()):
        continue
    inputs = [other.getNet() for other in inst.getITerms() if other.isInputSignal() and other.getNet() is not None]
    outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet() is not None]
    for output in outputs:
        for diode in [other.getInst() for other in output.getITerms() if other.getInst().getMaster().getName() == DIODE]:
            removed.append({"name": diode.getName(), "master": DIODE, "location": list(diode.getLocation())})
            destroy_inst(diode)
    removed.append({"name": inst.getName(), "master": inst.getMaster().getName(), "location": list(inst.getLocation())})
    destroy_inst(inst)
    for output in outputs:
        touched.discard(output.getName())
        destroyed.add(output.getId())
        destroy_net(output)
    for other in inputs:
        touched.add(other.getName())
        pending.append(other)

# FIRST PLACES
# Each new cell starts at the mean of the pins that it joins, found over a few
# passes because new cells join each other. detailed_placement then moves it
# to the nearest free site. Fillers are left out, since the layout round
# removes them first.
new_cells = [target.findInst(cell["name"]) for cell in added]
new_ids = set(inst.getId() for inst in new_cells)
placed = set()
places = {}

# A new cell that drives a changed register's data input starts on that
# register. At the mean of its pins it sat up to 300 um away, since its select
# inputs come from far off, and its one-load net reached 0.93 ns of slew.
anchored = set()
for name in rewired:
    iterm = driver(target.findInst(name).findITerm("D").getNet())
    if iterm is not None and iterm.getInst().getId() in new_ids:
        box = target.findInst(name).getBBox()
        places[iterm.getInst().getId()] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        placed.add(iterm.getInst().getId())
        anchored.add(iterm.getInst().getId())

for _ in range(20):
    for inst in new_cells:
        if inst.getId() in anchored:
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getId() == inst.getId() or (other_inst.getId() in new_ids and other_inst.getId() not in placed):
                    continue
                if other_inst.getId() in new_ids:
                    points.append(places[other_inst.getId()])
                else:
                    box = other_inst.getBBox()
                    points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        if points:
            places[inst.getId()] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
            placed.add(inst.getId())
unplaced = [inst.getName() for inst in new_cells if inst.getId() not in placed]
if unplaced:
    fail("new cells with no placed neighbour: %s" % unplaced[:10])
for inst in new_cells:
    x, y = places[inst.getId()]
    x -= inst.getMaster().getWidth() // 2
    y -= inst.getMaster().getHeight() // 2
    edits.append("[$block findInst %s] setLocation %d %d" % (quoted(inst.getName()), x, y))
    edits.append("[$block findInst %s] setPlacementStatus PLACED" % quoted(inst.getName()))

# RECORD
touched = sorted(name for name in touched if target.findNet(name) is not None)
record = {
    "start": START_ODB,
    "synth": SYNTH_ODB,
    "registers": rewired,
    "added": added,
    "removed": removed,
    "touched_nets": touched,
}
with open(os.path.join(RESULTS, "5_4_eco_patch.json"), "w") as channel:
    json.dump(record, channel, indent=1)
with open(os.path.join(RESULTS, "5_4_eco_patch_nets.txt"), "w") as channel:
    channel.write("\n".join(touched) + "\n")
with open(os.path.join(RESULTS, "5_4_eco_patch.tcl"), "w") as channel:
    channel.write("\n".join(edits) + "\n")
print("ECO: %d registers take the new cone, %d cells added, %d removed, %d nets to route again" % (
    len(rewired), len(added), len(removed), len(touched)))
