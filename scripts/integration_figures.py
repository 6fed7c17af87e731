# ==============================================================================
# integration_figures.py
# Supply straps, pins and keep-out of the final layout
# ==============================================================================

import argparse
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
RULE_NAMES = ["TM2_bR", "TM2_bR_w", "TM2_bR_cr", "TM2_a", "TM2_b", "TV2_a", "TV2_b", "TV2_c", "TM1_c"]


class Failure(Exception):
    pass


def ruled(title):
    print()
    print("=" * 78)
    print(title)
    print("=" * 78)


def microns(value, dbu):
    return value / dbu


def fmt(value):
    return f"{value:.2f}"


# ==============================================================================
# Inputs
# ==============================================================================

def read_plan(path):
    with open(path) as handle:
        plan = json.load(handle)
    for key in ("width", "height", "keepout", "keepout_cells", "pin_groups"):
        if key not in plan:
            raise Failure(f"plan {path} has no '{key}'")
    return plan


def read_rules():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Failure("PDK_ROOT is not set, so the kit's rule values cannot be read")
    deck = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    path = os.path.join(deck, "sg13g2_tech_default.json")
    with open(path) as handle:
        values = json.load(handle)["drc_rules"]
    missing = [name for name in RULE_NAMES if name not in values]
    if missing:
        raise Failure(f"rule table {path} has no {', '.join(missing)}")
    return path, {name: float(values[name]) for name in RULE_NAMES}


def read_gds_layers():
    import xml.etree.ElementTree as tree

    kit = os.environ["PDK_ROOT"]
    path = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    layers = {}
    for entry in tree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"^(\d+)/(\d+)", source)
        if match:
            layers[(int(match.group(1)), int(match.group(2)))] = name
    if not layers:
        raise Failure(f"layer table {path} gave no layer names")
    return layers


# ==============================================================================
# Supply pins
# ==============================================================================

def supply_straps(block, dbu):
    straps = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != SUPPLY_LAYER:
                    continue
                straps.setdefault(bterm.getName(), []).append(
                    (microns(box.xMin(), dbu), microns(box.yMin(), dbu),
                     microns(box.xMax(), dbu), microns(box.yMax(), dbu)))
    if not straps:
        raise Failure(f"no {SUPPLY_LAYER} supply pins in the database")
    for net in straps:
        straps[net].sort()
    return straps


def report_straps(straps, width, height):
    ruled(f"Supply pins ({SUPPLY_LAYER} straps)")
    print(f"{'net':<5} {'direction':<10} {'width':>6} {'pitch':>7} {'first':>7} {'count':>6}  extent")
    for net, boxes in sorted(straps.items(), reverse=True):
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        if not vertical and not all(box[2] - box[0] > box[3] - box[1] for box in boxes):
            raise Failure(f"{net} straps run in both directions")
        axis = (0, 2) if vertical else (1, 3)
        along = (1, 3) if vertical else (0, 2)
        widths = sorted({round(box[axis[1]] - box[axis[0]], 3) for box in boxes})
        centres = [round((box[axis[0]] + box[axis[1]]) / 2, 3) for box in boxes]
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        extents = {}
        for box in boxes:
            extents.setdefault((box[along[0]], box[along[1]]), []).append(box)
        pitch = fmt(steps[0]) if len(steps) == 1 else "/".join(fmt(step) for step in steps)
        direction = "vertical" if vertical else "horizontal"
        lines = [f"{len(group)} from {fmt(low)} to {fmt(high)}"
                 for (low, high), group in sorted(extents.items())]
        print(f"{net:<5} {direction:<10} {'/'.join(fmt(w) for w in widths):>6} {pitch:>7} "
              f"{fmt(centres[0]):>7} {len(boxes):>6}  {lines[0]}")
        for line in lines[1:]:
            print(f"{'':<5} {'':<10} {'':>6} {'':>7} {'':>7} {'':>6}  {line}")
    print("(first: centre of the first strap from the outline origin; extent along the strap, um)")

    # Drawn past the outline
    beyond = []
    for net, boxes in sorted(straps.items(), reverse=True):
        low = min(box[1] for box in boxes)
        high = max(box[3] for box in boxes)
        west = min(box[0] for box in boxes)
        east = max(box[2] for box in boxes)
        beyond.append((net, max(0.0, -low), max(0.0, high - height), max(0.0, -west), max(0.0, east - width)))
    print()
    print(f"{'net':<5} {'past south':>11} {'past north':>11} {'past west':>10} {'past east':>10}")
    for net, south, north, west, east in beyond:
        print(f"{net:<5} {fmt(south):>11} {fmt(north):>11} {fmt(west):>10} {fmt(east):>10}")

    area = sum((box[2] - box[0]) * (min(box[3], height) - max(box[1], 0.0))
               for boxes in straps.values() for box in boxes)
    print()
    print(f"{SUPPLY_LAYER} strap area inside the outline: {area:,.0f} um2, "
          f"{100 * area / (width * height):.1f}% of the outline")


