"""The block's interface as a release hands it over: the pin table and the
LEF's pin part (the header, the macro's size and every PIN section, up to the
obstructions).

extract writes both from a views folder, with one comment line naming where
they come from. compare checks a views folder against such a reference, byte
for byte after that comment line, and fails on the first line that differs,
on a missing file and on a LEF without its obstruction section. self-test
changes one pin coordinate in a copy of the reference and fails unless
compare then finds it.
"""
import argparse
import pathlib
import sys
import tempfile

PIN_TABLE = "gcr_top_pins.csv"
LEF = "gcr_top.lef"
LEF_PINS = "gcr_top_pins.lef"
COMMENT = "# "


class InterfaceError(Exception):
    pass


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise InterfaceError(f"{path} is missing or empty")
    return path.read_text()


def lef_pin_part(text, path):
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        if line.strip() == "OBS":
            part = lines[:number]
            if not any(entry.lstrip().startswith("PIN ") for entry in part):
                raise InterfaceError(f"{path} has no PIN section ahead of OBS")
            return "".join(part)
    raise InterfaceError(f"{path} has no OBS section, so the pin part has no end")


def interface(views):
    views = pathlib.Path(views)
    return {
        PIN_TABLE: read_text(views / PIN_TABLE),
        LEF_PINS: lef_pin_part(read_text(views / LEF), views / LEF),
    }


def read_reference(reference, name):
    text = read_text(pathlib.Path(reference) / name)
    first, _, rest = text.partition("\n")
    if not first.startswith(COMMENT):
        raise InterfaceError(f"{reference}/{name} does not open with its source line")
    return rest


def first_difference(expected, actual):
    expected_lines = expected.splitlines(keepends=True)
    actual_lines = actual.splitlines(keepends=True)
    for number, (want, have) in enumerate(zip(expected_lines, actual_lines), start=1):
        if want != have:
            return f"line {number}: reference {want!r}, views {have!r}"
    return (f"reference has {len(expected_lines)} lines and {len(expected)} bytes, "
            f"views {len(actual_lines)} lines and {len(actual)} bytes")


def compare(views, reference):
    current = interface(views)
    failures = 0
    for name, text in current.items():
        expected = read_reference(reference, name)
        if expected == text:
            print(f"interface: {name} equal to the reference ({len(text)} bytes)")
        else:
            print(f"interface: {name} differs, {first_difference(expected, text)}")
            failures += 1
    return failures


def extract(views, out, source):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in interface(views).items():
        (out / name).write_text(f"{COMMENT}{source}\n{text}")
        print(f"interface: wrote {out / name}")


def self_test(views, reference):
    if compare(views, reference) != 0:
        raise InterfaceError("self-test needs views equal to the reference")
    with tempfile.TemporaryDirectory() as scratch:
        for name in (PIN_TABLE, LEF):
            text = read_text(pathlib.Path(views) / name)
            if name == PIN_TABLE:
                lines = text.splitlines(keepends=True)
                fields = lines[-1].split(",")
                fields[3] = f"{float(fields[3]) + 0.42:.3f}"
                lines[-1] = ",".join(fields)
                text = "".join(lines)
            (pathlib.Path(scratch) / name).write_text(text)
        if compare(scratch, reference) == 0:
            raise InterfaceError("self-test: a pin moved by 0.42 um passed")
    print("interface: self-test found the moved pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("extract", "compare", "self-test"))
    parser.add_argument("--views", required=True)
    parser.add_argument("--reference", help="folder of a committed interface (compare, self-test)")
    parser.add_argument("--out", help="folder to write the interface to (extract)")
    parser.add_argument("--source", help="the comment line's text (extract)")
    arguments = parser.parse_args()
    try:
        if arguments.action == "extract":
            if not arguments.out or not arguments.source:
                raise InterfaceError("extract needs --out and --source")
            extract(arguments.views, arguments.out, arguments.source)
            return 0
        if not arguments.reference:
            raise InterfaceError(f"{arguments.action} needs --reference")
        if arguments.action == "self-test":
            self_test(arguments.views, arguments.reference)
            return 0
        failures = compare(arguments.views, arguments.reference)
        print(f"interface: {'PASS' if failures == 0 else 'FAIL'}")
        return 1 if failures else 0
    except (InterfaceError, IndexError, ValueError) as error:
        print(f"interface: ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
