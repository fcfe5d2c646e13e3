import json
import os
import sys

from pyosys import libyosys as ys

# Run as `yosys -y`, which passes no arguments, so the job comes as a JSON file.
with open(os.environ["EQUIV_JOB"]) as channel:
    job = json.load(channel)

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def fail(message):
    print(f"equiv-gating: {job['side']}: {message}", file=sys.stderr)
    sys.exit(1)


def name(item):
    return item.name.str()


def public(text):
    return text[1:] if text.startswith("\\") else text


# READING
for library in job["liberty"]:
    if not os.path.isfile(library):
        fail(f"no Liberty file {library}")
    run(f"read_liberty -lib {library}")

files = " ".join(job["files"])
run(f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --threads 3 --top {job['top']} "
    f"--blackboxed-module {job['gate_module']} {files}")
run(f"hierarchy -top {job['top']}")
run("proc")
run("flatten")
run("opt_clean")
run("dffunmap")

top = design.top_module()
unsupported = [f"{name(cell)} ({cell.type.str()})" for cell in top.cells_.values()
               if cell.type.str().startswith(("$mem", "$dlatch", "$adlatch", "$sr", "$_DLATCH", "$_SR"))]
if unsupported:
    fail("cells the proof cannot read: " + ", ".join(sorted(unsupported)))

# HELD INPUTS
for held in job["held_low"]:
    wire = top.wire(ys.IdString("\\" + held))
    if wire is None or not wire.port_input:
        fail(f"no input port {held}")
    wire.port_input = False
    top.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
top.fixup_ports()

# CLOCK GATES AS LOAD ENABLES
# pyosys has no SigMap, so nets joined by connections are merged here.
def bit_key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire else ("", str(bit.data))


parent = {}


def find(key):
    parent.setdefault(key, key)
    while parent[key] != key:
        parent[key] = parent[parent[key]]
        key = parent[key]
    return key


for left, right in top.connections():
    for one, other in zip(left.bits(), right.bits()):
        parent[find(bit_key(one))] = find(bit_key(other))


def net(signal):
    return [find(bit_key(bit)) for bit in signal.bits()]


gate_type = "\\" + job["gate_module"]
gates = {}
for cell in top.cells_.values():
    if cell.type.str() != gate_type:
        continue
    ports = sorted(public(port.str()) for port in cell.connections())
    if ports != ["clk", "enable", "gated_clk", "test_enable"]:
        fail(f"gate {public(name(cell))} has ports {ports}")
    output = net(cell.getPort(ys.IdString("\\gated_clk")))
    if len(output) != 1 or output[0][0] == "":
        fail(f"gate {public(name(cell))} drives no net")
    gates[output[0]] = cell

# A gate may be clocked by another gate, so each gated clock is followed back
# to an ungated one and the enables on the way are ANDed.
loads = {}


def gate_load(clock):
    if clock in loads:
        if loads[clock] is None:
            fail("a loop of clock gates")
        return loads[clock]
    gate = gates[clock]
    label = public(name(gate))
    enable = top.Or(ys.IdString(f"$equiv_gate_enable${label}"),
                    gate.getPort(ys.IdString("\\enable")), gate.getPort(ys.IdString("\\test_enable")))
    source = gate.getPort(ys.IdString("\\clk"))
    upstream = net(source)[0]
    if upstream in gates:
        loads[clock] = None
        root, outer = gate_load(upstream)
        enable = top.And(ys.IdString(f"$equiv_gate_chain${label}"), enable, outer)
        source = root
    loads[clock] = (source, enable)
    return loads[clock]


gated_flops = 0
gated_count = {clock: 0 for clock in gates}
for cell in list(top.cells_.values()):
    if not cell.is_builtin_ff() or not cell.hasPort(ys.IdString("\\CLK")):
        continue
    clock = net(cell.getPort(ys.IdString("\\CLK")))[0]
    if clock not in gates:
        continue
    if cell.hasPort(ys.IdString("\\EN")) or cell.hasPort(ys.IdString("\\SRST")):
        fail(f"flop {public(name(cell))} kept an enable or a synchronous reset")
    source, enable = gate_load(clock)
    data = cell.getPort(ys.IdString("\\D"))
    state = cell.getPort(ys.IdString("\\Q"))
    loaded = top.Mux(ys.IdString(f"$equiv_gate_data${public(name(cell))}"), state, data, enable)
    cell.setPort(ys.IdString("\\D"), loaded)
    cell.setPort(ys.IdString("\\CLK"), source)
    gated_count[clock] += 1
    gated_flops += 1

