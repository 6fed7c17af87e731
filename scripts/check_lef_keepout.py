#!/usr/bin/env python3
# ==============================================================================
# check_lef_keepout.py
# Block abstract held clear of the keep-out
# ==============================================================================

"""Reads the abstract LEF of the block and the keep-out box, either from the
floorplan generator's floorplan.json or from --box, and fails on any pin
port, supply port or obstruction that overlaps the box's interior, on a pin
that touches its edges, and on an OVERLAP geometry that is missing, enters
the box or leaves part of the rest of the outline uncovered. A LEF statement
inside a port or an obstruction that is not read fails too."""

import argparse
import json
import re
import sys

# Geometry statements inside PORT and OBS that are read
GEOMETRY_SKIPPED = {"CLASS", "WIDTH"}


class LefError(Exception):
    pass


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------

class Shape:
    def __init__(self, owner, layer, points, is_rect, line):
        self.owner = owner
        self.layer = layer
        self.points = points
        self.is_rect = is_rect
        self.line = line

    def bounds(self):
        xs = [x for x, _ in self.points]
        ys = [y for _, y in self.points]
        return (min(xs), min(ys), max(xs), max(ys))


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0, 0)
        self.pin_shapes = []
        self.supply_shapes = []
        self.obstruction_shapes = []
        self.pins = {}


def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.scale = 1000

    def peek(self):
        if self.position >= len(self.tokens):
            raise LefError("unexpected end of file")
        return self.tokens[self.position][0]

    def line(self):
        return self.tokens[min(self.position, len(self.tokens) - 1)][1]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.take()
            if token == "END" and self.position < len(self.tokens) and self.peek() == name:
                self.take()
                return

    def number(self, word):
        try:
            return int(round(float(word) * self.scale))
        except ValueError:
            raise LefError(f"line {self.line()}: '{word}' is not a number")

    def geometry(self, owner, shapes, unread):
        layer = None
        while True:
            line = self.line()
            token = self.peek()
            if token == "END":
                self.take()
                return
            words = self.statement()
            keyword = words[0]
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword in GEOMETRY_SKIPPED:
                continue
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if keyword == "RECT" and len(values) == 4 and layer is not None:
                x1, y1, x2, y2 = [self.number(value) for value in values]
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
                shapes.append(Shape(owner, layer, points, True, line))
                continue
            if keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0 and layer is not None:
                numbers = [self.number(value) for value in values]
                points = list(zip(numbers[0::2], numbers[1::2]))
                shapes.append(Shape(owner, layer, points, False, line))
                continue
            unread.append(f"line {line}: {' '.join(words)}")

    def pin(self, macro, unread):
        name = self.take()
        use = "SIGNAL"
        ports = []
        while True:
            token = self.peek()
            if token == "PORT":
                self.take()
                self.geometry(name, ports, unread)
                continue
            if token == "END":
                self.take()
                end_name = self.take()
                if end_name != name:
                    raise LefError(f"line {self.line()}: END {end_name} closes PIN {name}")
                break
            words = self.statement()
            if words[0] == "USE":
                use = words[1]
        macro.pins[name] = use
        if use in ("POWER", "GROUND"):
            macro.supply_shapes.extend(ports)
        else:
            macro.pin_shapes.extend(ports)

    def macro(self, unread):
        macro = Macro(self.take())
        while True:
            token = self.peek()
            if token == "PIN":
                self.take()
                self.pin(macro, unread)
                continue
            if token == "OBS":
                self.take()
                self.geometry("OBS", macro.obstruction_shapes, unread)
                continue
            if token == "END":
                self.take()
                end_name = self.take()
                if end_name != macro.name:
                    raise LefError(f"line {self.line()}: END {end_name} closes MACRO {macro.name}")
                return macro
            words = self.statement()
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro.size = (self.number(words[1]), self.number(words[3]))
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro.origin = (self.number(words[1]), self.number(words[2]))

    def library(self):
        macros = []
        unread = []
        while self.position < len(self.tokens):
            token = self.take()
            if token == "UNITS":
                while True:
                    words = self.statement() if self.peek() != "END" else None
                    if words is None:
                        self.take()
                        self.take()
                        break
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.scale = int(float(words[2]))
            elif token == "PROPERTYDEFINITIONS":
                self.skip_block("PROPERTYDEFINITIONS")
            elif token == "MACRO":
                macros.append(self.macro(unread))
            elif token == "END":
                if self.position < len(self.tokens) and self.peek() == "LIBRARY":
                    self.take()
            elif token != ";":
                while self.position < len(self.tokens) and self.take() != ";":
                    pass
        return macros, unread


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def clip_area(points, box):
    """Area of a polygon inside a box, by clipping against its four sides."""
    x0, y0, x1, y1 = box
    edges = [
        lambda p: p[0] >= x0, lambda p: p[0] <= x1,
        lambda p: p[1] >= y0, lambda p: p[1] <= y1,
    ]
    cuts = [
        lambda a, b: (x0, a[1] + (b[1] - a[1]) * (x0 - a[0]) / (b[0] - a[0])),
        lambda a, b: (x1, a[1] + (b[1] - a[1]) * (x1 - a[0]) / (b[0] - a[0])),
        lambda a, b: (a[0] + (b[0] - a[0]) * (y0 - a[1]) / (b[1] - a[1]), y0),
        lambda a, b: (a[0] + (b[0] - a[0]) * (y1 - a[1]) / (b[1] - a[1]), y1),
    ]
    polygon = list(points)
    for inside, cut in zip(edges, cuts):
        clipped = []
        for index, current in enumerate(polygon):
            previous = polygon[index - 1]
            if inside(current):
                if not inside(previous):
                    clipped.append(cut(previous, current))
                clipped.append(current)
            elif inside(previous):
                clipped.append(cut(previous, current))
        polygon = clipped
        if not polygon:
            return 0.0
    area = 0.0
    for index, (x, y) in enumerate(polygon):
        px, py = polygon[index - 1]
        area += px * y - x * py
    return abs(area) / 2


