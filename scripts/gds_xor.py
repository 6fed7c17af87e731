# ==============================================================================
# gds_xor.py
# Layer-by-layer XOR of two layouts
# ==============================================================================

"""Geometric XOR of two GDS files, layer by layer, in hierarchical mode.

Prints the area and shape count of the XOR on each layer that differs, and
the total. With --expect-equal it fails unless the XOR is empty on every
layer. With --metal-only it fails if a layer other than the metal and via
layers of Metal1 to Metal5 differs, as a change made in metal only
requires. Usage:

    $PYTHON_EXE scripts/gds_xor.py FIRST.gds SECOND.gds [--expect-equal | --metal-only]
"""

import argparse
import sys
import time

import klayout.db as db

# The signal layers, Metal1 to Metal5 and the vias between them, every
# datatype. Cont is made with the base layers, TopMetal1 carries the grid
# and TopMetal2 is the chip's, so a change there fails too.
METAL_AND_VIA_LAYERS = {
    8: "Metal1",
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
}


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
    parser.add_argument("--metal-only", action="store_true")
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
    base_layers = []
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
        if key[0] not in METAL_AND_VIA_LAYERS:
            base_layers.append(key)
        area = difference.area() * first.dbu * first.dbu
        shapes = difference.count()
        box = difference.bbox().to_dtype(first.dbu)
        total_area += area
        total_shapes += shapes
        name = METAL_AND_VIA_LAYERS.get(key[0], "not allowed")
        print(f"DIFF  layer {key[0]:>3}/{key[1]:<3} {name:<10} {shapes} shapes, {area:.3f} um2, within {box}")

    print(f"INFO  layers                   {len(layers)} compared, {differing} differ")
    print(f"INFO  XOR                      {total_shapes} shapes, {total_area:.3f} um2")
    print(f"INFO  run time                 {time.time() - started:.0f} s")
    if arguments.expect_equal and differing:
        print("GDS XOR FAIL the layouts differ")
        return 1
    if arguments.metal_only and base_layers:
        names = " ".join(f"{layer}/{datatype}" for layer, datatype in base_layers)
        print(f"GDS XOR FAIL layers other than metal and via differ: {names}")
        return 1
    if arguments.metal_only:
        print(f"GDS XOR PASS only metal and via layers differ ({differing} layers)")
        return 0
    print("GDS XOR PASS" if not differing else "GDS XOR DONE the layouts differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