# Every load of a gated clock must now be gone, or the gate is more than a load enable.
for cell in top.cells_.values():
    for port, signal in cell.connections().items():
        if port.str() == "\\clk" and cell.type.str() == gate_type:
            continue
        if cell.input(port) and any(key in gates for key in net(signal)):
            fail(f"gated clock reaches {public(name(cell))} port {public(port.str())}, which is no flop clock")
for wire in top.wires_.values():
    if wire.port_output and any(key in gates for key in net(ys.SigSpec(wire))):
        fail(f"gated clock reaches output port {public(name(wire))}")

idle_gates = sorted(public(name(gates[clock])) for clock, count in gated_count.items() if count == 0)
for gate in list(gates.values()):
    top.remove(gate)

# MACROS AS PORTS
# Each macro input becomes an output of the same name, so that the proof
# compares it, and each macro output becomes a shared input.
macros = set(job["macros"])
cut = []
for cell in list(top.cells_.values()):
    if public(cell.type.str()) not in macros:
        continue
    definition = design.module(cell.type)
    for port, signal in cell.connections().items():
        pin = definition.wire(port)
        wire = top.addWire(ys.IdString(f"\\{public(name(cell))}.{public(port.str())}"), signal.size())
        if pin.port_output:
            wire.port_input = True
            top.connect(signal, ys.SigSpec(wire))
        else:
            wire.port_output = True
            top.connect(ys.SigSpec(wire), signal)
    cut.append(cell)
for cell in cut:
    top.remove(cell)
top.fixup_ports()

left = sorted({cell.type.str() for cell in top.cells_.values() if not cell.type.str().startswith("$")})
if left:
    fail("cells of unknown function left: " + ", ".join(left))

# REGISTERS
# A register is named by its own net, and its clock by the top port that
# drives it.
clock_ports = {}
for wire in top.wires_.values():
    if wire.port_input:
        for bit in ys.SigSpec(wire).bits():
            clock_ports[find(bit_key(bit))] = public(wire.name.str())

registers = {}
named = set()
for cell in top.cells_.values():
    if not cell.is_builtin_ff():
        continue
    edge = "pos" if cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool() else "neg"
    clocks = [clock_ports.get(key, key[0]) for key in net(cell.getPort(ys.IdString("\\CLK")))]
    for bit in cell.getPort(ys.IdString("\\Q")).bits():
        if bit.wire is None or not bit.wire.name.isPublic():
            fail(f"flop {public(name(cell))} drives an unnamed net")
        key = f"{public(bit.wire.name.str())}[{bit.offset}]" if bit.wire.width > 1 else public(bit.wire.name.str())
        registers[key] = f"{edge}edge {' '.join(clocks)}"
        named.add(bit.wire.name.str())

# Only register outputs and ports keep their names, so that equiv_make pairs
# exactly these points and a renamed or rewritten internal net is no failure.
run("async2sync")
run("dffunmap")
run("opt_clean")
top = design.top_module()

for wire in list(top.wires_.values()):
    label = wire.name.str()
    if wire.name.isPublic() and label not in named and not wire.port_input and not wire.port_output:
        top.rename(wire, ys.IdString("$equiv_net" + label))

for module in list(design.modules_.values()):
    if module.name.str() != top.name.str():
        design.remove(module)
run("check -assert")

with open(job["registers"], "w") as channel:
    json.dump({"registers": registers, "gates": len(gates), "gated_flops": gated_flops,
               "idle_gates": idle_gates,
               "inputs": sorted(public(wire.name.str()) for wire in top.wires_.values() if wire.port_input),
               "outputs": sorted(public(wire.name.str()) for wire in top.wires_.values() if wire.port_output)},
              channel, indent=1, sort_keys=True)
run(f"write_rtlil {job['rtlil']}")
