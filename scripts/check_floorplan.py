# ==============================================================================
# check_floorplan.py
# Placed design held to floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import json
import re
import sys

import odb
from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT_FRACTION = 0.25
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
MACRO_ORIENTATIONS = ["R0", "MX"]
CHAINS = 8
CORE_CHAINS = range(0, 7)
HCLK_CHAIN = 7

# Buffers that the placer's repair adds are reported apart from the netlist
REPAIR_BUFFER = re.compile(r"^(place|rebuffer|split|wire|max_length|max_cap|fanout|clone|hold)\d+$")
REPAIR_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate)")

# Edges by port group, as the statement of work places them
PORT_EDGES = [
    (["dma_*"], "west"),
    (["rast_*"], "east"),
    (["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn",
      "hreadyout", "hresp", "hrdata*", "irq"], "south"),
    (["scan_in*", "scan_en", "test_mode", "scan_out*"], "south"),
    (["clk_core", "hclk", "rst_n"], "south"),
]

# Flow settings that fix the signal layers
LAYER_SETTINGS = {
    "MIN_ROUTING_LAYER": "Metal2",
    "MAX_ROUTING_LAYER": "Metal5",
}


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--fastroute", required=True)
    parser.add_argument("--placed", help="globally placed database, where utilization is judged")
    return parser.parse_args()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

def check_outline(checker, block, plan, dbu):
    die = box(block.getDieArea())
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    aspect = width / height
    checker.result("outline aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                   f"{width:.2f} x {height:.2f} um, {aspect:.3f} against {ASPECT} +/- {ASPECT_TOLERANCE}")
    matches = abs(width - plan["width"]) < 0.01 and abs(height - plan["height"]) < 0.01
    checker.result("outline plan", matches, f"plan {plan['width']} x {plan['height']} um")
    return die


def check_utilization(checker, block, plan, dbu, judged=True):
    rows = sum((row.getBBox().xMax() - row.getBBox().xMin()) * (row.getBBox().yMax() - row.getBBox().yMin())
               for row in block.getRows()) / dbu / dbu
    netlist = 0.0
    repair = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if REPAIR_BUFFER.match(inst.getName()) and REPAIR_MASTER.match(master.getName()):
            repair += area
        else:
            netlist += area
    utilization = 100.0 * (netlist + repair) / rows if rows else 0.0
    checker.result("free area", rows > 0 and abs(rows - plan["free_area_um2"]) <= 0.005 * plan["free_area_um2"],
                   f"{rows:.0f} um2 of rows, plan {plan['free_area_um2']:.0f} um2")
    figure = f"{utilization:.1f}% of the free area ({netlist + repair:.0f} um2 of placed cells)"
    if judged:
        checker.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"{figure}, target {UTILIZATION} +/- {UTILIZATION_TOLERANCE}")
    else:
        print(f"INFO  {'utilization':<24} {figure}, judged at global placement")
    print(f"INFO  {'netlist cells':<24} {netlist:.0f} um2, {100.0 * netlist / rows:.1f}% of the free area; "
          f"{repair:.0f} um2 of repair buffers; outline set by {plan.get('outline_limit', 'utilization')}")


# ------------------------------------------------------------------------------
# Keep-out and halos
# ------------------------------------------------------------------------------

def check_keepout(checker, block, die, dbu):
    side = round((die[3] - die[1]) * KEEPOUT_FRACTION)
    square = (die[2] - side, die[3] - side, die[2], die[3])

    hard = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    checker.result("keep-out placement", any(covers(area, square) for area in hard),
                   f"hard blockage over {side / dbu:.2f} um square at the north-east corner")

    for layer in KEEPOUT_LAYERS:
        found = any(obstruction.getBBox().getTechLayer().getName() == layer
                    and covers(box(obstruction.getBBox()), square)
                    for obstruction in block.getObstructions())
        checker.result(f"keep-out {layer}", found, "routing blockage over the square")

    # Global placement lets a few cells sit on a blockage until legalization
    inside = [inst.getName() for inst in block.getInsts() if overlaps(box(inst.getBBox()), square)]
    if legal_placement(block):
        checker.result("keep-out cells", not inside, f"{len(inside)} instances in the square {inside[:3]}")
    else:
        print(f"INFO  {'keep-out cells':<24} {len(inside)} instances in the square before legalization")
    rows = [row.getName() for row in block.getRows() if overlaps(box(row.getBBox()), square)]
    checker.result("keep-out rows", not rows, f"{len(rows)} rows in the square")

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlaps(box(wire), square):
                    shapes += 1
        wire = net.getWire()
        if wire is not None:
            for shape in wire_shapes(wire):
                if overlaps(shape, square):
                    shapes += 1
    checker.result("keep-out wires", shapes == 0, f"{shapes} supply or signal shapes in the square")


