# ==============================================================================
# gds_xor.py
# Layer-by-layer XOR of two layouts
# ==============================================================================

"""Geometric XOR of two GDS files, layer by layer, in hierarchical mode.

Prints the area and shape count of the XOR on each layer that differs, and
the total. With --expect-equal it fails unless the XOR is empty on every
layer. Usage:

    $PYTHON_EXE scripts/gds_xor.py FIRST.gds SECOND.gds [--expect-equal]
"""

import argparse
import sys
import time

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"GDS XOR FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--expect-equal", action="store_true")
    arguments = parser.parse_args()
    started = time.time()

    first, first_top = load(arguments.first)
    second, second_top = load(arguments.second)
    print(f"INFO  first                    {arguments.first} ({first_top.name})")
    print(f"INFO  second                   {arguments.second} ({second_top.name})")
    if first.dbu != second.dbu:
        print(f"GDS XOR FAIL database units differ: {first.dbu} and {second.dbu}")
        return 1

    # Layers of either file
    layers = {}
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = info
    store = db.DeepShapeStore()
    differing = 0
    total_area = 0.0
    total_shapes = 0
    for key in sorted(layers):
        info = layers[key]
        first_index = first.find_layer(info)
        second_index = second.find_layer(info)
        first_region = db.Region()
        second_region = db.Region()
        if first_index is not None:
            first_region = db.Region(first_top.begin_shapes_rec(first_index), store)
        if second_index is not None:
            second_region = db.Region(second_top.begin_shapes_rec(second_index), store)
        difference = first_region ^ second_region
        if difference.is_empty():
            continue
        differing += 1
        area = difference.area() * first.dbu * first.dbu
        shapes = difference.count()
        box = difference.bbox().to_dtype(first.dbu)
        total_area += area
        total_shapes += shapes
        print(f"DIFF  layer {key[0]:>3}/{key[1]:<3}            {shapes} shapes, {area:.3f} um2, within {box}")

    print(f"INFO  layers                   {len(layers)} compared, {differing} differ")
    print(f"INFO  XOR                      {total_shapes} shapes, {total_area:.3f} um2")
    print(f"INFO  run time                 {time.time() - started:.0f} s")
    if arguments.expect_equal and differing:
        print("GDS XOR FAIL the layouts differ")
        return 1
    print("GDS XOR PASS" if not differing else "GDS XOR DONE the layouts differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
