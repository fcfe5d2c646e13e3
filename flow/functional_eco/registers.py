import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="elaborated RTLIL of the released RTL")
parser.add_argument("--patched", required=True, help="elaborated RTLIL of the patched RTL")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# REGISTER EQUIVALENCE
# Macros are cut out and their outputs become free inputs of the same name on
# both sides. The SAT models step every flop at once, so a changed clock-gate
# enable shows as an unproven enable wire, not as a register.
prepare = "hierarchy -top gcr_top; proc; memory; flatten; async2sync; delete t:RM_* t:sg13g2_slgcp_1; " \
          "setundef -undriven -expose; opt_clean"
status = args.out + ".status"
script = (
    f"read_rtlil {args.released}; {prepare}; rename gcr_top gold; design -stash gold; "
    f"read_rtlil {args.patched}; {prepare}; rename gcr_top gate; design -stash gate; "
    "design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; "
    "equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; "
    f"tee -o {status} equiv_status")
run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if run.returncode != 0:
    sys.exit("registers: yosys failed:\n" + run.stdout[-2000:] + run.stderr[-2000:])

# UNPROVEN POINTS
with open(status) as channel:
    lines = channel.read().splitlines()
summary = [line for line in lines if re.search(r"Of those cells \d+ are proven and \d+ are unproven", line)]
if len(summary) != 1:
    sys.exit("registers: no summary line in " + status)
unproven_count = int(re.search(r"and (\d+) are unproven", summary[0]).group(1))
points = []
for line in lines:
    if "Unproven $equiv" not in line:
        continue
    match = re.search(r"\\(\S+)_gold \[(\d+)\] \\\S+_gate \[\d+\]$", line) or re.search(r"\\(\S+)_gold \\\S+_gate$", line)
    if match is None:
        sys.exit("registers: unparsed line: " + line)
    points.append(f"{match.group(1)}[{match.group(2)}]" if match.lastindex == 2 else match.group(1))
if len(points) != unproven_count:
    sys.exit(f"registers: {unproven_count} unproven points, {len(points)} read")
if not points:
    sys.exit("registers: the patch changes no register")

# REGISTERS OF THE NEW NETLIST
# Yosys names a flop after its register bit and appends the flop type.
with open(args.netlist) as channel:
    flops = set(re.findall(r"^\s*sg13g2_\w+ \\(\S+?)\$_\w+\s", channel.read(), re.M))
registers = sorted(point for point in points if point in flops)
for point in sorted(set(points) - set(registers)):
    print("registers: changed point that is no register of the new netlist: " + point)
with open(args.out, "w") as channel:
    channel.write("\n".join(registers) + "\n")
print(f"registers: {len(registers)} changed registers of {len(points)} unproven points")