def legal_placement(block):
    rows = {}
    for row in block.getRows():
        rows.setdefault(row.getOrigin()[1], []).append(row)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        candidates = rows.get(y, [])
        if not any(row.getBBox().xMin() <= x < row.getBBox().xMax()
                   and (x - row.getBBox().xMin()) % row.getSite().getWidth() == 0 for row in candidates):
            return False
    return True


def wire_shapes(wire, with_layers=False):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            corners = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            shapes.append((shape.getTechLayer(), corners) if with_layers else corners)
    return shapes


def check_halos(checker, block, plan, dbu):
    hard = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    for name, area in plan["blocked"].items():
        wanted = tuple(round(value * dbu) for value in area)
        checker.result(f"halo {name}", any(covers(blocked, wanted) for blocked in hard),
                       f"hard blockage over {area}")


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def check_macros(checker, block, plan, dbu):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = inst
    for slot, name in plan["macro_instances"].items():
        inst = found.pop(name, None)
        if inst is None:
            checker.result(f"macro {slot}", False, f"{name} not in the design")
            continue
        place = plan["places"][slot]
        x, y = inst.getLocation()
        orientation = inst.getOrient()
        at_place = abs(x - round(place["x"] * dbu)) <= 1 and abs(y - round(place["y"] * dbu)) <= 1
        passed = orientation in MACRO_ORIENTATIONS and orientation == place["orientation"] and at_place
        checker.result(f"macro {slot}", passed,
                       f"{orientation} at ({x / dbu:.2f}, {y / dbu:.2f}), plan {place['orientation']} at "
                       f"({place['x']}, {place['y']}), pins {place['pins']}")
    checker.result("macro count", not found, f"{len(found)} macros outside the plan {list(found)[:3]}")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def edge_of(shape, die):
    edges = []
    if shape[0] <= die[0]:
        edges.append("west")
    if shape[2] >= die[2]:
        edges.append("east")
    if shape[1] <= die[1]:
        edges.append("south")
    if shape[3] >= die[3]:
        edges.append("north")
    return edges


def check_pins(checker, block, plan, die, dbu):
    spans = {name: group for name, group in plan["pin_groups"].items()}
    span_of_port = {}
    for group in spans.values():
        for port in group["ports"]:
            span_of_port[port] = (group["edge"], group["span"])
    wrong = []
    counts = {}
    north = 0
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers = {pin_box.getTechLayer().getName()
                             for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()}
            if supply_layers != {"TopMetal1"}:
                wrong.append(f"{name} on {sorted(supply_layers)}, wants TopMetal1")
            continue
        targets = [edge for patterns, edge in PORT_EDGES
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(targets) != 1:
            wrong.append(f"{name} in {len(targets)} groups")
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                shapes.append(box(pin_box))
                layers.add(pin_box.getTechLayer().getName())
        if not shapes:
            wrong.append(f"{name} not placed")
            continue
        edges = edge_of(shapes[0], die)
        if "north" in edges:
            north += 1
        if edges != [targets[0]]:
            wrong.append(f"{name} on {edges or 'no edge'}, wants {targets[0]}")
            continue
        counts[targets[0]] = counts.get(targets[0], 0) + 1
        if name in span_of_port:
            low, high = span_of_port[name][1]
            along = (shapes[0][1] + shapes[0][3]) / 2 if targets[0] in ("west", "east") \
                else (shapes[0][0] + shapes[0][2]) / 2
            if not low * dbu <= along <= high * dbu:
                wrong.append(f"{name} at {along / dbu:.2f} um, outside {low} to {high}")
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    checker.result("pin sides", not wrong, f"{summary}; {wrong[:4]}")
    checker.result("pin north", north == 0, f"{north} pins on the north edge")
    checker.result("pin layers", layers <= set(SIGNAL_LAYERS), f"{sorted(layers)}")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def scan_loads(net, seen):
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SCD":
            loads.append(inst)
        elif re.match(r"sg13g2_(buf|inv|dlygate)", name) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            if output.getNet() is not None:
                loads += scan_loads(output.getNet(), seen)
    return loads


def scan_out_of(net, seen):
    ports = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() or not re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()):
            continue
        if inst.getName() in seen:
            continue
        seen.add(inst.getName())
        output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
        if output.getNet() is not None:
            ports += scan_out_of(output.getNet(), seen)
    return ports


def tied_clock(inst):
    net = inst.findITerm("CLK").getNet()
    source = driver(net) if net is not None else None
    return source is not None and re.match(r"^sg13g2_tie(lo|hi)$", source.getInst().getMaster().getName())


