import json
import os
import random
import re
import subprocess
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


# FUNCTIONS BY SIMULATION
# Both netlists are simulated on the same 4,096 random vectors: each register
# or macro output and each input port takes a value seeded by its name, and
# every combinational cell is evaluated by its Liberty function. Half the
# vectors hold each bit at 0.5; the rest at 0.9, 0.1, 0.98 and 0.02, so that
# the wide ANDs of a counter's carry chain take both values. A net of the new
# cone whose values equal those of a net of the routed block is joined to that
# net instead of being copied. Simulation only proposes: a net that takes a
# value fewer than 16 times is never joined, and every join is proved below
# before it is made. In a first trial the joins were taken on simulation
# alone, and the sign-off command's equiv found 125 of the 128 counter bits
# different from the synthesis in a few rare states (a carry through many
# bits).
VECTORS = 4096
MASK = (1 << VECTORS) - 1
BIASES = [0.5, 0.5, 0.5, 0.5, 0.9, 0.1, 0.98, 0.02]
RARE = 16
# Nets of the routed block tried for one net of the new cone, best first.
CANDIDATES = 16
MAX_FANOUT = 8
INVERTER = "sg13g2_inv_1"


def liberty_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        with open(path) as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell is not None and pin is not None:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        functions.setdefault(cell, {})[pin] = ("const", int(text))
                    else:
                        if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", text):
                            fail("Liberty function %s of %s/%s is not read here" % (text, cell, pin))
                        code = text.replace("!", "~").replace("*", "&").replace("+", "|")
                        functions.setdefault(cell, {})[pin] = ("expr", compile(code, cell, "eval"), code)
    if not functions:
        fail("no Liberty function read from " + " ".join(paths))
    return functions


FUNCTIONS = liberty_functions(os.environ["LIB_FILES"].split())


def random_value(key):
    generator = random.Random(key)
    value = 0
    block = VECTORS // len(BIASES)
    for index, bias in enumerate(BIASES):
        for bit in range(block):
            if generator.random() < bias:
                value |= 1 << (index * block + bit)
    return value


def boundary_key(iterm):
    """Register, macro or port outputs, named alike in both netlists."""
    name = register_name(iterm.getInst())
    if iterm.getMTerm().getName() == "Q_N":
        return name + "/Q", True
    return name + "/" + iterm.getMTerm().getName(), False


def simulate(block):
    values = {}

    def value(net):
        key = net.getId()
        if key in values:
            return values[key]
        values[key] = None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                values[key] = random_value("port " + bterm.getName())
                return values[key]
        iterm = driver(net)
        if iterm is None:
            values[key] = random_value("undriven " + net.getName())
            return values[key]
        inst = iterm.getInst()
        function = FUNCTIONS.get(inst.getMaster().getName(), {}).get(iterm.getMTerm().getName())
        if is_boundary(inst) or function is None:
            name, inverted = boundary_key(iterm)
            values[key] = (MASK & ~random_value(name)) if inverted else random_value(name)
            return values[key]
        if function[0] == "const":
            values[key] = MASK if function[1] else 0
            return values[key]
        inputs = {}
        for other in inst.getITerms():
            if other.isInputSignal():
                inputs[other.getMTerm().getName()] = value(other.getNet()) if other.getNet() is not None else 0
        result = eval(function[1], {}, inputs)
        if result is None:
            fail("combinational loop through " + inst.getName())
        values[key] = result & MASK
        return values[key]

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            value(net)
    return values


source_values = simulate(source)
target_values = simulate(target)


def preference(net):
    """Among equal nets of the routed block, the one with the fewest loads and
    no delay cell as its driver is joined."""
    iterm = driver(net)
    delay = iterm is not None and iterm.getInst().getMaster().getName().startswith("sg13g2_dlygate")
    return (delay, len(loads(net)), net.getName())


existing = {}
for net in target.getNets():
    value = target_values.get(net.getId())
    if value is None or net.getSigType() not in ("SIGNAL",):
        continue
    ones = bin(value).count("1")
    if min(ones, VECTORS - ones) < RARE:
        continue
    existing.setdefault(value, []).append(net)
for value in existing:
    existing[value] = sorted(existing[value], key=preference)[:CANDIDATES]

# PROOFS OF THE JOINS
# The copy is first planned without edits. Each join that the plan uses is
# written as a miter of the two cones, down to the shared registers, macros
# and ports, and Yosys's SAT solver proves it. A join that is not proved is
# refused, and the plan is made again, since a refused join takes the copy
# deeper, where new joins may be proposed. Only proved joins are made.
def wire_name(kind, key):
    return "%s%d" % (kind, key)


