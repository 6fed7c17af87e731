# ==============================================================================
# floorplan.py
# Outline, macro rows, keep-out and pin edges from synthesis
# ==============================================================================

import argparse
import fnmatch
import json
import math
import os
import sys

from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Targets and margins
# ------------------------------------------------------------------------------

UTILIZATION = 0.52
ASPECT = 1.6
KEEPOUT_FRACTION = 0.25

CHANNEL_N = 90.0
CHANNEL_S = 90.0
CHANNEL_V = 150.0
GAP_S1 = 150.0

HALO_LOGIC = 20.0
HALO_CHANNEL_N = 5.0
MACRO_GAP = 5.0
PIN_MARGIN = 10.0

# Scan flops replace plain ones by name: sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1
SCAN_PREFIX = ("sg13g2_df", "sg13g2_sdf")
TIE_FANOUT = 8

# ------------------------------------------------------------------------------
# Macro slots, north to south
# ------------------------------------------------------------------------------

# Each slot names its instance, the row, the side it is pushed to, and the
# side on which its pins face the logic.
SLOTS = [
    {"instance": "u_cmdbuf0", "row": "N1", "side": "west", "pins": "south"},
    {"instance": "u_vcol",    "row": "N1", "side": "after:u_cmdbuf0", "pins": "south"},
    {"instance": "u_cmdbuf1", "row": "N2", "side": "west", "pins": "north"},
    {"instance": "u_mvstack", "row": "N3", "side": "west", "pins": "south"},
    {"instance": "u_vpos0",   "row": "S2", "side": "west", "pins": "north"},
    {"instance": "u_vpos1",   "row": "S2", "side": "channel:u_vpos0", "pins": "north"},
    {"instance": "u_ptq0",    "row": "S1", "side": "west", "pins": "north"},
    {"instance": "u_ptq1",    "row": "S1", "side": "east", "pins": "north"},
]

# ------------------------------------------------------------------------------
# Pin groups by edge
# ------------------------------------------------------------------------------

PIN_GROUPS = [
    {"group": "dma",    "edge": "west",  "span": "channel_n",
     "ports": ["dma_valid", "dma_data*", "dma_last", "dma_ready"]},
    {"group": "rast",   "edge": "east",  "span": "below_keepout",
     "ports": ["rast_valid", "rast_data*", "rast_ready"]},
    {"group": "ahb",    "edge": "south", "span": "gap_s1",
     "ports": ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready",
               "hresetn", "hreadyout", "hresp", "hrdata*"]},
    {"group": "irq",    "edge": "south", "span": "gap_s1", "ports": ["irq"]},
    {"group": "scan",   "edge": "south", "span": "gap_s1",
     "ports": ["scan_in*", "scan_en", "test_mode", "scan_out*"]},
    {"group": "clocks", "edge": "south", "span": "gap_s1",
     "ports": ["clk_core", "hclk", "rst_n"]},
]


def parse_arguments():
    results = os.environ.get("RESULTS_DIR", ".")
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(results, "1_synth.odb"))
    parser.add_argument("--plan-dir", default=os.environ.get("PLAN_DIR", "plan"))
    parser.add_argument("--liberty", nargs="*", default=os.environ.get("SLOW_LIB_FILES", "").split())
    return parser.parse_args()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def fail(message):
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        matched = [slot for slot in SLOTS if f".{slot['instance']}." in f".{inst.getName()}."]
        if len(matched) != 1:
            fail(f"macro {inst.getName()} matches {len(matched)} slots")
        macros[matched[0]["instance"]] = inst
    missing = [slot["instance"] for slot in SLOTS if slot["instance"] not in macros]
    if missing:
        fail(f"no macro found for slots {missing}")
    return macros


def pin_edge(block, master):
    height = microns(block, master.getHeight())
    bottom = 0
    top = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if microns(block, box.yMin()) < 1.0:
                    bottom += 1
                elif microns(block, box.yMax()) > height - 1.0:
                    top += 1
    if bottom and top:
        fail(f"{master.getName()} has signal pins on both horizontal edges")
    return "south" if bottom else "north"