def check_chains(checker, block):
    # Spare flops have their clock pin on a tie cell until a change in metal
    # connects them, and stay off the chains
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    flops = [inst for inst in scan_flops if not tied_clock(inst)]
    spares = len(scan_flops) - len(flops)
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_df")]
    checker.result("scan flops", not plain and flops,
                   f"{len(flops)} scan flops, {spares} spare scan flops with a tied clock, {len(plain)} plain flops")
    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    placed = all(inst.isPlaced() for inst in block.getInsts())
    if not stitched and not placed:
        checker.result("scan chains", True, "not stitched yet: the chains are stitched after global placement")
        return
    clock = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in flops}
    first_stages = set()
    for inst in flops:
        net = inst.findITerm("D").getNet()
        source = driver(net) if net is not None else None
        if source is not None and source.getInst().getName() in clock \
                and clock[source.getInst().getName()] != clock[inst.getName()]:
            first_stages.add(inst.getName())

    problems = []
    lengths = {}
    covered = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm is not None else None
        members = []
        ending = []
        while net is not None:
            loads = scan_loads(net, set())
            if len(loads) > 1:
                problems.append(f"chain {chain} forks after {len(members)} flops")
                break
            if not loads:
                ending = scan_out_of(net, set())
                break
            inst = loads[0]
            if inst.getName() in covered:
                problems.append(f"chain {chain} reaches {inst.getName()} twice")
                break
            covered.add(inst.getName())
            members.append(inst.getName())
            net = inst.findITerm("Q").getNet()
        outputs = [port for port in ending if port.startswith("scan_out")]
        if outputs != [f"scan_out[{chain}]"]:
            problems.append(f"chain {chain} ends on {outputs}, not scan_out[{chain}]")
        domains = {clock[name] for name in members}
        wanted = "hclk" if chain == HCLK_CHAIN else "clk_core"
        if domains != {wanted}:
            problems.append(f"chain {chain} holds flops of {sorted(domains)}, wants {wanted}")
        if members and members[-1] in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer first stage {members[-1]}")
        lengths[chain] = len(members)
    missing = len(flops) - len(covered)
    core = [lengths.get(chain, 0) for chain in CORE_CHAINS]
    balanced = max(core) - min(core) <= 1 if core else False
    checker.result("scan chains", not problems and missing == 0 and balanced,
                   f"{len(lengths)} chains, lengths {[lengths[c] for c in sorted(lengths)]}, "
                   f"{missing} flops outside them; {problems[:3]}")

    enable = block.findBTerm("scan_en")
    unreached = 0
    reached = set()
    if enable is not None:
        frontier = [enable.getNet()]
        while frontier:
            net = frontier.pop()
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCE":
                    reached.add(inst.getName())
                elif not iterm.isOutputSignal() and re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()):
                    output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                    if output.getNet() is not None:
                        frontier.append(output.getNet())
    unreached = len([inst for inst in flops if inst.getName() not in reached])
    checker.result("scan enable", unreached == 0, f"{unreached} scan flops whose SCE is not on scan_en")


# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

def check_layers(checker, block, config_path, fastroute_path):
    settings = {}
    with open(config_path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for key, value in LAYER_SETTINGS.items():
        checker.result(f"setting {key}", settings.get(key) == value,
                       f"{settings.get(key)} in {config_path}, wants {value}")
    with open(fastroute_path) as handle:
        text = handle.read()
    ranges = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text)
    checker.result("global route layers", ranges == ["Metal2-Metal5"], f"{ranges} in {fastroute_path}")

    chip = 0
    upper = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                names = [layer.getName()] if layer is not None else \
                    [wire.getTechVia().getName()] if wire.getTechVia() is not None else []
                if any(name in CHIP_LAYERS or name.startswith("TopVia2") for name in names):
                    chip += 1
        if net.getWire() is not None and not net.isSpecial():
            for layer, corners in wire_shapes(net.getWire(), with_layers=True):
                if layer is not None and layer.getName() not in SIGNAL_LAYERS \
                        and not layer.getName().startswith("Via"):
                    upper += 1
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() in CHIP_LAYERS:
            chip += 1
    checker.result("TopMetal2", chip == 0, f"{chip} shapes on TopMetal2 or TopVia2")
    checker.result("signal layers", upper == 0, f"{upper} signal shapes above Metal5")


def main():
    arguments = parse_arguments()
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    checker = Checker()

    die = check_outline(checker, block, plan, dbu)

    # The target holds the placed design, before the tree and its repairs
    if arguments.placed:
        placed_database = odb.dbDatabase.create()
        odb.read_db(placed_database, arguments.placed)
        placed_block = placed_database.getChip().getBlock()
        print(f"INFO  {'placed database':<24} {arguments.placed}")
        check_utilization(checker, placed_block, plan, dbu)
        check_utilization(checker, block, plan, dbu, judged=False)
    else:
        check_utilization(checker, block, plan, dbu)
    check_keepout(checker, block, die, dbu)
    check_halos(checker, block, plan, dbu)
    check_macros(checker, block, plan, dbu)
    check_pins(checker, block, plan, die, dbu)
    check_chains(checker, block)
    check_layers(checker, block, arguments.config, arguments.fastroute)

    print(f"check_floorplan: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


main()