def cone_verilog(block, net, kind, inputs, lines, done):
    """Writes assigns for net's combinational cone; returns its wire name."""
    name = wire_name(kind, net.getId())
    if net.getId() in done:
        return name
    done.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            lines.append("  assign %s = %s;" % (name, inputs.setdefault("port " + bterm.getName(), "b%d" % len(inputs))))
            return name
    iterm = driver(net)
    if iterm is None:
        key = "undriven %s %s" % (kind, net.getName())
        lines.append("  assign %s = %s;" % (name, inputs.setdefault(key, "b%d" % len(inputs))))
        return name
    inst = iterm.getInst()
    function = FUNCTIONS.get(inst.getMaster().getName(), {}).get(iterm.getMTerm().getName())
    if is_boundary(inst) or function is None:
        key, inverted = boundary_key(iterm)
        lines.append("  assign %s = %s%s;" % (name, "~" if inverted else "", inputs.setdefault(key, "b%d" % len(inputs))))
        return name
    if function[0] == "const":
        lines.append("  assign %s = 1'b%d;" % (name, function[1]))
        return name
    pins = {}
    for other in inst.getITerms():
        if other.isInputSignal():
            pins[other.getMTerm().getName()] = (
                cone_verilog(block, other.getNet(), kind, inputs, lines, done) if other.getNet() is not None else "1'b0")
    lines.append("  assign %s = %s;" % (name, re.sub(r"[A-Za-z_]\w*", lambda match: pins.get(match.group(0), "1'b0"),
                                                     function[2])))
    return name


def prove(pairs):
    """pairs: (source net, target net, inverted). Returns the proved ones."""
    if not pairs:
        return set()
    work = os.path.join(RESULTS, "5_4_eco_proofs")
    os.makedirs(work, exist_ok=True)
    modules = []
    for index, (source_net, target_net, inverted) in enumerate(pairs):
        inputs, lines = {}, []
        left = cone_verilog(source, source_net, "s", inputs, lines, set())
        right = cone_verilog(target, target_net, "t", inputs, lines, set())
        wires = sorted(set(re.findall(r"assign ([st]\d+) =", "\n".join(lines))))
        modules.append("module join%d(%s);\n  input %s;\n  output miter;\n  wire %s;\n%s\n"
                       "  assign miter = %s ^ %s%s;\nendmodule\n" % (
                           index, ", ".join(sorted(inputs.values()) + ["miter"]), ", ".join(sorted(inputs.values())),
                           ", ".join(wires), "\n".join(lines), left, "~" if inverted else "", right))
    verilog = os.path.join(work, "joins.v")
    with open(verilog, "w") as channel:
        channel.write("\n".join(modules))
    script = ["read_verilog %s" % verilog]
    for index in range(len(pairs)):
        script.append("tee -q -o %s sat -prove miter 0 join%d" % (os.path.join(work, "join%d.log" % index), index))
    run = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if run.returncode != 0:
        fail("the proofs of the joins stopped:\n" + run.stdout[-2000:] + run.stderr[-2000:])
    proved = set()
    for index, pair in enumerate(pairs):
        with open(os.path.join(work, "join%d.log" % index)) as channel:
            text = channel.read()
        if "SAT proof finished - no model found: SUCCESS!" in text:
            proved.add(join_key(pair))
        elif "SAT proof finished - model found: FAIL!" not in text:
            fail("no result in the proof of join %d" % index)
    return proved


def proposals(net):
    """The joins that simulation proposes for a net of the new cone, best
    first: nets of the routed block with its values, then with their
    complement."""
    value = source_values.get(net.getId())
    if value is None:
        return []
    return [(net, candidate, inverted)
            for inverted, candidates in ((False, existing.get(value, [])), (True, existing.get(MASK & ~value, [])))
            for candidate in candidates]


def join_key(join):
    return (join[0].getId(), join[1].getId(), join[2])


def bypassed_buffer(net):
    """The input net of a synthesis buffer that is left out, or None. Such a
    buffer is the only load of its input net, which a gate drives, and drives
    no more than the Liberty fanout limit: the gate's copy, or the net that
    it joins, takes the buffer's loads. Other buffers are copied."""
    iterm = driver(net)
    if iterm is None or not BUFFERS.match(iterm.getInst().getMaster().getName()) or len(loads(net)) > MAX_FANOUT:
        return None
    input_net = iterm.getInst().findITerm("A").getNet()
    if input_net is None or len(loads(input_net)) != 1 or is_cone_boundary(input_net):
        return None
    return input_net


def is_cone_boundary(net):
    iterm = driver(net)
    return any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()) or (iterm is not None and is_boundary(iterm.getInst()))


