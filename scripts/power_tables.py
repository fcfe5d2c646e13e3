import argparse
import json
import math
import os
import sys
from collections import defaultdict

PARTS = [
    ("power_mw", "Total"),
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macros (SRAMs)"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
]
UNITS = [
    ("u_record_queue", "Record queue (u_record_queue)"),
    ("u_packer", "Packers (gen_stream[N].u_packer, summed)"),
    ("u_pool", "Pool (u_pool)"),
    ("u_ingress", "Ingress (u_ingress)"),
    ("u_arbiter", "Arbiter (u_arbiter)"),
    ("u_regs", "Registers block (u_regs)"),
    ("u_page_buffer", "Page buffers (gen_buffer[N].u_page_buffer, summed)"),
    ("u_read_mux", "Read multiplexer (u_read_mux)"),
    ("u_transfer", "Transfer (u_transfer)"),
    ("u_write_path", "Write path (u_write_path)"),
    ("u_descriptor_table", "Descriptor table (u_descriptor_table)"),
    ("u_ahb_slave", "AHB slave (u_ahb_slave)"),
    ("top", "Top level and reset synchronizers"),
]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNIT_HEADER = ["instance", "master", "kind", "unit", "assigned_by"]
KINDS = {"register", "sram", "gate", "tree", "clock_diode", "logic", "physical"}
SUM_TOLERANCE = 1e-6             # relative, between the sum of the instances and the report


class InputError(Exception):
    pass


def read_tsv(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}:1: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        rows.append((number, fields))
    return rows


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: {error}")
    values = {}
    for key, _ in PARTS:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: figure {key} is missing or not a number")
        values[key] = float(value)
    return values


def read_instances(path):
    power = {}
    for number, fields in read_tsv(path, INSTANCE_HEADER):
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed power value")
        if not all(math.isfinite(value) for value in values):
            raise InputError(f"{path}:{number}: power value is not finite")
        name = fields[0].replace("\\", "")
        if name in power:
            raise InputError(f"{path}:{number}: {name} listed twice")
        power[name] = (fields[1], values)
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_units(path):
    units = {}
    for number, fields in read_tsv(path, UNIT_HEADER):
        if fields[2] not in KINDS:
            raise InputError(f"{path}:{number}: unknown kind {fields[2]}")
        units[fields[0]] = fields
    return units


def number(value, digits):
    text = f"{value:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


