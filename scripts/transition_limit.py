import argparse
import re
import sys

import numpy


def block(text, start):
    """Text of the brace block that opens at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError(f"unclosed block at offset {start}")


def numbers(pattern, text):
    match = re.search(pattern + r'\s*\(\s*"([^"]+)"', text)
    if match is None:
        raise ValueError(f"no {pattern} in a transition table")
    return [float(value) for value in match.group(1).split(",")]


def load_at_limit(table, limit):
    index_1 = numbers("index_1", table)
    index_2 = numbers("index_2", table)
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]+)"', table.split("values", 1)[1])]
    values = numpy.array(rows)
    if values.shape != (len(index_1), len(index_2)):
        raise ValueError(f"table of shape {values.shape} for {len(index_1)} x {len(index_2)} indices")
    column = [numpy.interp(limit, index_1, values[:, load]) for load in range(len(index_2))]
    if column[-1] < limit:
        return float("inf")
    return float(numpy.interp(limit, column, index_2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--limit", type=float, default=0.85)
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()
    text = open(args.liberty).read()
    found = []
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        cell_text = block(text, cell.end() - 1)
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', cell_text):
            pin_text = block(cell_text, pin.end() - 1)
            if not re.search(r'direction\s*:\s*"?output', pin_text):
                continue
            capacitance = re.search(r"max_capacitance\s*:\s*([\d.]+)", pin_text)
            tables = list(re.finditer(r"(?:rise|fall)_transition\s*\(\s*\w+\s*\)\s*\{", pin_text))
            if capacitance is None or not tables:
                continue
            load = min(load_at_limit(block(pin_text, table.end() - 1), args.limit) for table in tables)
            found.append((load / float(capacitance.group(1)), cell.group(1), pin.group(1), load,
                          float(capacitance.group(1))))
    if not found:
        sys.exit("TRANSITION LIMIT FAIL: no output pin with max_capacitance and transition tables")
    found.sort(reverse=True)
    for share, cell, pin, load, capacitance in found[:args.top]:
        print(f"{cell}/{pin}: {load:.3f} pF at {args.limit} ns, {share:.0%} of max_capacitance {capacitance:.3f} pF")
    print(f"{len(found)} output pins; the largest share is {found[0][0]:.0%}")


if __name__ == "__main__":
    main()
