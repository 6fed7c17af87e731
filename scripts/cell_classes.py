# ==============================================================================
# cell_classes.py
# Cells that each flow stage added, by class
# ==============================================================================

"""Compares each stage database of a build with the one before it and sorts
every added, removed and resized standard cell into a class by stage and by
the flow's instance names. The first stage is the synthesized netlist before
the scan swap (1_2_yosys.v). Run with

    openroad -python -exit -threads 2 scripts/cell_classes.py BUILD [--out DIR]

where BUILD is a build folder holding flow/results/ihp-sg13g2/gsq and
flow/logs/ihp-sg13g2/gsq. Fill cells and tap or end cells are counted apart
and left out of the cell area, as the flow's own area figure leaves them."""

import argparse
import collections
import csv
import os
import re
import sys

import odb

PLATFORM = "ihp-sg13g2"
DESIGN = "gsq"

# Stage databases in flow order: label, variant, file, what ran there
STAGES = [
    ("1_3 scan swap",      "base",   "1_synth.odb",
     "scan_swap.tcl"),
    ("2_1 floorplan",      "base",   "2_1_floorplan.odb",
     "remove_buffers"),
    ("2_2 macro place",    "base",   "2_2_floorplan_macro.odb",
     "blockages.tcl (share_ties)"),
    ("2_3 rows",           "base",   "2_3_floorplan_tapcell.odb",
     "rows.tcl"),
    ("2_4 grid",           "base",   "2_4_floorplan_pdn.odb",
     "pdn.tcl"),
    ("3_1 place skip io",  "base",   "3_1_place_gp_skip_io.odb",
     "global_placement -skip_io"),
    ("3_2 pins",           "base",   "3_2_place_iop.odb",
     "place_pins"),
    ("3_3 global place",   "base",   "3_3_place_gp.odb",
     "buffer_ports, timing-driven global_placement, global_place_post.tcl"),
    ("3_4 resize",         "base",   "3_4_place_resized.odb",
     "repair_design, place_repair.tcl"),
    ("3_5 detail place",   "base",   "3_5_place_dp.odb",
     "detailed_placement, detail_place_post.tcl"),
    ("4_1 clock tree",     "base",   "4_1_cts.odb",
     "clock_tree_synthesis, cts_post.tcl"),
    ("5_1 global route",   "base",   "5_1_grt.odb",
     "global_route, repair_design, repair_timing, repair_antennas"),
    ("5_2 detail route",   "base",   "5_2_route.odb",
     "detailed_route, repair_antennas"),
    ("5_3 fill",           "base",   "5_3_fillcell.odb",
     "filler_placement"),
    ("6 final",            "base",   "6_final.odb",
     "final report"),
    ("closed",             "closed", "6_final.odb",
     "closing round at 7.575 ns"),
    ("eco137",             "eco137", "6_final.odb",
     "ECO round at 7.273 ns"),
]

# Log lines quoted beside the table, by stage log
LOG_FILES = {
    "1_3 scan swap":    ("base", "1_3_scan_swap.log"),
    "2_1 floorplan":    ("base", "2_1_floorplan.log"),
    "2_2 macro place":  ("base", "2_2_floorplan_macro.log"),
    "3_3 global place": ("base", "3_3_place_gp.log"),
    "3_4 resize":       ("base", "3_4_place_resized.log"),
    "3_5 detail place": ("base", "3_5_place_dp.log"),
    "4_1 clock tree":   ("base", "4_1_cts.log"),
    "5_1 global route": ("base", "5_1_grt.log"),
    "5_2 detail route": ("base", "5_2_route.log"),
    "closed":           ("closed", "6_eco_timing.log"),
    "eco137":           ("eco137", "6_eco_timing.log"),
}
LOG_PATTERN = re.compile(
    r"\[INFO (FLW-09(02|11|66|64)|FLW-100[136]|RSZ-00(26|27|28|32|38|39|40|51)"
    r"|GRT-0015|CTS-0036|GPL-0107)\]")