def polygon_of(shape):
    if shape.is_rect:
        (x0, y0), (x1, y1) = shape.points
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return shape.points


def enters(shape, box):
    return clip_area(polygon_of(shape), box) > 0


def touches(shape, box):
    x0, y0, x1, y1 = shape.bounds()
    if x1 < box[0] or x0 > box[2] or y1 < box[1] or y0 > box[3]:
        return False
    if shape.is_rect:
        return True
    grown = (box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1)
    return clip_area(polygon_of(shape), grown) > 0


def contains(shape, x, y):
    if shape.is_rect:
        (x0, y0), (x1, y1) = shape.points
        return x0 <= x <= x1 and y0 <= y <= y1
    crossings = 0
    points = shape.points
    for index, (ax, ay) in enumerate(points):
        bx, by = points[index - 1]
        if (ay > y) != (by > y):
            if x < ax + (bx - ax) * (y - ay) / (by - ay):
                crossings += 1
    return crossings % 2 == 1


def uncovered_area(shapes, outline, box):
    """Area of the outline outside the box that no shape covers."""
    xs = {outline[0], outline[2], box[0], box[2]}
    ys = {outline[1], outline[3], box[1], box[3]}
    for shape in shapes:
        for x, y in shape.points:
            if outline[0] < x < outline[2]:
                xs.add(x)
            if outline[1] < y < outline[3]:
                ys.add(y)
    xs = sorted(x for x in xs if outline[0] <= x <= outline[2])
    ys = sorted(y for y in ys if outline[1] <= y <= outline[3])
    missing = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if box[0] < x < box[2] and box[1] < y < box[3]:
                continue
            if not any(contains(shape, x, y) for shape in shapes):
                missing += (right - left) * (top - bottom)
    return missing


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF of the block")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--plan", help="floorplan.json of the floorplan generator (its keepout box)")
    source.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="keep-out box in um")
    parser.add_argument("--macro", help="macro to check (default: the only one)")
    parser.add_argument("--overlap-layer", default="OVERLAP")
    return parser.parse_args()


def keepout_box(arguments):
    if arguments.box:
        return list(arguments.box), "--box"
    with open(arguments.plan) as plan:
        box = json.load(plan).get("keepout")
    if not isinstance(box, list) or len(box) != 4:
        raise LefError(f"{arguments.plan}: no keepout box of four numbers")
    return [float(value) for value in box], arguments.plan


def microns(value, scale):
    return f"{value / scale:g}"


def describe(shape, scale):
    x0, y0, x1, y1 = shape.bounds()
    kind = "RECT" if shape.is_rect else "POLYGON"
    return (f"{shape.owner} {shape.layer} {kind} {microns(x0, scale)} {microns(y0, scale)} "
            f"{microns(x1, scale)} {microns(y1, scale)} (line {shape.line})")


