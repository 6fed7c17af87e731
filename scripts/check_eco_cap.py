# ==============================================================================
# check_eco_cap.py
# ECO database against its base, held to the cap
# ==============================================================================

import argparse
import os
import sys

import odb

# Share of the base's standard-cell instances that an ECO may touch
CAP_PERCENT = 4.0


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base database (.odb)")
    parser.add_argument("eco", help="ECO database (.odb)")
    parser.add_argument("--cap", type=int, help="instances that may be touched (default: 4%% of the base's)")
    return parser.parse_args()


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path}: no block")
    return chip.getBlock()


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.isFiller()


def place_of(inst):
    x, y = inst.getLocation()
    return (x, y, inst.getOrient(), inst.getPlacementStatus())


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------

def standard_cells(block):
    cells = {}
    for inst in block.getInsts():
        if is_standard_cell(inst):
            cells[inst.getName()] = (inst.getMaster().getName(), place_of(inst))
    return cells


def check_cells(checker, base, eco, cap):
    base_cells = standard_cells(base)
    eco_cells = standard_cells(eco)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = []
    moved = []
    for name in set(base_cells) & set(eco_cells):
        base_master, base_place = base_cells[name]
        eco_master, eco_place = eco_cells[name]
        if base_master != eco_master:
            resized.append(name)
        elif base_place[:3] != eco_place[:3]:
            moved.append(name)
    touched = len(added) + len(removed) + len(resized) + len(moved)
    if cap is None:
        cap = int(CAP_PERCENT / 100.0 * len(base_cells))

    print(f"INFO  {'standard cells':<24} {len(base_cells)} in the base, {len(eco_cells)} in the ECO")
    print(f"INFO  {'added':<24} {len(added)}")
    print(f"INFO  {'removed':<24} {len(removed)}")
    print(f"INFO  {'resized':<24} {len(resized)}")
    print(f"INFO  {'moved':<24} {len(moved)}")
    for name in added[:20]:
        print(f"INFO  {'added cell':<24} {name} {eco_cells[name][0]}")
    checker.result("cap", touched <= cap,
                   f"{touched} instances touched, at most {cap} ({100.0 * touched / len(base_cells):.3f}%)")


# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Macros, pins and the clock tree are held by the sign-off's frozen check.
# The grid is not among its items, so its shapes are compared here.
def supply_shapes(block):
    shapes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    boxes.append(("via", via.getName()) + box_of(box))
                else:
                    boxes.append((box.getTechLayer().getName(),) + box_of(box))
        shapes[net.getName()] = sorted(boxes)
    return shapes


def check_supplies(checker, base, eco):
    base_shapes = supply_shapes(base)
    eco_shapes = supply_shapes(eco)
    total = sum(len(boxes) for boxes in base_shapes.values())
    changed = sorted(name for name in set(base_shapes) | set(eco_shapes)
                     if base_shapes.get(name) != eco_shapes.get(name))
    checker.result("supply shapes", not changed and total > 0,
                   f"{total} shapes on {len(base_shapes)} nets in the base, {len(changed)} nets changed {' '.join(changed)}")


def main():
    arguments = parse_arguments()
    checker = Checker()
    try:
        base = read_block(arguments.base)
        eco = read_block(arguments.eco)
    except Exception as error:
        checker.result("databases", False, str(error))
        print(f"check_eco_cap: {checker.failures} failed")
        sys.exit(1)
    print(f"INFO  {'base':<24} {arguments.base}")
    print(f"INFO  {'ECO':<24} {arguments.eco}")

    check_cells(checker, base, eco, arguments.cap)
    check_supplies(checker, base, eco)

    print(f"check_eco_cap: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