# ==============================================================================
# Via landing on the straps
# ==============================================================================

def subtract(spans, low, high):
    result = []
    for start, end in spans:
        if high <= start or low >= end:
            result.append((start, end))
            continue
        if start < low:
            result.append((start, low))
        if end > high:
            result.append((high, end))
    return result


def covering_shapes(block, dbu, straps):
    # Shapes on TopMetal1 and above, other than the straps
    layers = [SUPPLY_LAYER] + CHIP_LAYERS
    strap_boxes = {box for boxes in straps.values() for box in boxes}
    shapes = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() and box.getTechLayer().getName() in layers:
            shapes.append(("obstruction " + box.getTechLayer().getName(),
                           (microns(box.xMin(), dbu), microns(box.yMin(), dbu),
                            microns(box.xMax(), dbu), microns(box.yMax(), dbu))))
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                name = box.getTechLayer().getName()
                rect = (microns(box.xMin(), dbu), microns(box.yMin(), dbu),
                        microns(box.xMax(), dbu), microns(box.yMax(), dbu))
                if name in layers and not (name == SUPPLY_LAYER and rect in strap_boxes):
                    shapes.append((f"{net.getName()} {name}", rect))
    # A master's obstruction on these layers counts as covering its whole instance
    for inst in block.getInsts():
        found = [obstruction.getTechLayer().getName() for obstruction in inst.getMaster().getObstructions()
                 if obstruction.getTechLayer() and obstruction.getTechLayer().getName() in layers]
        if found:
            rect = inst.getBBox()
            shapes.append((f"{inst.getName()} {found[0]}",
                           (microns(rect.xMin(), dbu), microns(rect.yMin(), dbu),
                            microns(rect.xMax(), dbu), microns(rect.yMax(), dbu))))
    return shapes