def report_shapes(checker, name, shapes, failing, scale, what):
    detail = f"{len(failing)} of {len(shapes)} shapes {what}"
    checker.result(name, not failing, detail)
    for shape in failing[:10]:
        print(f"      {describe(shape, scale)}")
    if len(failing) > 10:
        print(f"      and {len(failing) - 10} more")


def main():
    arguments = parse_arguments()
    checker = Checker()

    try:
        with open(arguments.lef) as lef:
            reader = Reader(tokenize(lef.read()))
        macros, unread = reader.library()
        box_microns, box_source = keepout_box(arguments)
    except (OSError, LefError) as error:
        print(f"FAIL  lef_keepout              {error}")
        return 1

    scale = reader.scale
    box = [int(round(value * scale)) for value in box_microns]
    names = [macro.name for macro in macros]
    wanted = arguments.macro or (names[0] if len(names) == 1 else None)
    if wanted not in names:
        print(f"FAIL  lef_keepout              {arguments.lef}: macros {names}, none chosen")
        return 1
    macro = macros[names.index(wanted)]

    # What was read
    print(f"LEF        {arguments.lef}")
    print(f"macro      {macro.name}, SIZE "
          + (f"{microns(macro.size[0], scale)} BY {microns(macro.size[1], scale)}" if macro.size else "missing"))
    print(f"keep-out   {' '.join(microns(value, scale) for value in box)} um, from {box_source}")
    signal_pins = sum(1 for use in macro.pins.values() if use not in ("POWER", "GROUND"))
    print(f"pins       {signal_pins} signal pins with {len(macro.pin_shapes)} port shapes, "
          f"{len(macro.pins) - signal_pins} supply pins with {len(macro.supply_shapes)} port shapes")
    overlap = [shape for shape in macro.obstruction_shapes if shape.layer == arguments.overlap_layer]
    obstructions = [shape for shape in macro.obstruction_shapes if shape.layer != arguments.overlap_layer]
    layers = {}
    for shape in obstructions:
        layers[shape.layer] = layers.get(shape.layer, 0) + 1
    print(f"OBS        {len(obstructions)} shapes: "
          + (", ".join(f"{layer} {count}" for layer, count in layers.items()) or "none"))
    print(f"{arguments.overlap_layer:<10} {len(overlap)} shapes")

    # Statements that were not read
    checker.result("statements", not unread, f"{len(unread)} geometry statements not read")
    for statement in unread[:10]:
        print(f"      {statement}")

    outline = None
    if macro.size is None or macro.origin != (0, 0):
        checker.result("outline", False, f"SIZE {macro.size}, ORIGIN {macro.origin}: need a SIZE and ORIGIN 0 0")
    else:
        outline = (0, 0, macro.size[0], macro.size[1])
        inside = outline[0] <= box[0] < box[2] <= outline[2] and outline[1] <= box[1] < box[3] <= outline[3]
        checker.result("outline", inside, "keep-out box " + ("inside" if inside else "not inside") + " the SIZE")

    # Pins, supplies and obstructions
    report_shapes(checker, "signal pins", macro.pin_shapes,
                  [shape for shape in macro.pin_shapes if touches(shape, box)], scale,
                  "inside or on the edge of the keep-out")
    report_shapes(checker, "supply pins", macro.supply_shapes,
                  [shape for shape in macro.supply_shapes if touches(shape, box)], scale,
                  "inside or on the edge of the keep-out")
    report_shapes(checker, "obstructions", obstructions,
                  [shape for shape in obstructions if enters(shape, box)], scale,
                  "inside the keep-out")

    # OVERLAP outline: present, clear of the box, covering the rest
    if not overlap:
        checker.result("overlap", False, f"no OBS LAYER {arguments.overlap_layer} geometry")
    else:
        report_shapes(checker, "overlap clear", overlap,
                      [shape for shape in overlap if enters(shape, box)], scale, "inside the keep-out")
        if outline is not None:
            missing = uncovered_area(overlap, outline, box)
            checker.result("overlap covers", missing == 0,
                           f"{missing / scale / scale:.2f} um2 of the outline outside the keep-out uncovered")

    if checker.failures:
        print(f"FAIL  lef_keepout              {checker.failures} check(s) failed on {arguments.lef}")
        return 1
    print(f"PASS  lef_keepout              {arguments.lef} leaves the keep-out open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
