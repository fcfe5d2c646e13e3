import re
import sys
import xml.etree.ElementTree as ElementTree

# Markers of the strict deck by rule. Any marker fails the check, because the
# report gives no ratio to hold against the 220 that may stand.
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError, IndexError) as error:
    print(f"ANTENNA STRICT FAIL: no readable report ({error})")
    sys.exit(1)

if root.find("categories") is None or root.find("items") is None:
    print("ANTENNA STRICT FAIL: the report has no categories or items section")
    sys.exit(1)

counts = {}
for item in root.find("items"):
    category = re.sub(r"^'|'$", "", item.findtext("category", default="?"))
    counts[category] = counts.get(category, 0) + 1

for category, count in sorted(counts.items()):
    print(f"{category:24s} {count}")
total = sum(counts.values())
print(f"ANTENNA STRICT {'PASS' if total == 0 else 'FAIL'}: {total} markers")
sys.exit(1 if total else 0)