class Sum:
    def __init__(self):
        self.cells = 0
        self.watts = [0.0, 0.0, 0.0, 0.0]

    def add(self, values):
        self.cells += 1
        self.watts = [total + value for total, value in zip(self.watts, values)]

    def mw(self, index=3):
        return 1e3 * self.watts[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    figures = read_figures(os.path.join(args.signoff, "report.json"))
    power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    units = read_units(args.units)
    missing = sorted(set(power) ^ set(units))
    if missing:
        raise InputError(f"{len(missing)} instances differ between the power table and the database, "
                         f"for example {missing[0]}")

    # GROUPS
    groups = defaultdict(Sum)
    by_unit = defaultdict(Sum)
    registers_by_unit = defaultdict(Sum)
    everything = Sum()
    for name, (cell, values) in power.items():
        _, master, kind, unit, _ = units[name]
        if master != cell:
            raise InputError(f"{name}: cell {cell} in the power table, {master} in the database")
        everything.add(values)
        if kind in ("tree", "clock_diode", "gate", "sram", "register"):
            groups[kind].add(values)
            if kind == "register":
                registers_by_unit[unit].add(values)
        elif kind == "physical" and not unit:
            groups["filler"].add(values)
        elif unit:
            by_unit[unit].add(values)
        else:
            groups["unassigned"].add(values)
    known = {key for key, _ in UNITS}
    for table in (by_unit, registers_by_unit):
        for unit in [unit for unit in table if unit not in known]:
            for index in range(4):
                table["top"].watts[index] += table[unit].watts[index]
            table["top"].cells += table[unit].cells
            del table[unit]

    total = figures["power_mw"]
    if abs(everything.mw() - total) > SUM_TOLERANCE * total:
        raise InputError(f"instances sum to {everything.mw():.6f} mW, the report gives {total:.6f} mW")

    group_rows = [("Clock tree buffers and inverters", groups["tree"]),
                  ("Antenna diodes on clock nets", groups["clock_diode"]),
                  ("Clock gates (sg13g2_slgcp_1)", groups["gate"]),
                  ("Registers (flip-flops)", groups["register"]),
                  ("SRAMs (RM_IHPSG13_*)", groups["sram"])]
    group_rows += [(f"Logic, {label}", by_unit[key]) for key, label in UNITS]
    group_rows += [("Logic not assigned to a unit", groups["unassigned"]),
                   ("Filler cells", groups["filler"])]
    checks = [
        ("Clock network (report)", figures["clock_power_mw"],
         groups["tree"].mw() + groups["clock_diode"].mw() + groups["gate"].mw()),
        ("Sequential (report)", figures["sequential_power_mw"], groups["register"].mw()),
        ("Macros (report)", figures["macro_power_mw"], groups["sram"].mw()),
        ("Combinational (report)", figures["combinational_power_mw"],
         sum(by_unit[key].mw() for key, _ in UNITS) + groups["unassigned"].mw() + groups["filler"].mw()),
    ]

    # TSV
    generator = "scripts/power_tables.py (make power-tables)"
    with open(args.tsv, "w") as out:
        out.write(f"# Generated by {generator} from the sign-off output of release {args.release}.\n")
        out.write("table\trow\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
        for key, label in PARTS:
            out.write(f"part\t{label}\t\t\t\t\t{figures[key]:.4f}\t{100.0 * figures[key] / total:.2f}\n")
        rows = [("group", label, group) for label, group in group_rows]
        rows += [("registers", label, registers_by_unit[key]) for key, label in UNITS]
        for name, label, group in rows:
            watts = "\t".join(number(group.mw(index), 4) for index in range(4))
            out.write(f"{name}\t{label}\t{group.cells}\t{watts}\t{100.0 * group.mw() / total:.2f}\n")
        for label, reported, summed in checks:
            out.write(f"check\t{label}\t\t\t\t\t{summed:.4f}\t{reported:.4f}\n")

    # RST
    def table(title, header, rows, widths=None):
        lines = [f".. list-table:: {title}", "   :header-rows: 1"]
        if widths:
            lines.append(f"   :widths: {widths}")
        lines.append("")
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        return lines + [""]

    def columns(label, group):
        return [label, f"{group.cells:,}", number(group.mw(0), 2), number(group.mw(1), 2), number(group.mw(2), 3),
                number(group.mw(), 2), f"{100.0 * group.mw() / total:.1f}%"]

    tree = groups["tree"]
    lines = [f".. Generated by {generator} from the sign-off output of release {args.release}.", ""]
    part_rows = [[label, number(figures[key], 3 if key == "leakage_power_mw" else 2),
                  f"{100.0 * figures[key] / total:.1f}%"] for key, label in PARTS]
    lines += table(f"Power by part, release {args.release}, workload test, typical corner",
                   ["Part", "Power (mW)", "Share"], part_rows)
    lines += table(f"Power by group, release {args.release}, workload test, typical corner",
                   ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"],
                   [columns(label, group) for label, group in group_rows] + [columns("Total", everything)])
    lines += table(f"Register power by unit, release {args.release}",
                   ["Unit", "Registers", "Total (mW)", "Share"],
                   [[label, f"{registers_by_unit[key].cells:,}", number(registers_by_unit[key].mw(), 2),
                     f"{100.0 * registers_by_unit[key].mw() / total:.1f}%"] for key, label in UNITS])
    with open(args.rst, "w") as out:
        out.write("\n".join(lines))

    left = groups["unassigned"]
    print(f"power_tables: {everything.cells} instances, {everything.mw():.4f} mW against {total:.4f} mW reported")
    print(f"power_tables: clock tree {tree.cells} cells, {tree.mw():.4f} mW")
    print(f"power_tables: {left.cells} cells, {left.mw():.6f} mW not assigned to a unit")
    for label, reported, summed in checks:
        print(f"power_tables: {label} {reported:.4f} mW, groups {summed:.4f} mW")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_tables: {error}", file=sys.stderr)
        sys.exit(1)
