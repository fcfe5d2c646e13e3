import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--record", required=True, help="5_4_eco_patch.json of the ECO")
parser.add_argument("--config", required=True, help="sign-off configuration with the [frozen] except list")
parser.add_argument("--write", action="store_true", help="rewrite the list instead of comparing it")
args = parser.parse_args()

with open(args.record) as channel:
    removed = sorted(cell["name"] for cell in json.load(channel)["removed"])
with open(args.config) as channel:
    text = channel.read()

# The list stands alone after the REMOVED CELLS comment, one name a line.
pattern = re.compile(r"^except = \[[^\]]*\]\n", re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"except_list: {args.config} must hold exactly one except list, found {len(found)}")
listed = re.findall(r'"([^"]+)"', found[0])
wanted = "except = [\n" + "".join(f'  "{name}",\n' for name in removed) + "]\n"

if args.write:
    with open(args.config, "w") as channel:
        channel.write(pattern.sub(lambda _: wanted, text))
    print(f"except_list: {len(removed)} removed cells written to {args.config}")
elif sorted(listed) != removed:
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    sys.exit(f"except_list: {args.config} lists {len(listed)} cells and the ECO removed {len(removed)} "
             f"(missing {missing[:5]}, not removed {extra[:5]}); rerun with --write and commit")
else:
    print(f"except_list: {args.config} lists the {len(removed)} removed cells")