# New instance names, first match wins. The flow's own hooks name their cells
# (ties.tcl, scan_stitch.tcl, cts_post.tcl); the others are the tools' names.
NAME_CLASSES = [
    (r"_balance\d+_\d+$",                   "clock balance chains (cts_post.tcl)"),
    (r"_trim_\d+$",                         "clock trim chains (clock_trim.tcl)"),
    (r"_port_buffer$",                      "clock port buffers (cts_post.tcl)"),
    (r"_(north|south)_(clock_root|leaf_\d+|level\d+_\d+)$",
                                            "S2-row clock roots and leaves (cts_post.tcl)"),
    (r"^spare_",                            "spare cells (spares.tcl)"),
    (r"^tie_(low|high)_\d+$",               "tie cells (shared, ties.tcl)"),
    (r"^input\d+$",                         "port buffers, input (buffer_ports)"),
    (r"^output\d+$",                        "port buffers, output (buffer_ports)"),
    (r"^scan_output_buffer_\d+$",           "port buffers, scan output (scan_stitch.tcl)"),
    (r"^place\d+$",                         "repair_design buffers in timing-driven placement"),
    (r"^(wire|fanout|load_slew|max_cap|max_length)\d+$",
                                            "repair_design buffers"),
    (r"^rebuffer\d+$",                      "setup repair buffers"),
    (r"^detour_buffer_\d+$",                "detour driver buffers (detour_buffers.tcl)"),
    (r"^split\d+$",                         "setup repair load splits"),
    (r"^clone\d+$",                         "setup repair clones"),
    (r"^hold\d+$",                          "hold buffers"),
    (r"^clkbuf_",                           "clock tree buffers (clock_tree_synthesis)"),
    (r"^clkload\d+$",                       "clock tree dummy loads (clock_tree_synthesis)"),
    (r"^delaybuf_",                         "clock tree delay buffers (latency balancing)"),
    (r"_branch\d+_buffer$",                 "clock fanout split buffers (cts_post.tcl)"),
    (r"_clock_tap\d+$",                     "SRAM clock tap buffers (cts_post.tcl)"),
    (r"^channel_[ns]_clock_root$",          "channel clock root buffers (cts_pre.tcl)"),
    (r"^ANTENNA_",                          "antenna diodes"),
    (r"^FILLER_",                           "fill cells"),
]

# Kinds of master kept out of the cell area
APART_TYPES = {
    "CORE_SPACER": "fill cells",
    "CORE_WELLTAP": "tap cells",
    "ENDCAP": "end cells",
    "ENDCAP_PRE": "end cells",
    "ENDCAP_POST": "end cells",
}

CLOCK_GATE_MASTERS = re.compile(r"^sg13g2_s?lgcp_")
VERILOG_CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\(")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder of the run (holds flow/results)")
    parser.add_argument("--out", help="folder for the CSV tables")
    return parser.parse_args()


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


