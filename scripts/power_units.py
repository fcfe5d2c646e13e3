import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

import odb

REGISTER_MASTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp")
CLOCK_PINS = {"register": re.compile(r"^(CLK|GATE|GATE_N)$"), "gate": re.compile(r"^CLK$"),
              "sram": re.compile(r"(^|_)CLK$")}


class InputError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def named_unit(name):
    parts = name.split(".")
    for part in parts[:-1]:
        if part.startswith("u_"):
            return part
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read_db aborts the process on a missing file, so look first.
    if not os.access(args.odb, os.R_OK):
        raise InputError(f"{args.odb}: cannot be read")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:
        raise InputError(f"{args.odb}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"{args.odb}: no block")
    block = chip.getBlock()

    # CONNECTIVITY
    kind = {}
    master_of = {}
    inputs = defaultdict(list)       # instance -> [(pin, net)]
    outputs = defaultdict(list)
    driver = {}                      # net -> instance
    loads = defaultdict(list)        # net -> [(instance, pin)]
    for inst in block.getInsts():
        name = clean(inst.getName())
        master = inst.getMaster()
        master_of[name] = master.getName()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net_name = clean(net.getName())
            pin = iterm.getMTerm().getName()
            if iterm.getIoType() == "OUTPUT":
                outputs[name].append((pin, net_name))
                driver[net_name] = name
            else:
                inputs[name].append((pin, net_name))
                loads[net_name].append((name, pin))
        if master.isBlock():
            kind[name] = "sram"
        elif GATE_MASTER.match(master.getName()):
            kind[name] = "gate"
        elif REGISTER_MASTER.match(master.getName()):
            kind[name] = "register"
        elif not any(mterm.getIoType() == "OUTPUT" and mterm.getSigType() not in ("POWER", "GROUND")
                     for mterm in master.getMTerms()):
            kind[name] = "physical"
        else:
            kind[name] = "logic"
    if not kind:
        raise InputError(f"{args.odb}: no instances")

    def repeater(name):
        return kind[name] == "logic" and len(inputs[name]) == 1 and len(outputs[name]) == 1

    def dummy_load(name):
        return kind[name] == "logic" and len(inputs[name]) == 1 and not outputs[name]

    # CLOCK NETWORK
    # Walk back from every clock pin through buffers and inverters, then take
    # in the dummy loads that hang on the nets found.
    clock_nets = set()
    queue = deque()
    for name, pins in inputs.items():
        pattern = CLOCK_PINS.get(kind[name])
        if pattern:
            queue.extend(net for pin, net in pins if pattern.search(pin))
    while queue:
        net = queue.popleft()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        source = driver.get(net)
        if source is not None and repeater(source):
            kind[source] = "tree"
            queue.append(inputs[source][0][1])
    queue.extend(clock_nets)
    while queue:
        net = queue.popleft()
        for name, _ in loads[net]:
            if repeater(name) or dummy_load(name):
                kind[name] = "tree"
                for _, output in outputs[name]:
                    if output not in clock_nets:
                        clock_nets.add(output)
                        queue.append(output)
            elif kind[name] == "physical":
                kind[name] = "clock_diode"

    # UNITS BY NAME
    unit = {}
    how = {}
    for name, role in kind.items():
        if role in ("register", "sram", "gate"):
            unit[name] = named_unit(name)
            how[name] = "name"

    def vote(candidates, neighbours):
        chosen = {}
        for name in candidates:
            counts = Counter(unit[other] for other in neighbours(name) if other in unit)
            if counts:
                best = max(counts.values())
                chosen[name] = min(label for label, count in counts.items() if count == best)
        return chosen

    def fanout(name):
        return [other for _, net in outputs[name] for other, _ in loads[net]]

    def fanin(name):
        return [driver[net] for _, net in inputs[name] if net in driver]

    # UNITS BY LOADS, THEN BY DRIVERS
    # Level by level, so that a cell takes the unit of its nearest register.
    for step, neighbours, backwards in (("load", fanout, fanin), ("driver", fanin, fanout)):
        frontier = set(unit)
        while frontier:
            candidates = {other for name in frontier for other in backwards(name)
                          if kind[other] == "logic" and other not in unit}
            chosen = vote(candidates, neighbours)
            for name, label in chosen.items():
                unit[name] = label
                how[name] = step
            frontier = set(chosen)

    # Antenna diodes follow the driver of their net.
    for name, role in kind.items():
        if role == "physical" and inputs[name]:
            net = inputs[name][0][1]
            source = driver.get(net)
            if source in unit:
                unit[name] = unit[source]
                how[name] = "net"
            else:
                chosen = vote([name], lambda _: [other for other, _ in loads[net]])
                if chosen:
                    unit[name] = chosen[name]
                    how[name] = "net"

    with open(args.out, "w") as out:
        out.write("instance\tmaster\tkind\tunit\tassigned_by\n")
        for name in sorted(kind):
            role = kind[name]
            label = "" if role in ("tree", "clock_diode") else unit.get(name, "")
            out.write(f"{name}\t{master_of[name]}\t{role}\t{label}\t{how.get(name, '') if label else ''}\n")

    counts = Counter(kind.values())
    left = sum(1 for name, role in kind.items()
               if (role == "logic" or (role == "physical" and inputs[name])) and name not in unit)
    summary = ", ".join(f"{count} {role}" for role, count in sorted(counts.items()))
    print(f"power_units: {len(kind)} instances, {summary}, {len(clock_nets)} clock nets, "
          f"{left} logic or physical cells without a unit")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_units: {error}", file=sys.stderr)
        sys.exit(1)
