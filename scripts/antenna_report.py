import json
import re
import sys
import xml.etree.ElementTree as ElementTree

VALUE = re.compile(r"^(?:\[(?P<tag>[^\]]*)\]\s*)?(?P<kind>[a-z-]+):\s*(?P<body>.*)$", re.S)
SHAPES = ("box", "polygon", "edge", "edge-pair", "path", "label")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class ReportError(Exception):
    pass


def read_value(text):
    match = VALUE.match((text or "").strip())
    if not match:
        raise ReportError(f"unknown value {text!r}")
    tag, kind, body = match.group("tag"), match.group("kind"), match.group("body").strip()
    name = (tag or kind).lstrip("#")
    if kind == "float":
        try:
            return name, float(body)
        except ValueError:
            raise ReportError(f"no number in {text!r}") from None
    if kind == "text":
        return name, body[1:-1] if len(body) > 1 and body[0] == body[-1] == "'" else body
    if kind in SHAPES:
        # A path's width and a label's text and orientation are not coordinates.
        body = re.sub(r"\b(?:w|bx|ex)=\S+|\br=\w+|'[^']*'|\b[rm]\d+\b", " ", body)
        numbers = [float(number) for number in NUMBER.findall(body)]
        if len(numbers) < 2 or len(numbers) % 2:
            raise ReportError(f"no coordinates in {text!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        return None, (min(xs), min(ys), max(xs), max(ys))
    raise ReportError(f"value kind {kind!r} in {text!r}")


# MARKERS
# Numbered from 1 in file order, which antenna_markers.py keeps.
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"no readable report ({error})") from None
    if root.find("categories") is None or root.find("items") is None:
        raise ReportError("the report has no categories or items section")

    top_cell = root.findtext("top-cell", default="")
    markers = []
    for index, item in enumerate(root.find("items"), start=1):
        rule = re.sub(r"^'|'$", "", item.findtext("category", default="?"))
        box = None
        values = {}
        for element in item.find("values") if item.find("values") is not None else []:
            try:
                name, value = read_value(element.text)
            except ReportError as error:
                raise ReportError(f"marker {index} ({rule}): {error}") from None
            if name is None:
                box = value if box is None else (min(box[0], value[0]), min(box[1], value[1]),
                                                 max(box[2], value[2]), max(box[3], value[3]))
            else:
                values[name] = value
        if box is None:
            raise ReportError(f"marker {index} ({rule}) has no shape")
        markers.append({"index": index, "rule": rule, "cell": item.findtext("cell", default=""),
                        "top_cell": top_cell, "box": box, "values": values})
    return markers


def format_box(box):
    return "({:.3f}, {:.3f}) ({:.3f}, {:.3f})".format(*box)


# OPENROAD FIGURES
# Either antenna_markers.py's JSON or its text output, in which each marker's
# block starts with a line "marker N ..." and goes on in indented lines.
def read_figures(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"no readable OpenROAD figures ({error})") from None
    try:
        data = json.loads(text)
    except ValueError:
        data = None
    figures = {}
    if data is not None:
        try:
            for marker in data["markers"]:
                figures[int(marker["index"])] = [str(line) for line in marker["lines"]]
        except (KeyError, TypeError, ValueError) as error:
            raise ReportError(f"the OpenROAD figures in {path} lack a field ({error})") from None
        return figures
    index = None
    for line in text.splitlines():
        heading = re.match(r"^marker (\d+)\b", line)
        if heading:
            index = int(heading.group(1))
            figures[index] = []
        elif index is not None and line[:1].isspace():
            figures[index].append(line[2:] if line.startswith("  ") else line.strip())
    if not figures:
        raise ReportError(f"no marker blocks in the OpenROAD figures {path}")
    return figures


def main(arguments):
    if not 1 <= len(arguments) <= 2:
        raise ReportError("usage: antenna_report.py REPORT.lyrdb [OPENROAD_FIGURES]")
    markers = read_report(arguments[0])
    figures = read_figures(arguments[1]) if len(arguments) > 1 else None

    counts = {}
    for marker in markers:
        counts[marker["rule"]] = counts.get(marker["rule"], 0) + 1
    for rule, count in sorted(counts.items()):
        print(f"{rule:24s} {count}")

    for marker in markers:
        where = format_box(marker["box"])
        if marker["cell"] and marker["cell"] != marker["top_cell"]:
            where += f" in cell {marker['cell']}"
        print(f"marker {marker['index']} {marker['rule']} at {where}")
        print("  " + " ".join(f"{name}={value:.6g}" if isinstance(value, float) else f"{name}={value}"
                              for name, value in sorted(marker["values"].items())))
        if figures is not None:
            if marker["index"] not in figures:
                raise ReportError(f"marker {marker['index']} has no OpenROAD figures in {arguments[1]}")
            for line in figures[marker["index"]]:
                print(f"  | {line}")
    return len(markers)


# Any marker fails the check, because the strict deck's limit is the kit's own.
if __name__ == "__main__":
    try:
        total = main(sys.argv[1:])
    except ReportError as error:
        print(f"ANTENNA STRICT FAIL: {error}")
        sys.exit(1)
    print(f"ANTENNA STRICT {'PASS' if total == 0 else 'FAIL'}: {total} markers")
    sys.exit(1 if total else 0)