def cone_pins(roots):
    """For each net of the new cone, the pins that its copy would drive with
    no join, a bypassed buffer's loads counted on the buffer's input: the
    most loads that joining it can add to a net of the routed block."""
    pins, seen, pending = {}, set(), list(roots)
    while pending:
        net = pending.pop()
        if net.getId() in seen or is_cone_boundary(net):
            continue
        seen.add(net.getId())
        input_net = bypassed_buffer(net)
        if input_net is not None:
            pins[input_net.getId()] = pins.get(input_net.getId(), 0) + len(loads(net))
            pending.append(input_net)
            continue
        for other in driver(net).getInst().getITerms():
            if other.isInputSignal() and other.getNet() is not None:
                pins[other.getNet().getId()] = pins.get(other.getNet().getId(), 0) + 1
                pending.append(other.getNet())
    return pins


def old_cones():
    """The cells that the sweep removes when no join keeps them: those whose
    loads are only the changed registers' data inputs and each other."""
    data_pins = set()
    upstream, pending, seen = [], [], set()
    for name in changed:
        inst = boundary.get(escape(name))
        if inst is not None:
            data_pins.add((inst.getId(), "D"))
            pending.append(inst.findITerm("D").getNet())
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        iterm = driver(net)
        if iterm is None or is_boundary(iterm.getInst()):
            continue
        upstream.append(iterm.getInst())
        pending.extend(other.getNet() for other in iterm.getInst().getITerms() if other.isInputSignal())
    cone = set()
    grew = True
    while grew:
        grew = False
        for inst in upstream:
            if inst.getId() in cone:
                continue
            nets = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet() is not None]
            if any(net.getBTerms() for net in nets):
                continue
            if all((load.getInst().getId(), load.getMTerm().getName()) in data_pins or load.getInst().getId() in cone
                   for net in nets for load in loads(net)):
                cone.add(inst.getId())
                grew = True
    return cone


def live_loads(net):
    """A net's loads in the routed block, less those of the old cones."""
    return len([load for load in loads(net)
                if not (hasattr(load, "getInst") and load.getInst().getId() in OLD_CONES)])


def overfull(decisions):
    """Nets of the routed block that the planned joins take over the fanout
    limit, once the old cells that the joins keep alive are counted again."""
    targets = {}
    for decision, detail in decisions.values():
        if decision == "join":
            targets.setdefault(detail[1].getId(), detail[1])
    extra = {}
    for decision, detail in decisions.values():
        if decision == "join":
            key = detail[1].getId()
            extra[key] = extra.get(key, 0) + (1 if detail[2] else PINS.get(detail[0].getId(), 0))
    alive, pending = set(), []
    for net in targets.values():
        iterm = driver(net)
        if iterm is not None and iterm.getInst().getId() in OLD_CONES:
            pending.append(iterm.getInst())
    while pending:
        inst = pending.pop()
        if inst.getId() in alive:
            continue
        alive.add(inst.getId())
        for other in inst.getITerms():
            if other.isInputSignal() and other.getNet() is not None:
                iterm = driver(other.getNet())
                if iterm is not None and iterm.getInst().getId() in OLD_CONES:
                    pending.append(iterm.getInst())
    full = []
    for key, net in targets.items():
        kept = len([load for load in loads(net) if not (hasattr(load, "getInst") and
                                                         load.getInst().getId() in OLD_CONES - alive)])
        if kept + extra[key] > MAX_FANOUT:
            full.append(key)
    return full


def plan(roots, refused):
    """What the copy does with each net of the new cone, and the joins that
    it uses, given the joins refused. A join is taken only while the net of
    the routed block stays within the Liberty fanout limit with the loads
    that every join so far adds to it. Without that limit, in run 32's second
    attempt, every buffer of a register's fan-out tree joined the register's
    own output, which took 38 new pins and 1.21 ns of slew."""
    decisions, used, seen = {}, [], set()
    fanout = {}
    pending = list(reversed(roots))
    while pending:
        net = pending.pop()
        if net.getId() in seen or is_cone_boundary(net):
            continue
        seen.add(net.getId())
        if driver(net) is None:
            fail("net %s of the new cone has no driver" % net.getName())
        input_net = bypassed_buffer(net)
        if input_net is not None:
            decisions[net.getId()] = ("bypass", input_net)
            pending.append(input_net)
            continue
        for join in proposals(net):
            if join_key(join) in refused or join[1].getId() in FULL:
                continue
            target_net = join[1]
            extra = 1 if join[2] else PINS.get(net.getId(), 0)
            now = fanout.get(target_net.getId(), live_loads(target_net))
            if now + extra <= MAX_FANOUT:
                fanout[target_net.getId()] = now + extra
                decisions[net.getId()] = ("join", join)
                used.append(join)
                break
        else:
            decisions[net.getId()] = ("copy", None)
            inst = driver(net).getInst()
            pending.extend(reversed([other.getNet() for other in inst.getITerms()
                                     if other.isInputSignal() and other.getNet() is not None]))
    return decisions, used


