import argparse
import re
import sys

# The kit's SRAM abstracts give each input pin's gate area and, as
# ANTENNAMAXAREACAR, the cumulative ratio that the SRAM's own wiring already
# holds on that layer. check_antennas leaves that ratio out, so a routed net
# that it passes at 200 can reach 281 in the kit's deck (run 27). This copy
# scales each gate area by (1 - CAR / limit), so that the routed ratio that
# check_antennas computes reaches the limit exactly where routed plus internal
# ratio does.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--limit", type=float, default=200.0, help="cumulative ratio limit of the kit's metal layers")
args = parser.parse_args()

lines = open(args.source).read().split("\n")
output = []
pin = None
ratios = {}
scaled = 0
smallest = 1.0
for index, line in enumerate(lines):
    start = re.match(r"\s*PIN\s+(\S+)", line)
    if start:
        pin = start.group(1)
        ratios = {}
        # The ratio lines follow the gate areas, so each pin's block is read ahead.
        for ahead in lines[index + 1:]:
            if re.match(r"\s*END\s+" + re.escape(pin) + r"\s*$", ahead):
                break
            car = re.match(r"\s*ANTENNAMAXAREACAR\s+([\d.eE+-]+)\s+LAYER\s+(\S+)\s*;", ahead)
            if car:
                ratios[car.group(2)] = float(car.group(1))
    gate = re.match(r"(\s*)ANTENNAGATEAREA\s+([\d.eE+-]+)\s+LAYER\s+(\S+)\s*;\s*$", line)
    if gate and pin is not None:
        ratio = ratios.get(gate.group(3), 0.0)
        if ratio >= args.limit:
            sys.exit(f"SRAM ANTENNA LEF FAIL: {pin} holds a ratio of {ratio} on {gate.group(3)} already")
        factor = 1.0 - ratio / args.limit
        smallest = min(smallest, factor)
        line = f"{gate.group(1)}ANTENNAGATEAREA {float(gate.group(2)) * factor:.6f} LAYER {gate.group(3)} ;"
        scaled += 1
    elif "ANTENNAGATEAREA" in line:
        sys.exit(f"SRAM ANTENNA LEF FAIL: unread line {index + 1} of {args.source}: {line.strip()}")
    output.append(line)

if not scaled:
    sys.exit(f"SRAM ANTENNA LEF FAIL: no ANTENNAGATEAREA in {args.source}")
with open(args.target, "w") as target:
    target.write("\n".join(output))
print(f"{args.target}: {scaled} gate areas scaled, the smallest factor {smallest:.3f}")
