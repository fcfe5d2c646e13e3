import argparse
import json
import re
import sys
from collections import defaultdict

MIN_BITS = 8
DUT_SCOPE = "gcr_tb.dut"
CORE_CLOCK = "clk"
GATE_CELL = "sg13g2_slgcp_1"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
DRIVER = re.compile(r"^\$driver\$(.+?)(\[(\d+(?::\d+)?)\])?$")
UNIT_ORDER = ["u_ingress", "u_packer", "u_pool", "u_write_path", "u_page_buffer", "u_descriptor_table",
              "u_arbiter", "u_transfer", "u_read_mux", "u_record_queue", "u_regs", "u_ahb_slave", "top"]


class InputError(Exception):
    pass


def load_json(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    modules = data.get("modules", {})
    if "gcr_top" not in modules:
        raise InputError(f"{path}: no gcr_top module")
    return modules["gcr_top"]


def unit_of(instance):
    for part in instance.split("."):
        if part.startswith("u_"):
            return part if part in UNIT_ORDER else "top"
    return "top"


# RTL REGISTERS
def read_banks(drivers_path, enables_path):
    drivers = load_json(drivers_path)
    enables = load_json(enables_path)

    # Each driver cell is one variable, or one array element written on its own.
    elements = defaultdict(dict)
    for name, cell in drivers["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            if "ff" in cell["type"] or "latch" in cell["type"] or "mem" in cell["type"]:
                raise InputError(f"{drivers_path}: storage cell {name} of type {cell['type']} is not handled")
            continue
        match = DRIVER.match(name)
        if not match:
            raise InputError(f"{drivers_path}: register cell {name} has no variable name")
        variable, index = match.group(1), match.group(3)
        net = drivers["netnames"].get(variable)
        if net is None:
            raise InputError(f"{drivers_path}: no net for register {variable}")
        position = {bit: offset for offset, bit in enumerate(net["bits"])}
        try:
            offsets = [position[bit] for bit in cell["connections"]["Q"]]
        except KeyError:
            raise InputError(f"{drivers_path}: {name} drives bits outside {variable}")
        elements[variable][index] = offsets

    # LOAD CONDITIONS AND CLOCKS
    bit_load = {}
    for name, cell in enables["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        condition = []
        for port in ("EN", "SRST", "CE"):
            if port in connections:
                polarity = parameters.get(f"{port}_POLARITY", "1")
                condition.append((port, tuple(connections[port]), int(polarity, 2) & 1))
        for bit in connections["Q"]:
            bit_load[bit] = (tuple(condition), connections["CLK"][0])

    gates = {}
    for name, cell in enables["cells"].items():
        if cell["type"] == GATE_CELL:
            instance = name.rsplit(".", 1)[0]
            gates[cell["connections"]["GCLK"][0]] = instance
    clock_names = {port["bits"][0]: name for name, port in enables["ports"].items()
                   if port["direction"] == "input" and len(port["bits"]) == 1}

    banks = []
    dropped = 0
    for variable, parts in elements.items():
        net = enables["netnames"].get(variable)
        if net is None:
            dropped += 1
            continue
        loads = {}
        for index, offsets in parts.items():
            found = [bit_load.get(net["bits"][offset]) for offset in offsets]
            loads[index] = (offsets, set(load for load in found if load is not None))

        # Elements share one bank unless their load conditions differ.
        conditions = {frozenset(condition for condition, _ in found) for _, found in loads.values()}
        if None in parts or len(conditions) == 1:
            groups = [(None, sorted(offset for offsets, _ in loads.values() for offset in offsets),
                       set().union(*(found for _, found in loads.values())))]
        else:
            groups = [(index, offsets, found) for index, (offsets, found) in loads.items()]

        instance, register = variable.rsplit(".", 1) if "." in variable else ("", variable)
        for index, offsets, found in groups:
            if not found:
                dropped += 1
                continue
            clocks = sorted({gates.get(clock, clock_names.get(clock, "unknown")) for _, clock in found})
            gated = sorted(clock for clock in clocks if clock in gates.values())
            enabled = all(any(port in ("EN", "CE") for port, _, _ in condition) for condition, _ in found)
            banks.append({
                "unit": unit_of(instance),
                "instance": instance or "top",
                "register": register if index is None else f"{register}[{index}]",
                "variable": variable,
                "offsets": offsets,
                "bits": len(offsets),
                "clock": ", ".join(clocks),
                "gate": ", ".join(gated),
                "enable": "yes" if enabled else "no",
            })
    return banks, sorted(gates.values()), dropped


# VCD
def read_activity(vcd_path, banks, gates):
    wanted = defaultdict(list)
    for bank in banks:
        wanted[f"{DUT_SCOPE}.{bank['variable']}"].append(bank)
    gate_signals = {f"{DUT_SCOPE}.{gate}.enable": gate for gate in gates}
    clock_signal = f"{DUT_SCOPE}.{CORE_CLOCK}"

    codes = defaultdict(list)
    widths = {}
    gate_codes = {}
    clock_code = None
    declared = set()
    scope = []
    try:
        handle = open(vcd_path)
    except OSError as error:
        raise InputError(f"{vcd_path}: {error}")

    with handle:
        # HEADER
        line_number = 0
        for line in handle:
            line_number += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if len(words) < 6 or words[-1] != "$end":
                    raise InputError(f"{vcd_path}:{line_number}: unparsed declaration")
                name = ".".join(scope + [words[4]])
                code = words[3]
                declared.add(code)
                if name in wanted:
                    widths[code] = int(words[2])
                    codes[code].extend(wanted[name])
                if name in gate_signals:
                    gate_codes[code] = gate_signals[name]
                if name == clock_signal:
                    clock_code = code
            elif words[0] == "$enddefinitions":
                break
        else:
            raise InputError(f"{vcd_path}: no end of definitions")
        if clock_code is None:
            raise InputError(f"{vcd_path}: no {clock_signal}")
        traced = {id(bank) for group in codes.values() for bank in group}
        missing = [bank["variable"] for bank in banks if id(bank) not in traced]
        if missing:
            raise InputError(f"{vcd_path}: registers not traced: {', '.join(sorted(set(missing))[:5])}")
        if len(gate_codes) != len(gates):
            raise InputError(f"{vcd_path}: {len(gates) - len(gate_codes)} gate enables not traced")

        # VALUE CHANGES
        values = {}
        sampled = {}             # register values at the last rising edge
        before = {}              # values at the start of the current time step
        changed = set()
        loads = defaultdict(int)
        enable_high = defaultdict(int)
        cycles = 0
        clock_rose = False
        ended = False

        def close_step():
            nonlocal cycles
            if not clock_rose:
                return
            cycles += 1
            for code, gate in gate_codes.items():
                if before.get(code, values.get(code, "x")) == "1":
                    enable_high[gate] += 1
            for code in changed:
                new = values[code].rjust(widths[code], "0")
                old = sampled.get(code)
                sampled[code] = new
                if old is None:
                    continue
                for bank in codes[code]:
                    width = widths[code]
                    if any(new[width - 1 - offset] != old[width - 1 - offset] for offset in bank["offsets"]):
                        loads[id(bank)] += 1
            changed.clear()

        for line in handle:
            line_number += 1
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                close_step()
                clock_rose = False
                before.clear()
                ended = True
                continue
            if head in "01xzXZ":
                value, code = head.lower(), line[1:]
            elif head in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    raise InputError(f"{vcd_path}:{line_number}: unparsed value change")
                value, code = parts[0].lower(), parts[1]
            elif head in "rR" or line.startswith("$"):
                continue
            else:
                raise InputError(f"{vcd_path}:{line_number}: unparsed line")
            if code not in declared:
                raise InputError(f"{vcd_path}:{line_number}: value change of an undeclared signal")
            if code == clock_code:
                clock_rose = clock_rose or (values.get(code) != "1" and value == "1")
            if code in gate_codes and code not in before:
                before[code] = values.get(code, "x")
            values[code] = value
            if code in codes:
                changed.add(code)
        close_step()
        if not ended or cycles == 0:
            raise InputError(f"{vcd_path}: no clock edges")
    return cycles, loads, enable_high


# TABLES
def unit_rank(unit):
    return UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def write_outputs(args, banks, gates, cycles, loads, enable_high):
    rows = [bank for bank in banks if bank["bits"] >= MIN_BITS]
    rows.sort(key=lambda bank: (unit_rank(bank["unit"]), natural(bank["instance"]), natural(bank["register"])))
    generator = "scripts/bank_activity.py (make bank-activity)"

    with open(args.tsv, "w") as out:
        out.write(f"# Generated by {generator} from the workload run of release {args.release}'s RTL.\n")
        out.write("kind\tunit\tinstance\tregister\tbits\tclock\tgated\tload_enable\tloads\tcycles\tactivity\n")
        for bank in rows:
            count = loads[id(bank)]
            out.write(f"bank\t{bank['unit']}\t{bank['instance']}\t{bank['register']}\t{bank['bits']}\t"
                      f"{bank['clock']}\t{'yes' if bank['gate'] else 'no'}\t{bank['enable']}\t{count}\t{cycles}\t"
                      f"{count / cycles:.6f}\n")
        for gate in gates:
            count = enable_high[gate]
            out.write(f"gate\t{unit_of(gate)}\t{gate}\tenable\t1\t{CORE_CLOCK}\t\t\t{count}\t{cycles}\t"
                      f"{count / cycles:.6f}\n")

    lines = [f".. Generated by {generator} from the workload run of release {args.release}'s RTL.", ""]
    lines += [f".. list-table:: Register banks of {MIN_BITS} bits or more and their load activity, "
              f"release {args.release}, workload test ({cycles:,} clk cycles)",
              "   :header-rows: 1", "",
              "   * - Unit", "     - Instance", "     - Register", "     - Bits", "     - Clock",
              "     - Gated", "     - Load enable", "     - Loads", "     - Activity"]
    for bank in rows:
        count = loads[id(bank)]
        lines += [f"   * - {bank['unit']}", f"     - {bank['instance']}", f"     - ``{bank['register']}``",
                  f"     - {bank['bits']}", f"     - {bank['clock']}", f"     - {'yes' if bank['gate'] else 'no'}",
                  f"     - {bank['enable']}",
                  f"     - {count:,}", f"     - {100.0 * count / cycles:.2f}%"]
    if gates:
        lines += ["", f".. list-table:: Clock gates and their enable activity, release {args.release}, "
                  f"workload test ({cycles:,} clk cycles)", "   :header-rows: 1", "",
                  "   * - Unit", "     - Gate", "     - Cycles enabled", "     - Enable high"]
        for gate in sorted(gates, key=lambda gate: (unit_rank(unit_of(gate)), natural(gate))):
            count = enable_high[gate]
            lines += [f"   * - {unit_of(gate)}", f"     - {gate}", f"     - {count:,}",
                      f"     - {100.0 * count / cycles:.2f}%"]
    with open(args.rst, "w") as out:
        out.write("\n".join(lines) + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drivers", required=True)
    parser.add_argument("--enables", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        banks, gates, dropped = read_banks(args.drivers, args.enables)
        if not banks:
            raise InputError(f"{args.drivers}: no registers")
        cycles, loads, enable_high = read_activity(args.vcd, banks, gates)
    except InputError as error:
        print(f"bank_activity: {error}", file=sys.stderr)
        return 1

    rows = write_outputs(args, banks, gates, cycles, loads, enable_high)
    print(f"{len(banks)} registers, {len(rows)} banks of {MIN_BITS} bits or more, {len(gates)} clock gates, "
          f"{dropped} removed as constant or unused, {cycles} clk cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
