import json
import os

from pyosys import libyosys as ys

with open(os.environ["EQUIV_JOB"]) as channel:
    job = json.load(channel)

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


# PAIRING
run(f"read_rtlil {job['reference_rtlil']}")
run(f"rename {job['top']} gold")
run(f"read_rtlil {job['working_rtlil']}")
run(f"rename {job['top']} gate")
run("equiv_make gold gate equiv")
run("hierarchy -top equiv")

# PROOF
run(f"equiv_simple -seq {job['seq']}")
run(f"equiv_induct -seq {job['seq']}")
run(f"tee -o {job['status']} equiv_status")

# POINTS
# A proven $equiv cell has its B input set to its A input.
points = {}
for cell in design.top_module().cells_.values():
    if cell.type.str() != "$equiv":
        continue
    output = cell.getPort(ys.IdString("\\Y")).bits()[0]
    if output.wire is None:
        raise SystemExit(f"$equiv cell {cell.name.str()} drives no net")
    label = output.wire.name.str().removeprefix("\\")
    if output.wire.width > 1:
        label += f"[{output.offset}]"
    gold = cell.getPort(ys.IdString("\\A")).bits()[0]
    gate = cell.getPort(ys.IdString("\\B")).bits()[0]
    same = (gold.wire is None and gate.wire is None and gold.data == gate.data) or \
        (gold.wire is not None and gate.wire is not None and gold.wire.name.str() == gate.wire.name.str()
         and gold.offset == gate.offset)
    points[label] = same

with open(job["points"], "w") as channel:
    json.dump(points, channel, indent=1, sort_keys=True)
