#!/usr/bin/env python3

import argparse
import re
import sys

# Icarus evaluates a zero-delay clock tree over several delta cycles, so a flop
# behind a buffer could see the new Q of its neighbour on the same edge. A
# 100 ps output delay (the models use 1ns/10ps) keeps every capture on the old
# value. The clock gates keep zero delay so gated and free clocks stay aligned.
Q_DELAY = "#(0.1)"

MODULE = re.compile(r"^module (\w+)\b.*?^endmodule", re.S | re.M)
STATE = re.compile(r"\bihp_(dff|latch)\w*\s*\(")
OUTPUT = re.compile(r"^(\s*)(buf|not)\s*\((Q|Q_N),", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    delayed = []
    missed = []

    def edit(match):
        body = match.group(0)
        if not STATE.search(body):
            return body
        body, count = OUTPUT.subn(lambda m: f"{m.group(1)}{m.group(2)} {Q_DELAY} ({m.group(3)},", body)
        if count:
            delayed.append(match.group(1))
        elif "lgcp" not in match.group(1):
            missed.append(match.group(1))
        return body

    text = MODULE.sub(edit, text)

    if missed or not delayed:
        sys.exit(f"cell_models: no output delay placed in {', '.join(missed) or 'any module'}")

    with open(args.target, "w") as out:
        out.write(text)
    print(f"cell_models: {len(delayed)} sequential cells given a {Q_DELAY} output delay")


if __name__ == "__main__":
    main()