def read_verilog_cells(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = VERILOG_CELL.match(line)
            if match:
                cells[plain_name(match.group(2))] = match.group(1)
    return cells


def read_stage(path, areas, kinds):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    for library in database.getLibs():
        for master in library.getMasters():
            areas[master.getName()] = master.getWidth() * master.getHeight() / units / units
            kinds[master.getName()] = master.getType()
    cells = {plain_name(inst.getName()): inst.getMaster().getName() for inst in block.getInsts()}
    odb.dbDatabase.destroy(database)
    return cells


def name_class(name, master, kinds):
    kind = kinds.get(master, "")
    if kind in APART_TYPES:
        return APART_TYPES[kind]
    if kind == "CORE_ANTENNACELL":
        return "antenna diodes"
    for pattern, label in NAME_CLASSES:
        if re.search(pattern, name):
            return label
    return "other"


def standard(master, kinds):
    return kinds.get(master, "") not in APART_TYPES and kinds.get(master, "") != "BLOCK"


def log_lines(build, stage):
    if stage not in LOG_FILES:
        return []
    variant, name = LOG_FILES[stage]
    path = os.path.join(build, "flow", "logs", PLATFORM, DESIGN, variant, name)
    if not os.path.exists(path):
        return [f"(log {name} not found)"]
    with open(path) as log:
        return [line.rstrip() for line in log if LOG_PATTERN.search(line)]


def main():
    arguments = parse_arguments()
    results = os.path.join(arguments.build, "flow", "results", PLATFORM, DESIGN)
    areas = {}
    kinds = {}

    # Synthesized netlist
    verilog = os.path.join(results, "base", "1_2_yosys.v")
    if not os.path.exists(verilog):
        sys.exit(f"ERROR: {verilog} not found")
    previous = read_verilog_cells(verilog)

    origin = {}
    ledger = collections.OrderedDict()
    summary = []
    others = collections.Counter()

    def book(stage, label, kind, count, area):
        key = (stage, label, kind)
        entry = ledger.setdefault(key, [0, 0.0])
        entry[0] += count
        entry[1] += area

    first = True
    for stage, variant, file_name, steps in STAGES:
        path = os.path.join(results, variant, file_name)
        if not os.path.exists(path):
            sys.exit(f"ERROR: {path} not found")
        cells = read_stage(path, areas, kinds)

        if first:
            missing = [name for name in previous if name not in cells]
            if len(previous) != len(cells) or missing:
                sys.exit(f"ERROR: 1_2_yosys.v has {len(previous)} cells and 1_synth.odb "
                         f"{len(cells)}, {len(missing)} names unmatched")
            for name, master in previous.items():
                if kinds.get(master) == "BLOCK":
                    origin[name] = "macros"
                elif re.match(r"^sg13g2_tie(lo|hi)$", master):
                    origin[name] = "synthesized tie cells"
                elif re.match(r"^sg13g2_(buf|dlygate)", master):
                    origin[name] = "synthesized buffers"
                else:
                    origin[name] = "synthesized logic cells"
            summary.append(stage_summary("1_2 synthesized netlist", previous, areas, kinds))
            first = False

        # Added
        for name in cells.keys() - previous.keys():
            master = cells[name]
            label = name_class(name, master, kinds)
            if label == "other":
                others[(stage, name, master)] += 1
            origin[name] = label
            book(stage, label, "added", 1, areas[master])

        # Removed
        for name in previous.keys() - cells.keys():
            master = previous[name]
            label = origin.get(name, "other")
            book(stage, label, "removed", -1, -areas[master])

        # Resized or swapped
        for name in cells.keys() & previous.keys():
            old, new = previous[name], cells[name]
            if old == new:
                continue

            # A round's refill can give a fill cell's name another fill master
            if kinds.get(old) in APART_TYPES and kinds.get(new) in APART_TYPES:
                continue
            delta = areas[new] - areas[old]
            if old.startswith("sg13g2_df") and new == old.replace("sg13g2_df", "sg13g2_sdf"):
                book(stage, "scan swap, flip-flop to scan flip-flop", "swapped", 1, delta)
            else:
                book(stage, f"resizes of {origin.get(name, 'other')}", "resized", 1, delta)

        summary.append(stage_summary(stage, cells, areas, kinds))
        previous = cells

    # Final netlist by origin
    composition = collections.OrderedDict()
    for name, master in previous.items():
        if not standard(master, kinds):
            continue
        entry = composition.setdefault(origin.get(name, "other"), [0, 0.0])
        entry[0] += 1
        entry[1] += areas[master]

    write_report(arguments, ledger, summary, composition, others)


def stage_summary(stage, cells, areas, kinds):
    standard_cells = [master for master in cells.values() if standard(master, kinds)]
    apart = collections.Counter()
    apart_area = collections.Counter()
    for master in cells.values():
        if kinds.get(master) in APART_TYPES:
            apart[APART_TYPES[kinds[master]]] += 1
            apart_area[APART_TYPES[kinds[master]]] += areas[master]
    return {
        "stage": stage,
        "cells": len(standard_cells),
        "area": sum(areas[master] for master in standard_cells),
        "diodes": sum(1 for master in standard_cells if kinds.get(master) == "CORE_ANTENNACELL"),
        "clock_gates": sum(1 for master in standard_cells if CLOCK_GATE_MASTERS.match(master)),
        "fill": apart["fill cells"],
        "fill_area": apart_area["fill cells"],
        "taps": apart["tap cells"] + apart["end cells"],
    }


def ledger_order(item):
    (stage, label, kind), _ = item
    stage_index = [name for name, *_ in STAGES].index(stage)
    kind_index = ["swapped", "removed", "added", "resized"].index(kind)
    labels = [name for _, name in NAME_CLASSES]
    base_label = label.replace("resizes of ", "")
    label_index = labels.index(base_label) if base_label in labels else len(labels)
    return (stage_index, kind_index, label_index, label)


def write_report(arguments, ledger, summary, composition, others):
    ledger = collections.OrderedDict(sorted(ledger.items(), key=ledger_order))
    print("Standard cells at each stage (fill, tap and end cells apart)")
    print(f"{'stage':<26}{'cells':>9}{'area um2':>13}{'diodes':>8}{'clock gates':>13}"
          f"{'fill':>8}{'fill um2':>11}{'tap/end':>9}")
    for row in summary:
        print(f"{row['stage']:<26}{row['cells']:>9,}{row['area']:>13,.0f}{row['diodes']:>8}"
              f"{row['clock_gates']:>13}{row['fill']:>8,}{row['fill_area']:>11,.0f}{row['taps']:>9}")

    print()
    print("Changes by stage and class (resized and swapped cells add no count)")
    print(f"{'stage':<20}{'kind':<9}{'class':<58}{'cells':>8}{'area um2':>12}")
    cell_total = summary[0]["cells"]
    area_total = summary[0]["area"]
    for (stage, label, kind), (count, area) in ledger.items():
        if label in ("fill cells", "tap cells", "end cells"):
            continue
        shown = count if kind in ("added", "removed") else f"({count})"
        print(f"{stage:<20}{kind:<9}{label:<58}{shown:>8}{area:>+12,.1f}")
        if kind in ("added", "removed"):
            cell_total += count
        area_total += area
    print(f"{'sum from the synthesized netlist':<87}{cell_total:>8,}{area_total:>12,.1f}")
    final = summary[-1]
    print(f"{'final database':<87}{final['cells']:>8,}{final['area']:>12,.1f}")
    if cell_total != final["cells"] or abs(area_total - final["area"]) > 0.5:
        print("ERROR: the changes do not add up to the final database")
        sys.exit(1)

    print()
    print("Final standard cells by origin")
    print(f"{'origin':<58}{'cells':>8}{'area um2':>12}")
    for label, (count, area) in sorted(composition.items(), key=lambda item: -item[1][1]):
        print(f"{label:<58}{count:>8,}{area:>12,.1f}")
    print(f"{'total':<58}{sum(c for c, a in composition.values()):>8,}"
          f"{sum(a for c, a in composition.values()):>12,.1f}")

    print()
    if others:
        print(f"Unclassified new cells: {sum(others.values())}")
        for (stage, name, master), count in sorted(others.items())[:40]:
            print(f"  {stage:<20}{name:<50}{master}")
    else:
        print("Unclassified new cells: 0")

    print()
    print("Tool lines")
    for stage, *_ in STAGES:
        for line in log_lines(arguments.build, stage):
            print(f"  {stage:<20}{line}")

    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "cell_stages.csv"), "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(summary[0].keys()))
            writer.writeheader()
            writer.writerows(summary)
        with open(os.path.join(arguments.out, "cell_changes.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["stage", "kind", "class", "cells", "area_um2"])
            for (stage, label, kind), (count, area) in ledger.items():
                writer.writerow([stage, kind, label, count, f"{area:.3f}"])
        with open(os.path.join(arguments.out, "cell_origins.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["origin", "cells", "area_um2"])
            for label, (count, area) in composition.items():
                writer.writerow([label, count, f"{area:.3f}"])


main()