def measure_cells(design, block):
    area = 0.0
    scan_delta = 0.0
    flops = 0
    tie_loads = 0
    ties = 0
    database = design.getDb()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
        name = master.getName()
        if master.isSequential() and name.startswith((SCAN_PREFIX[0], SCAN_PREFIX[1])):
            flops += 1
        if master.isSequential() and name.startswith(SCAN_PREFIX[0]):
            twin = database.findMaster(SCAN_PREFIX[1] + name[len(SCAN_PREFIX[0]):])
            if twin is None:
                fail(f"{name} has no scan twin")
            scan_delta += (microns(block, twin.getWidth()) - microns(block, master.getWidth())) \
                * microns(block, twin.getHeight())
        if name in ("sg13g2_tielo", "sg13g2_tiehi"):
            ties += 1
            tie_area = microns(block, master.getWidth()) * microns(block, master.getHeight())
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    tie_loads += len(iterm.getNet().getITerms()) - 1
    tie_extra = max(0, math.ceil(tie_loads / TIE_FANOUT) - ties) * tie_area if ties else 0.0
    ports = len(block.getBTerms())
    port_buffer = database.findMaster("sg13g2_buf_2")
    port_area = ports * microns(block, port_buffer.getWidth()) * microns(block, port_buffer.getHeight())
    return {
        "synthesized_um2": round(area, 1),
        "scan_delta_um2": round(scan_delta, 1),
        "tie_um2": round(tie_extra, 1),
        "port_buffer_um2": round(port_area, 1),
        "cell_area_um2": round(area + scan_delta + tie_extra + port_area, 1),
        "flops": flops,
        "tie_loads": tie_loads,
    }


# ------------------------------------------------------------------------------
# Geometry for one outline height
# ------------------------------------------------------------------------------

def layout(height, sizes, site, row):
    width = round(snap_down(ASPECT * height, site), 3)
    keepout = round(height * KEEPOUT_FRACTION, 3)
    places = {}

    def put(name, x, y, pins):
        w, h, edge = sizes[name]
        orientation = "R0" if edge == pins else "MX"
        places[name] = {"x": round(x, 3), "y": round(y, 3), "w": w, "h": h,
                        "orientation": orientation, "pins": pins}

    # North rows, flush with the north edge
    w0, h0, _ = sizes["u_cmdbuf0"]
    put("u_cmdbuf0", 0.0, height - h0, "south")
    wc, hc, _ = sizes["u_vcol"]
    put("u_vcol", snap_up(w0 + MACRO_GAP, site), height - hc, "south")
    n1_bottom = height - h0
    w1, h1, _ = sizes["u_cmdbuf1"]
    put("u_cmdbuf1", 0.0, n1_bottom - CHANNEL_N - h1, "north")
    ws, hs, _ = sizes["u_mvstack"]
    put("u_mvstack", 0.0, places["u_cmdbuf1"]["y"] - MACRO_GAP - hs, "south")

    # South rows, flush with the south edge
    wq0, hq0, _ = sizes["u_ptq0"]
    wq1, hq1, _ = sizes["u_ptq1"]
    put("u_ptq0", 0.0, 0.0, "north")
    put("u_ptq1", width - wq1, 0.0, "north")
    s1_top = max(hq0, hq1)
    wv0, hv0, _ = sizes["u_vpos0"]
    put("u_vpos0", 0.0, s1_top + CHANNEL_S, "north")
    put("u_vpos1", snap_up(wv0 + CHANNEL_V, site), s1_top + CHANNEL_S, "north")

    # Halos by face: die edge none, facing macro the whole gap, channel N 5 um
    halos = {}
    for name, place in places.items():
        x1, y1 = place["x"], place["y"]
        x2, y2 = x1 + place["w"], y1 + place["h"]
        west = 0.0 if x1 < 0.01 else HALO_LOGIC
        east = 0.0 if x2 > width - 0.01 else HALO_LOGIC
        south = 0.0 if y1 < 0.01 else HALO_LOGIC
        north = 0.0 if y2 > height - 0.01 else HALO_LOGIC
        halos[name] = {"west": west, "east": east, "south": south, "north": north}
    halos["u_cmdbuf0"]["east"] = places["u_vcol"]["x"] - places["u_cmdbuf0"]["w"]
    halos["u_vcol"]["west"] = 0.0
    halos["u_cmdbuf0"]["south"] = HALO_CHANNEL_N
    halos["u_cmdbuf1"]["north"] = HALO_CHANNEL_N
    halos["u_cmdbuf1"]["south"] = MACRO_GAP
    halos["u_mvstack"]["north"] = 0.0

    # Blocked boxes, with outer edges moved out to whole rows and sites
    blocked = {}
    for name, place in places.items():
        halo = halos[name]
        x1 = max(0.0, snap_down(place["x"] - halo["west"], site))
        y1 = max(0.0, snap_down(place["y"] - halo["south"], row))
        x2 = min(width, snap_up(place["x"] + place["w"] + halo["east"], site))
        y2 = min(height, snap_up(place["y"] + place["h"] + halo["north"], row))
        blocked[name] = [round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)]
    keepout_box = [round(width - keepout, 3), round(height - keepout, 3), width, round(height, 3)]

    # The rail on the row edge under the keep-out runs half inside its Metal1
    # blockage and is dropped by the grid, so that row takes no cells either.
    # The cells' wells reach 0.24 um past their west edge, so the blockage
    # starts one site west of the keep-out.
    keepout_cells = [round(keepout_box[0] - site, 3), round(snap_down(height - keepout, row) - row, 3),
                     width, round(height, 3)]

    # Edge rows and sites: a row on the outline's edge puts its rail, the
    # rail's via stacks and the cells' wells up to 0.63 um past the outline,
    # so the outer row at the south and north edges and the outer site at the
    # west and east edges take no cells and carry no rail.
    edges = {
        "south": [0.0, 0.0, width, row],
        "north": [0.0, round(height - row, 3), width, round(height, 3)],
        "west": [0.0, 0.0, site, round(height, 3)],
        "east": [round(width - site, 3), 0.0, width, round(height, 3)],
    }

    # Pin spans
    spans = {
        "channel_n": [round(places["u_cmdbuf1"]["y"] + places["u_cmdbuf1"]["h"] + PIN_MARGIN / 2, 3),
                      round(n1_bottom - PIN_MARGIN / 2, 3)],
        "below_keepout": [round(s1_top + PIN_MARGIN, 3), round(height - keepout - PIN_MARGIN, 3)],
        # A pin needs no row, so the south pins may sit beside the halos
        "gap_s1": [round(wq0 + PIN_MARGIN, 3),
                   round(width - wq1 - PIN_MARGIN, 3)],
    }

    # Rules of the plan
    problems = []
    if places["u_vcol"]["x"] + wc + halos["u_vcol"]["east"] > width - keepout:
        problems.append("north row 1 runs into the keep-out")
    if width - wq0 - wq1 < GAP_S1:
        problems.append("gap between the queue macros is under its minimum")
    if places["u_vpos1"]["x"] + places["u_vpos1"]["w"] + HALO_LOGIC > width:
        problems.append("south row 2 does not fit")
    core_bottom = blocked["u_vpos0"][3]
    core_top = blocked["u_mvstack"][1]
    if core_top - core_bottom < 10 * row:
        problems.append("core band under ten rows")
    return {
        "width": width, "height": height, "keepout": keepout_box, "keepout_cells": keepout_cells,
        "edges": edges, "places": places,
        "halos": halos, "blocked": blocked, "spans": spans, "problems": problems,
        "core_band": [round(core_bottom, 3), round(core_top, 3)],
    }