# CONE COPY
# Every combinational cell of the new fan-in cone is copied under the ECO's
# prefix, unless its output equals a net of the routed block. The cone ends
# at registers, macros and ports, which are joined to the same register's,
# macro's or port's net in the routed block.
net_map = {}
added = []
joined = []
bypassed = []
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
    decision, detail = decisions[net.getId()]
    inst = iterm.getInst()
    if decision == "join" and join_key(detail) not in proved_joins:
        fail("join %s to %s was planned but not proved" % (net.getName(), detail[1].getName()))
    if decision == "join" and not detail[2]:
        same = detail[1]
        touched.add(same.getName())
        net_map[net.getId()] = same
        joined.append({"net": net.getName(), "joined": same.getName()})
        return same
    if decision == "bypass":
        mapped = copy_net(detail)
        net_map[net.getId()] = mapped
        bypassed.append(inst.getName())
        return mapped

    # A net that is proved the complement of a net of the routed block is
    # driven by a new inverter from that net.
    if decision == "join":
        opposite = detail[1]
        inverter = create_inst(target_db.findMaster(INVERTER), new_name("cell"))
        added.append({"name": inverter.getName(), "master": INVERTER, "from": inst.getName(), "inverts": opposite.getName()})
        output = create_net(new_name("net"))
        connect(inverter, "Y", output)
        connect(inverter, "A", opposite)
        touched.update([opposite.getName(), output.getName()])
        net_map[net.getId()] = output
        joined.append({"net": net.getName(), "inverted": opposite.getName()})
        return output

    # Each copy keeps the drive that synthesis gave it. With the gates of one
    # or two loads at their smallest drive, round 1's extraction read
    # -1.06 ns along a counter's 30-gate carry chain (run 32, first attempt).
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
pairs = []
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
    pairs.append((source_inst, target_inst))

roots = [source_inst.findITerm("D").getNet() for source_inst, _ in pairs]
PINS = cone_pins(roots)
OLD_CONES = old_cones()
FULL = set()
proved_joins, refused_joins = set(), set()
for attempt in range(20):
    decisions, used = plan(roots, refused_joins)
    fresh = [join for join in used if join_key(join) not in proved_joins]
    if not fresh:
        full = overfull(decisions)
        if not full:
            break
        FULL.update(full)
        print("ECO: %d nets of the routed block would pass the fanout limit and take no join" % len(full))
        continue
    found = prove(fresh)
    proved_joins |= found
    refused_joins |= set(join_key(join) for join in fresh) - found
    print("ECO: proof pass %d: %d joins proposed, %d proved" % (attempt + 1, len(fresh), len(found)))
else:
    fail("the proofs of the joins did not settle in 20 passes")

rewired = []
old_nets = []
for source_inst, target_inst in pairs:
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

# FANOUT
# Every net that the patch touched must stay within the Liberty fanout
# limit, which the sign-off command checks.
crowded = sorted((len(loads(net)), net.getName()) for net in (target.findNet(name) for name in touched)
                 if net is not None and len(loads(net)) > MAX_FANOUT)
if crowded:
    fail("%d touched nets drive more than %d loads, the most %d on %s" % (
        len(crowded), MAX_FANOUT, crowded[-1][0], crowded[-1][1]))

# RECORD
touched = sorted(name for name in touched if target.findNet(name) is not None)
record = {
    "start": START_ODB,
    "synth": SYNTH_ODB,
    "registers": rewired,
    "added": added,
    "joined": joined,
    "bypassed": bypassed,
    "removed": removed,
    "touched_nets": touched,
}
with open(os.path.join(RESULTS, "5_4_eco_patch.json"), "w") as channel:
    json.dump(record, channel, indent=1)
with open(os.path.join(RESULTS, "5_4_eco_patch_nets.txt"), "w") as channel:
    channel.write("\n".join(touched) + "\n")
with open(os.path.join(RESULTS, "5_4_eco_patch.tcl"), "w") as channel:
    channel.write("\n".join(edits) + "\n")
print("ECO: %d registers take the new cone, %d cells added, %d nets joined, %d synthesis buffers left out, "
      "%d cells removed, %d nets to route again" % (
          len(rewired), len(added), len(joined), len(bypassed), len(removed), len(touched)))
