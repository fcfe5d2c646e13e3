import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("--references", required=True)
parser.add_argument("--signoff-mode", default="")
parser.add_argument("--drop-driving-cell", action="store_true")
parser.add_argument("--out", required=True)
args = parser.parse_args()

NEARBY = re.compile(r"source \[file join \[file dirname \[info script\]\] (\S+)\]$")
NEARBY_SET = re.compile(r"set (\w+) \[file join \[file dirname \[info script\]\] (\S+)\]$")
SOURCE_VARIABLE = re.compile(r"source \$(\w+)$")
ARRIVAL = re.compile(r"set (\w+) \[at_mean_arrival (\w+)\]$")
MODE_TEST = re.compile(r'if \{\[info exists ::SIGNOFF_MODE\] && \$::SIGNOFF_MODE eq "(\w+)"\} \{$')
HEADER = re.compile(r"# [A-Z0-9][A-Z0-9 ,\-]*$")

references = {}
with open(args.references) as lines:
    for line in lines:
        clock, pin = line.split(None, 1)
        references[clock] = pin.strip()

arrivals = {}


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"unbalanced braces after line {start + 1}")


def drop_comment(out):
    # A comment right above a statement that is replaced explains the original
    # statement, so it goes too. Section labels stay.
    while out and out[-1].startswith("#") and not HEADER.match(out[-1]):
        out.pop()


def flatten(path):
    folder = path.rsplit("/", 1)[0] if "/" in path else "."
    with open(path) as text:
        lines = text.read().splitlines()
    files = {}
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        bare = line.strip()
        match = NEARBY.match(bare)
        if match:
            out += flatten(f"{folder}/{match.group(1)}")
            index += 1
            continue
        match = NEARBY_SET.match(bare)
        if match:
            drop_comment(out)
            files[match.group(1)] = f"{folder}/{match.group(2)}"
            index += 1
            continue
        if bare.startswith("if {") and "::env(" in bare:
            index = block_end(lines, index) + 1
            continue
        match = SOURCE_VARIABLE.match(bare)
        if match and match.group(1) in files:
            out += flatten(files[match.group(1)])
            index += 1
            continue
        if bare == "source /opt/signoff/sdc.tcl":
            index += 1
            continue
        match = ARRIVAL.match(bare)
        if match:
            variable, clock = match.groups()
            arrivals[variable] = f"-clock {clock}"
            if clock in references:
                arrivals[variable] += f" -reference_pin [get_pins {{{references[clock]}}}]"
            index += 1
            continue
        match = MODE_TEST.match(bare)
        if match:
            end = block_end(lines, index)
            drop_comment(out)
            if match.group(1) == args.signoff_mode:
                out += [body.strip() for body in lines[index + 1:end]]
            index = end + 1
            continue
        if args.drop_driving_cell and bare.startswith("set_driving_cell"):
            index += 1
            continue
        for variable, words in arrivals.items():
            line = line.replace(f"{{*}}${variable}", words)
        out.append(line)
        index += 1
    return out


lines = flatten(args.sdc)

# OUTSIDE REFERENCES
leftover = [line for line in lines if not line.startswith("#")
            and re.search(r"\bsource\b|::env|info script|at_mean_arrival|\{\*\}|\[file ", line)]
if leftover:
    sys.exit("still reads outside the file: " + "; ".join(leftover))

# EMPTY SECTIONS
# A label followed by no command before the next label is dropped.
kept = []
for index, line in enumerate(lines):
    if HEADER.match(line):
        following = [other for other in lines[index + 1:] if other.strip()]
        if not following or HEADER.match(following[0]):
            continue
    kept.append(line)

text = "\n".join(kept)
text = re.sub(r"\n{3,}", "\n\n", text).strip() + "\n"
with open(args.out, "w") as out:
    out.write(text)