def report_landing(straps, shapes, rules, height):
    ruled("TopVia2 landing on the supply straps")
    enclosure = rules["TV2_c"]
    print("Landing spans are the strap inside the outline, less every other shape on")
    print(f"{SUPPLY_LAYER}, TopVia2 or TopMetal2 over it, less {fmt(enclosure)} um of TopMetal1 "
          "enclosure (TV2.c) at each end.")
    print(f"Other shapes found on these layers: {len(shapes)}")
    for name, rect in shapes:
        print(f"  {name}: {fmt(rect[0])} {fmt(rect[1])} {fmt(rect[2])} {fmt(rect[3])}")
    print()
    print(f"{'net':<5} {'straps':>6} {'x centres':>18}  landing span along the strap (um)")
    for net, boxes in sorted(straps.items(), reverse=True):
        groups = {}
        for box in boxes:
            spans = [(max(box[1], 0.0), min(box[3], height))]
            for _, rect in shapes:
                if rect[0] < box[2] and rect[2] > box[0]:
                    spans = subtract(spans, rect[1], rect[3])
            spans = [(start + enclosure, end - enclosure) for start, end in spans
                     if end - start > 2 * enclosure + rules["TV2_a"]]
            key = tuple((round(start, 2), round(end, 2)) for start, end in spans)
            groups.setdefault(key, []).append((box[0] + box[2]) / 2)
        for key, centres in sorted(groups.items(), key=lambda item: item[1][0]):
            text = ", ".join(f"{fmt(start)} to {fmt(end)}" for start, end in key) or "none"
            print(f"{net:<5} {len(centres):>6} {fmt(centres[0]):>8} to {fmt(centres[-1]):>7}  {text}")

    strap_width = min(box[2] - box[0] for boxes in straps.values() for box in boxes)
    columns = int((strap_width - 2 * enclosure + rules["TV2_b"]) // (rules["TV2_a"] + rules["TV2_b"]))
    print()
    print(f"TopVia2 columns on a {fmt(strap_width)} um strap: {columns} "
          f"(TV2.a {rules['TV2_a']} um, TV2.b {rules['TV2_b']} um, TV2.c {enclosure} um)")


# ==============================================================================
# Pins by edge
# ==============================================================================

def report_pins(block, dbu, plan, width, height):
    ruled("Signal pins by edge")
    group_of = {}
    for group, entry in plan["pin_groups"].items():
        for port in entry["ports"]:
            group_of[port] = (group, entry["edge"], entry["span"])
    rows = {}
    outside = []
    singles = []
    tolerance = 0.01
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name not in group_of:
            raise Failure(f"pin {name} is in no pin group of the plan")
        group, planned_edge, span = group_of[name]
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise Failure(f"pin {name} has {len(boxes)} shapes, one expected")
        box = boxes[0]
        x0, y0, x1, y1 = (microns(box.xMin(), dbu), microns(box.yMin(), dbu),
                          microns(box.xMax(), dbu), microns(box.yMax(), dbu))
        if x0 <= tolerance:
            edge, along, extent = "west", (y0 + y1) / 2, (y0, y1)
        elif x1 >= width - tolerance:
            edge, along, extent = "east", (y0 + y1) / 2, (y0, y1)
        elif y0 <= tolerance:
            edge, along, extent = "south", (x0 + x1) / 2, (x0, x1)
        elif y1 >= height - tolerance:
            edge, along, extent = "north", (x0 + x1) / 2, (x0, x1)
        else:
            raise Failure(f"pin {name} touches no edge of the outline")
        if edge != planned_edge or extent[0] < span[0] - tolerance or extent[1] > span[1] + tolerance:
            outside.append(f"{name} on the {edge} edge at {fmt(along)}")
        layer = box.getTechLayer().getName()
        size = f"{fmt(x1 - x0)} x {fmt(y1 - y0)}"
        rows.setdefault((edge, group, layer, size), []).append(along)
        if group == "clocks":
            singles.append((along, name, edge, layer))

    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    print(f"{'edge':<6} {'group':<7} {'layer':<7} {'size (um)':<14} {'count':>5} "
          f"{'first':>9} {'last':>9} {'min step':>9}  plan span")
    ranked = sorted(rows.items(), key=lambda item: (order[item[0][0]], min(item[1])))
    for (edge, group, layer, size), positions in ranked:
        positions.sort()
        steps = [b - a for a, b in zip(positions, positions[1:])]
        step = fmt(min(steps)) if steps else "-"
        span = plan["pin_groups"][group]["span"]
        print(f"{edge:<6} {group:<7} {layer:<7} {size:<14} {len(positions):>5} "
              f"{fmt(positions[0]):>9} {fmt(positions[-1]):>9} {step:>9}  {fmt(span[0])} to {fmt(span[1])}")
    print("(first and last: pin centre along the edge from the outline origin, um)")
    print()
    print("Clock and reset pins:")
    for along, name, edge, layer in sorted(singles):
        print(f"  {name:<10} {edge} edge at {fmt(along)}, {layer}")
    total = sum(len(positions) for positions in rows.values())
    print()
    print(f"Signal pins: {total}")
    print(f"Pins outside their group's plan edge and span: {len(outside)}")
    for line in outside:
        print(f"  {line}")
    return outside


# ==============================================================================
# Keep-out
# ==============================================================================

def report_keepout(block, dbu, plan, straps):
    ruled("Keep-out")
    box = plan["keepout"]
    cells = plan["keepout_cells"]
    print(f"plan keep-out box:       {fmt(box[0])} {fmt(box[1])} {fmt(box[2])} {fmt(box[3])} "
          f"({fmt(box[2] - box[0])} x {fmt(box[3] - box[1])} um)")
    print(f"plan placement blockage: {fmt(cells[0])} {fmt(cells[1])} {fmt(cells[2])} {fmt(cells[3])}")

    layers = []
    for obstruction in block.getObstructions():
        rect = obstruction.getBBox()
        found = [microns(rect.xMin(), dbu), microns(rect.yMin(), dbu),
                 microns(rect.xMax(), dbu), microns(rect.yMax(), dbu)]
        if all(abs(a - b) < 0.005 for a, b in zip(found, box)):
            layers.append(rect.getTechLayer().getName())
    print(f"routing obstructions on the box: {', '.join(layers) if layers else 'none'}")
    placement = []
    for blockage in block.getBlockages():
        rect = blockage.getBBox()
        found = [microns(rect.xMin(), dbu), microns(rect.yMin(), dbu),
                 microns(rect.xMax(), dbu), microns(rect.yMax(), dbu)]
        if all(abs(a - b) < 0.005 for a, b in zip(found, cells)):
            placement.append("soft" if blockage.isSoft() else "hard")
    print(f"placement blockage on the cell box: {', '.join(placement) if placement else 'none'}")

    inside = 0
    for inst in block.getInsts():
        rect = inst.getBBox()
        if (microns(rect.xMin(), dbu) < box[2] and microns(rect.xMax(), dbu) > box[0]
                and microns(rect.yMin(), dbu) < box[3] and microns(rect.yMax(), dbu) > box[1]):
            inside += 1
    print(f"instances overlapping the box: {inside}")
    entering = sum(1 for boxes in straps.values() for strap in boxes
                   if strap[0] < box[2] and strap[2] > box[0] and strap[1] < box[3] and strap[3] > box[1])
    print(f"supply straps entering the box: {entering}")
    ends = sorted({strap[3] for boxes in straps.values() for strap in boxes
                   if strap[0] < box[2] and strap[2] > box[0]})
    if ends:
        print(f"straps under the box end at {', '.join(fmt(end) for end in ends)} "
              f"({fmt(box[1] - ends[-1])} um below it)")


# ==============================================================================
# GDS
# ==============================================================================

def report_gds(path, plan, straps):
    import klayout.db as db

    ruled("GDS against the outline")
    names = read_gds_layers()
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    width = plan["width"]
    height = plan["height"]
    bounds = top.dbbox()
    print(f"top cell {top.name}, bounding box {fmt(bounds.left)} {fmt(bounds.bottom)} "
          f"{fmt(bounds.right)} {fmt(bounds.top)}")
    print(f"{'layer':<20} {'past south':>11} {'past north':>11} {'past west':>10} {'past east':>10}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        extent = top.dbbox(index)
        if extent.empty():
            continue
        past = (max(0.0, -extent.bottom), max(0.0, extent.top - height),
                max(0.0, -extent.left), max(0.0, extent.right - width))
        if max(past) < 0.0005:
            continue
        label = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        print(f"{label:<20} {fmt(past[0]):>11} {fmt(past[1]):>11} {fmt(past[2]):>10} {fmt(past[3]):>10}")

    box = plan["keepout"]
    keepout = db.DBox(box[0], box[1], box[2], box[3]).to_itype(layout.dbu)
    print()
    print("Drawn area inside the keep-out box, by layer (um2):")
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec_touching(index, keepout)) & db.Region(keepout)
        area = region.area() * layout.dbu * layout.dbu
        if area > 0:
            found += 1
            label = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
            print(f"  {label:<20} {area:12.3f}")
    if not found:
        print("  none")

    chip = [number for number, name in names.items() if name.split(".")[0] in CHIP_LAYERS]
    drawn = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in chip and not top.dbbox(index).empty():
            drawn += 1
    print(f"layers of {', '.join(CHIP_LAYERS)} drawn in the GDS: {drawn}")

    # Anything on TopMetal1 besides the straps would take landing space
    supply = [number for number, name in names.items() if name == f"{SUPPLY_LAYER}.drawing"]
    if len(supply) != 1:
        raise Failure(f"the layer table names no single {SUPPLY_LAYER}.drawing layer")
    index = layout.find_layer(*supply[0])
    if index is None:
        raise Failure(f"the GDS has no {SUPPLY_LAYER} layer")
    drawn = db.Region(top.begin_shapes_rec(index))
    for boxes in straps.values():
        for strap in boxes:
            drawn -= db.Region(db.DBox(*strap).to_itype(layout.dbu))
    area = drawn.area() * layout.dbu * layout.dbu
    print(f"{SUPPLY_LAYER} drawn off the supply straps: {area:.3f} um2 in {drawn.merged().count()} shapes")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--plan", required=True, help="floorplan.json of the flow's plan")
    parser.add_argument("--gds", help="final GDS, for its extent and the keep-out's contents")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        rules_path, rules = read_rules()

        tech = Tech()
        design = Design(tech)
        design.readDb(arguments.odb)
        block = design.getBlock()
        dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        width = microns(die.xMax() - die.xMin(), dbu)
        height = microns(die.yMax() - die.yMin(), dbu)
        if die.xMin() != 0 or die.yMin() != 0:
            raise Failure("the outline does not start at the origin")

        ruled("Outline")
        print(f"database: {arguments.odb}")
        print(f"outline: {fmt(width)} x {fmt(height)} um, plan {fmt(plan['width'])} x {fmt(plan['height'])} um")
        if abs(width - plan["width"]) > 0.005 or abs(height - plan["height"]) > 0.005:
            raise Failure("the database's outline is not the plan's")

        straps = supply_straps(block, dbu)
        report_straps(straps, width, height)
        shapes = covering_shapes(block, dbu, straps)
        report_landing(straps, shapes, rules, height)

        ruled("Kit rules for the chip's TopMetal2")
        print(f"read from {rules_path}")
        print(f"TM2.bR: {rules['TM2_bR']} um between TopMetal2 lines where one is wider than "
              f"{rules['TM2_bR_w']} um and they run side by side for more than {rules['TM2_bR_cr']} um")
        print(f"TM2.a width {rules['TM2_a']} um, TM2.b space {rules['TM2_b']} um, "
              f"TM1.c minimum global TopMetal1 density {100 * rules['TM1_c']:.0f}%")

        outside = report_pins(block, dbu, plan, width, height)
        report_keepout(block, dbu, plan, straps)
        if arguments.gds:
            report_gds(arguments.gds, plan, straps)
    except (Failure, OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"integration_figures: FAIL {error}")
        sys.exit(1)

    if outside:
        print("integration_figures: FAIL pins outside their plan span")
        sys.exit(1)
    print()
    print("integration_figures: done")


main()
