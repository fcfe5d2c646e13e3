import argparse
import sys

import odb

STRIP_UM = 243.14


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[bterm.getName()] = sorted(boxes)
    return shapes


# PIN COMPARISON
# Chip coordinates are the database's own in both revisions. A pin on the base
# die's south edge must sit exactly the strip's height higher in the reduced
# revision, every other pin exactly where it was.
def compare(base_block, reduced_block, strip):
    base_pins = pin_shapes(base_block)
    reduced_pins = pin_shapes(reduced_block)
    base_south = base_block.getDieArea().yMin()
    failures = []
    counts = {"kept": 0, "south": 0}
    for name in sorted(set(base_pins) | set(reduced_pins)):
        if name not in reduced_pins or name not in base_pins:
            failures.append(f"{name}: only in the {'base' if name in base_pins else 'reduced'} revision")
            continue
        base_boxes = base_pins[name]
        south = any(y0 == base_south for _, _, y0, _, _ in base_boxes)
        shift = strip if south else 0
        expected = sorted((layer, x0, y0 + shift, x1, y1 + shift) for layer, x0, y0, x1, y1 in base_boxes)
        if reduced_pins[name] != expected:
            failures.append(f"{name}: base {base_boxes}, reduced {reduced_pins[name]}, expected {expected}")
        counts["south" if south else "kept"] += 1
    return failures, counts


def report(failures, counts, strip_um):
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"pin match: {counts['kept']} pins kept, {counts['south']} south pins {strip_um:.2f} um higher, "
          f"{len(failures)} mismatches")


def main():
    parser = argparse.ArgumentParser(description="Compare the reduced revision's pins with the base's.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--reduced", required=True)
    parser.add_argument("--strip-um", type=float, default=STRIP_UM)
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()

    _, base_block = load(options.base)
    _, reduced_block = load(options.reduced)
    strip = int(round(options.strip_um * base_block.getDbUnitsPerMicron()))
    failures, counts = compare(base_block, reduced_block, strip)

    if options.self_test:
        # One kept pin is moved by a single database unit, and the compare must
        # name it.
        victim = next(bterm for bterm in reduced_block.getBTerms()
                      if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName().startswith("rec_"))
        bpin = victim.getBPins()[0]
        boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
        status = bpin.getPlacementStatus()
        odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(victim)
        for layer, x0, y0, x1, y1 in boxes:
            odb.dbBox.create(bpin, layer, x0 + 1, y0, x1 + 1, y1)
        bpin.setPlacementStatus(status)
        moved, _ = compare(base_block, reduced_block, strip)
        found = [failure for failure in moved if failure.startswith(victim.getName() + ":")]
        print(f"self-test: {victim.getName()} moved by one unit, {'DETECTED' if found else 'MISSED'}")
        return 0 if found and not failures else 1

    report(failures, counts, options.strip_um)
    return 1 if failures or not counts["south"] else 0


if __name__ == "__main__":
    sys.exit(main())
