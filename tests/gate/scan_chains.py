#!/usr/bin/env python3

import argparse
import sys

from netlist import Netlist, plain

# Chains 0 to 7 hold the core registers and chain 8 the fabric registers.
CLOCKS = ["clk"] * 8 + ["hclk"]


def read_report(path):
    chains = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            keyword, index, clock, length, first, last = fields
            index = int(index)
            length = int(length)
        except ValueError:
            problems.append(f"line {number} not understood: {line.strip()}")
            continue
        if keyword != "chain" or not 0 <= index < len(CLOCKS) or length < 1:
            problems.append(f"line {number} not understood: {line.strip()}")
        elif index in chains:
            problems.append(f"line {number} repeats chain {index}")
        elif clock != CLOCKS[index]:
            problems.append(f"line {number} puts chain {index} on {clock}, not {CLOCKS[index]}")
        else:
            chains[index] = (clock, length, plain(first), plain(last))
    for index in range(len(CLOCKS)):
        if index not in chains:
            problems.append(f"chain {index} is missing")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    try:
        chains, problems = read_report(args.report)
        netlist = Netlist(args.netlist)
    except OSError as error:
        sys.exit(f"scan_chains: {error}")
    for problem in problems:
        print(f"scan_chains: {problem}")
    if problems:
        sys.exit(1)

    # Ends of each chain as the netlist connects them
    plusargs = []
    for index, (clock, length, first, last) in sorted(chains.items()):
        starts = netlist.scan_loads(f"scan_in[{index}]")
        ends = netlist.source_flop(f"scan_out[{index}]")
        ends_match = starts == {first} and ends == last
        if not ends_match:
            print(f"scan_chains: chain {index} reported from {first} to {last}, "
                  f"netlist has scan_in[{index}] at {' '.join(sorted(starts)) or 'no flop'} "
                  f"and scan_out[{index}] from {ends or 'no flop'}")
        plusargs += [f"+length{index}={length}", f"+clock{index}={clock}", f"+ends{index}={int(ends_match)}"]

    with open(args.plusargs, "w") as out:
        out.write(" ".join(plusargs) + "\n")
    chained = sum(length for _, length, _, _ in chains.values())
    scan_cells = sum(1 for cell, _, _ in netlist.instances.values() if cell.startswith("sg13g2_sdf"))
    print(f"scan_chains: {len(chains)} chains of {chained} flops read, the netlist has {scan_cells} scan flops")


if __name__ == "__main__":
    main()