def previous_problems(height, sizes, site, row):
    return bool(layout(round(height - row, 3), sizes, site, row)["problems"])


def free_area(plan, row):
    rectangles = list(plan["blocked"].values()) + list(plan["edges"].values()) + [plan["keepout_cells"]]
    area = 0.0
    rows = int(round(plan["height"] / row))
    for index in range(rows):
        bottom = index * row
        top = bottom + row
        cuts = sorted((r[0], r[2]) for r in rectangles if r[1] < top - 1e-6 and r[3] > bottom + 1e-6)
        covered = 0.0
        reach = 0.0
        for start, end in cuts:
            start = max(start, reach)
            if end > start:
                covered += end - start
                reach = end
        area += (plan["width"] - covered) * row
    return area


# ------------------------------------------------------------------------------
# Generated Tcl
# ------------------------------------------------------------------------------

HEADER = """# ==============================================================================
# {name}
# Generated by flow/floorplan.py from the synthesized netlist
# ==============================================================================
"""


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def region(box):
    return "{" + " ".join(number(value) for value in box) + "}"


def write_macros_tcl(path, plan, macros):
    lines = [HEADER.format(name=os.path.basename(path))]
    for name, place in plan["places"].items():
        lines.append(f"place_macro -macro_name {{{macros[name].getName()}}} "
                     f"-location {{{number(place['x'])} {number(place['y'])}}} "
                     f"-orientation {place['orientation']} -exact")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_blockages_tcl(path, plan):
    lines = [HEADER.format(name=os.path.basename(path))]
    lines.append("# Halos and macro gaps")
    for name, box in plan["blocked"].items():
        lines.append(f"create_blockage -region {region(box)}")
    lines.append("")
    lines.append("# Outline edges")
    for name, box in plan["edges"].items():
        lines.append(f"create_blockage -region {region(box)}")
    lines.append("")
    lines.append("# Keep-out")
    lines.append(f"create_blockage -region {region(plan['keepout_cells'])}")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        lines.append(f"create_obstruction -region {region(plan['keepout'])} -layer {layer}")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_pins_tcl(path, plan, groups):
    sides = {"west": "left", "east": "right", "south": "bottom"}
    lines = [HEADER.format(name=os.path.basename(path))]
    for group in PIN_GROUPS:
        low, high = plan["spans"][group["span"]]
        names = " ".join(groups[group["group"]])
        lines.append(f"# {group['group']}, {group['edge']} edge")
        lines.append(f"set_io_pin_constraint -pin_names {{{names}}} "
                     f"-region {sides[group['edge']]}:{number(low)}-{number(high)}")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    tech = Tech()
    for liberty in arguments.liberty:
        tech.readLiberty(liberty)
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()

    # Buffers that synthesis added are removed at the floorplan; count without them
    design.evalTclString("remove_buffers")

    site = None
    for library in design.getDb().getLibs():
        for candidate in library.getSites():
            if candidate.getName() == "CoreSite":
                site = candidate
    site_width = microns(block, site.getWidth())
    row_height = microns(block, site.getHeight())

    macros = find_macros(block)
    sizes = {}
    for name, inst in macros.items():
        master = inst.getMaster()
        sizes[name] = (microns(block, master.getWidth()), microns(block, master.getHeight()),
                       pin_edge(block, master))

    cells = measure_cells(design, block)
    target = cells["cell_area_um2"] / UTILIZATION

    groups = {group["group"]: [] for group in PIN_GROUPS}
    for bterm in block.getBTerms():
        owners = [group["group"] for group in PIN_GROUPS
                  if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in group["ports"])]
        if len(owners) != 1:
            fail(f"port {bterm.getName()} belongs to {len(owners)} pin groups")
        groups[owners[0]].append(bterm.getName())

    # Smallest outline on the row grid whose free area holds the cells at 52%
    best = None
    limit = "utilization"
    for rows in range(40, 1400):
        height = round(rows * row_height, 3)
        plan = layout(height, sizes, site_width, row_height)
        if plan["problems"]:
            continue
        area = free_area(plan, row_height)
        if area < target:
            continue
        if previous_problems(height, sizes, site_width, row_height):
            limit = "macro rows"
        previous = layout(round(height - row_height, 3), sizes, site_width, row_height)
        if not previous["problems"]:
            previous_area = free_area(previous, row_height)
            if abs(previous_area - target) < abs(area - target):
                plan, area = previous, previous_area
        best = (plan, area)
        break
    if best is None:
        fail("no outline satisfies the floorplan rules")
    plan, area = best

    plan["outline_limit"] = limit
    plan["free_area_um2"] = round(area, 1)
    plan["cells"] = cells
    plan["utilization"] = round(cells["cell_area_um2"] / area, 4)
    plan["aspect"] = round(plan["width"] / plan["height"], 4)
    plan["macro_instances"] = {name: inst.getName() for name, inst in macros.items()}
    plan["pin_groups"] = {group["group"]: {"edge": group["edge"],
                                           "span": plan["spans"][group["span"]],
                                           "ports": groups[group["group"]]}
                          for group in PIN_GROUPS}
    plan["channels"] = {"north": CHANNEL_N, "south": CHANNEL_S, "vertical": CHANNEL_V,
                        "gap_s1": round(plan["width"] - sizes["u_ptq0"][0] - sizes["u_ptq1"][0], 3)}
    plan["row_height"] = row_height
    plan["site_width"] = site_width

    os.makedirs(arguments.plan_dir, exist_ok=True)
    with open(os.path.join(arguments.plan_dir, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    with open(os.path.join(arguments.plan_dir, "floorplan.mk"), "w") as handle:
        handle.write(HEADER.format(name="floorplan.mk"))
        outline = f"0 0 {number(plan['width'])} {number(plan['height'])}"
        handle.write(f"export DIE_AREA  = {outline}\n")
        handle.write(f"export CORE_AREA = {outline}\n")
    write_macros_tcl(os.path.join(arguments.plan_dir, "macros.tcl"), plan, macros)
    write_blockages_tcl(os.path.join(arguments.plan_dir, "blockages.tcl"), plan)
    write_pins_tcl(os.path.join(arguments.plan_dir, "pins.tcl"), plan, groups)

    print(f"outline {plan['width']:.2f} x {plan['height']:.2f} um, aspect {plan['aspect']}")
    print(f"cells {cells['cell_area_um2']:.0f} um2, free {area:.0f} um2, "
          f"utilization {100 * plan['utilization']:.1f}%, outline set by {limit}")


main()
