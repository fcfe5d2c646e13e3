#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import Netlist, plain


def fail(message):
    sys.exit(f"netlist_faults: {message}")


# SCAN CHAIN CUT
# The cut is made in the middle of the chain, at the scan data input of the
# flop reached by walking back from the last flop named in the report.
def read_chain(report, index):
    for line in open(report):
        fields = line.split()
        if fields and not fields[0].startswith("#") and fields[0] == "chain" and int(fields[1]) == index:
            return int(fields[3]), plain(fields[5])
    fail(f"chain {index} is not in {report}")


def cut_chain(args):
    netlist = Netlist(args.netlist)
    length, last = read_chain(args.chains, args.chain)
    if not netlist.is_scan_flop(last):
        fail(f"last flop {last} of chain {args.chain} is not a scan flop of the netlist")

    flop = last
    for _ in range(length // 2):
        source = netlist.source_flop(netlist.instances[flop][1]["SCD"])
        if source is None:
            break
        flop = source

    _, pins, (start, end) = netlist.instances[flop]
    text = netlist.text
    statement = re.sub(r"\s*\.SCD\([^()]*\),?", "", text[start:end])
    statement = statement.replace(",\n);", "\n);").replace(",);", ");")
    with open(args.out, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print(f"netlist_faults: chain {args.chain} cut at the scan input of {flop} (net {pins['SCD']})")


# UNKNOWN CONTROL OUTPUT
# The port is moved to a flop that has no reset and holds its own value, so it
# stays unknown for the whole simulation.
def unknown_output(args):
    netlist = Netlist(args.netlist)
    text = netlist.text
    port = args.port
    if netlist.driven.get(port, (None,))[0] is None:
        fail(f"no cell drives {port}")
    name, pin = netlist.driven[port]
    _, _, (start, end) = netlist.instances[name]

    statement = text[start:end].replace(f".{pin}({port})", f".{pin}(fault_{port}_free)")
    hold = (
        f" sg13g2_tiehi fault_{port}_tie (.L_HI(fault_{port}_high));\n"
        f" sg13g2_dfrbpq_1 fault_{port}_hold (.CLK({args.clock}),\n"
        f"    .D({port}),\n"
        f"    .Q({port}),\n"
        f"    .RESET_B(fault_{port}_high));"
    )
    wires = f" wire fault_{port}_free;\n wire fault_{port}_high;\n"

    text = text[:start] + statement + "\n" + hold + text[end:]
    declarations = text.index("\n wire ")
    text = text[:declarations + 1] + wires + text[declarations + 1:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"netlist_faults: {port} driven by fault_{port}_hold, a flop without reset on {args.clock}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cut = commands.add_parser("cut-chain")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chains", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--out", required=True)
    cut.set_defaults(run=cut_chain)

    unknown = commands.add_parser("unknown-output")
    unknown.add_argument("--netlist", required=True)
    unknown.add_argument("--port", required=True)
    unknown.add_argument("--clock", required=True)
    unknown.add_argument("--out", required=True)
    unknown.set_defaults(run=unknown_output)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
