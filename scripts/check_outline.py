# ==============================================================================
# check_outline.py
# Layout shapes outside the outline or inside the keep-out
# ==============================================================================

"""Reads a GDS and the floorplan plan, and fails on any drawn shape that
lies outside the outline, or inside the keep-out box. The outline is the
plan's width and height from the origin. Layers that only mark the outline
or a cell's boundary (datatype 4 of layer 189, the kit's PR boundary) are
named with --ignore. Usage:

    $PYTHON_EXE scripts/check_outline.py LAYOUT.gds --plan floorplan.json
"""

import argparse
import json
import sys

import klayout.db as db

BOUNDARY_LAYERS = ["189/4"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--ignore", nargs="*", default=BOUNDARY_LAYERS,
                        help="layer/datatype pairs that only mark boundaries")
    arguments = parser.parse_args()

    try:
        with open(arguments.plan) as handle:
            plan = json.load(handle)
        width = float(plan["width"])
        height = float(plan["height"])
        keepout = [float(value) for value in plan["keepout"]]
    except (OSError, KeyError, ValueError) as error:
        print(f"OUTLINE FAIL cannot read the plan: {error}")
        return 1

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"OUTLINE FAIL cannot read {arguments.gds}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"OUTLINE FAIL {arguments.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]
    dbu = layout.dbu

    outline = db.Region(db.DBox(0, 0, width, height).to_itype(dbu))
    keepout_box = db.Region(db.DBox(*keepout).to_itype(dbu))
    print(f"INFO  layout                   {arguments.gds} ({top.name})")
    print(f"INFO  outline                  0 0 {width} {height} um")
    print(f"INFO  keep-out                 {' '.join(str(value) for value in keepout)} um")

    failures = 0
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        if name in arguments.ignore:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        layers += 1
        outside = region - outline
        inside = region & keepout_box
        for label, pieces in (("outside the outline", outside), ("inside the keep-out", inside)):
            if pieces.count() == 0:
                continue
            failures += 1
            box = pieces.bbox().to_dtype(dbu)
            print(f"FAIL  layer {name:<8}           {pieces.count()} pieces {label}, within {box}")

    print(f"INFO  layers                   {layers} drawn, {', '.join(arguments.ignore)} ignored")
    if failures:
        print(f"OUTLINE FAIL {failures} layers reach outside the outline or into the keep-out")
        return 1
    print("OUTLINE PASS every shape lies inside the outline and outside the keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
