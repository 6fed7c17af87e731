#!/usr/bin/env python3
# ==============================================================================
# estimate_gap.py
# Global-route estimates against the sign-off extraction, per net
# ==============================================================================

"""Times the globally routed database with the flow's slow-corner wire
estimates (platform setRC.tcl, then flow/wire_rc.tcl, then
estimate_parasitics -global_routing, as the global-route stage does) and the
routed database with the sign-off extraction's slow SPEF, with the same
Liberty and SDC in both sessions. For every signal net it compares the total
capacitance seen by the driver and the largest slew at the net's sinks, and
from the spread of extracted over estimated it derives the repair margin that
the gap needs. Run with

    python3 scripts/estimate_gap.py BUILD [--out DIR] [--threads 2]

where BUILD holds flow/results/ihp-sg13g2/gsq/base and
signoff/gsq-routed/parasitics. Each timing session is a child
openroad -python process that runs this file with --measure."""

import argparse
import csv
import math
import os
import subprocess
import sys

PLATFORM = "ihp-sg13g2"
DESIGN = "gsq"
SRAM_MASTERS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]

# Margin that the global-route hook keeps on capacitance and slew (percent),
# read from the hook itself
def hook_margin():
    hook = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "grt_pre.tcl")
    margins = {}
    with open(hook) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "set" and words[1] in ("::env(CAP_MARGIN)", "::env(SLEW_MARGIN)"):
                margins[words[1]] = int(words[2])
    if len(margins) != 2 or len(set(margins.values())) != 1:
        raise SystemExit(f"ERROR: no single CAP_MARGIN and SLEW_MARGIN in {hook}: {margins}")
    return next(iter(margins.values()))


FLOW_MARGIN = hook_margin()

# Ratio allowance on top of the 99.9th percentile, for what one routed
# database cannot show: other placements of the same nets after a netlist
# or floorplan change, and the ECO rounds' reroutes
ALLOWANCE = 0.10

FIELDS = [
    "net", "driver", "driver_master", "loads", "ports",
    "cap_total", "cap_pins", "cap_limit",
    "slew_sink_max", "slew_driver", "slew_usage", "slew_limit_sink",
    "length_um", "layers",
]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder of the run")
    parser.add_argument("--out", default="estimate_gap", help="folder for the tables")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wire-rc", help="wire estimate script to try instead of flow/wire_rc.tcl")
    parser.add_argument("--measure", choices=["estimate", "extract"], help=argparse.SUPPRESS)
    parser.add_argument("--table", help=argparse.SUPPRESS)
    return parser.parse_args()


def paths(build):
    results = os.path.join(build, "flow", "results", PLATFORM, DESIGN, "base")
    parasitics = os.path.join(build, "signoff", "gsq-routed", "parasitics")
    return {
        "estimate_db": os.path.join(results, "5_1_grt.odb"),
        "estimate_sdc": os.path.join(results, "5_1_grt.sdc"),
        "extract_db": os.path.join(results, "6_final.odb"),
        "extract_sdc": os.path.join(results, "6_final.sdc"),
        "spef": os.path.join(parasitics, "slow_1p08V_125C.spef"),
    }


# ==============================================================================
# Timing session (inside openroad -python)
# ==============================================================================

def measure(arguments):
    from openroad import Design, Tech, Timing
    import odb

    files = paths(arguments.build)
    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", PLATFORM)
    sram_dir = os.path.join(os.environ["PDK_ROOT"], PLATFORM, "libs.ref", "sg13g2_sram", "lib")
    flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    os.environ["PLATFORM_DIR"] = platform_dir

    tech = Tech()
    design = Design(tech)

    # evalTclString drops a command's error, so each command runs under catch
    def tcl(command):
        print(f"> {command}", flush=True)
        status = design.evalTclString(f"catch {{{command}}} gap_result")
        result = design.evalTclString("set gap_result")
        if status.strip() != "0":
            sys.exit(f"ERROR: {command}: {result}")
        if result:
            print(result, flush=True)
        return result

    tcl("define_corners slow")
    tcl(f"read_liberty -corner slow {platform_dir}/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    for master in SRAM_MASTERS:
        tcl(f"read_liberty -corner slow {sram_dir}/{master}_slow_1p08V_125C.lib")

    if arguments.measure == "estimate":
        tcl(f"read_db {files['estimate_db']}")
        tcl(f"read_sdc {files['estimate_sdc']}")
        tcl(f"source {platform_dir}/setRC.tcl")
        tcl(f"source {arguments.wire_rc or os.path.join(flow_dir, 'wire_rc.tcl')}")
        tcl("estimate_parasitics -global_routing")
    else:
        tcl(f"read_db {files['extract_db']}")
        tcl(f"read_sdc {files['extract_sdc']}")
        tcl(f"read_spef {files['spef']}")
        tcl("report_parasitic_annotation")
    tcl("report_worst_slack -max -digits 3")

    timing = Timing(design)
    corner = timing.getCorners()[0]
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    rows = []
    for net in block.getNets():
        if net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1 or not (loads or ports):
            continue
        driver = drivers[0]

        # Usage of each pin's own slew limit, driver and sinks
        slew_usage = 0.0
        slew_sink_max = 0.0
        slew_limit_sink = 0.0
        for iterm in [driver] + loads:
            slew = timing.getPinSlew(iterm, Timing.Max)
            limit = timing.getMaxSlewLimit(iterm.getMTerm())
            if limit > 0:
                slew_usage = max(slew_usage, slew / limit)
            if iterm is not driver and slew >= slew_sink_max:
                slew_sink_max = slew
                slew_limit_sink = limit
        for bterm in ports:
            slew_sink_max = max(slew_sink_max, timing.getPinSlew(bterm, Timing.Max))

        pin_cap = sum(timing.getPortCap(iterm, corner, Timing.Max) for iterm in loads)
        length = 0.0
        layers = {}
        wire = net.getWire()
        if wire is not None:
            walker = odb.dbWirePathItr()
            walker.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while walker.getNextPath(path):
                while walker.getNextShape(shape):
                    if shape.shape.isVia():
                        continue
                    segment = shape.shape.getLength() / units
                    name = shape.shape.getTechLayer().getName()
                    layers[name] = layers.get(name, 0.0) + segment
                    length += segment
        rows.append({
            "net": net.getName(),
            "driver": f"{driver.getInst().getName()}/{driver.getMTerm().getName()}",
            "driver_master": driver.getInst().getMaster().getName(),
            "loads": len(loads),
            "ports": len(ports),
            "cap_total": timing.getNetCap(net, corner, Timing.Max),
            "cap_pins": pin_cap,
            "cap_limit": timing.getMaxCapLimit(driver.getMTerm()),
            "slew_sink_max": slew_sink_max,
            "slew_driver": timing.getPinSlew(driver, Timing.Max),
            "slew_usage": slew_usage,
            "slew_limit_sink": slew_limit_sink,
            "length_um": round(length, 2),
            "layers": " ".join(f"{name}:{value:.0f}" for name, value
                               in sorted(layers.items(), key=lambda item: -item[1])),
        })

    with open(arguments.table, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"MEASURED {arguments.measure} {len(rows)} signal nets", flush=True)


# ==============================================================================
# Comparison
# ==============================================================================

def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def read_table(path):
    with open(path) as stream:
        rows = {}
        for row in csv.DictReader(stream):
            for field in FIELDS[3:-1]:
                row[field] = float(row[field])
            rows[row["net"]] = row
        return rows


def spread_line(label, ratios):
    if not ratios:
        return f"{label:<46}{0:>7}  (none)"
    return (f"{label:<46}{len(ratios):>7,}{percentile(ratios, 0.5):>8.3f}{percentile(ratios, 0.9):>8.3f}"
            f"{percentile(ratios, 0.99):>8.3f}{percentile(ratios, 0.999):>8.3f}{max(ratios):>8.3f}")


def least_squares(rows, values):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(matrix[index][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(column + 1, size):
            factor = matrix[row][column] / matrix[column][column]
            for index in range(column, size):
                matrix[row][index] -= factor * matrix[column][index]
            vector[row] -= factor * vector[column]
    solution = [0.0] * size
    for row in reversed(range(size)):
        solution[row] = (vector[row] - sum(matrix[row][index] * solution[index]
                                           for index in range(row + 1, size))) / matrix[row][row]
    return solution


def needed_margin(ratio):
    return 100.0 * (1.0 - 1.0 / (ratio * (1.0 + ALLOWANCE)))


def compare(estimate, extract, out):
    common = [name for name in estimate if name in extract]
    nets = []
    for name in common:
        before = estimate[name]
        after = extract[name]
        if before["cap_total"] <= 0 or before["slew_sink_max"] <= 0:
            continue
        cap_usage = before["cap_total"] / before["cap_limit"] if before["cap_limit"] > 0 else 0.0
        cap_usage_after = after["cap_total"] / after["cap_limit"] if after["cap_limit"] > 0 else 0.0
        wire_before = before["cap_total"] - before["cap_pins"]
        wire_after = after["cap_total"] - after["cap_pins"]
        layers = {}
        for item in after["layers"].split():
            layer, value = item.split(":")
            layers[layer] = float(value)
        metal5 = layers.get("Metal5", 0.0) / after["length_um"] if after["length_um"] > 0 else 0.0
        nets.append({
            "net": name,
            "metal5_share": metal5,
            "layer_lengths": layers,
            "wire_estimate": wire_before,
            "wire_extract": wire_after,
            "driver": after["driver"],
            "master": after["driver_master"],
            "loads": int(after["loads"]),
            "length": after["length_um"],
            "layers": after["layers"],
            "cap_estimate": before["cap_total"],
            "cap_extract": after["cap_total"],
            "cap_ratio": after["cap_total"] / before["cap_total"],
            "wire_ratio": wire_after / wire_before if wire_before > 1e-16 and not before["ports"] else None,
            "slew_estimate": before["slew_sink_max"],
            "slew_extract": after["slew_sink_max"],
            "slew_ratio": after["slew_sink_max"] / before["slew_sink_max"],
            "cap_usage": cap_usage,
            "cap_usage_after": cap_usage_after,
            "slew_usage": before["slew_usage"],
            "slew_usage_after": after["slew_usage"],
            "usage": max(cap_usage, before["slew_usage"]),
            "usage_after": max(cap_usage_after, after["slew_usage"]),
        })

    print(f"Signal nets: {len(estimate):,} at the estimate, {len(extract):,} at the extraction, "
          f"{len(common):,} in both, {len(nets):,} compared")
    print()

    bands = [
        ("all signal nets", nets),
        ("nets at 25% or more of a limit (estimate)", [n for n in nets if n["usage"] >= 0.25]),
        (f"nets at {100 - FLOW_MARGIN}% or more of a limit (estimate)",
         [n for n in nets if n["usage"] >= 1 - FLOW_MARGIN / 100]),
        ("nets with under 10% of their length on Metal5", [n for n in nets if n["metal5_share"] < 0.10]),
        ("nets with 10% to 50% on Metal5", [n for n in nets if 0.10 <= n["metal5_share"] <= 0.50]),
        ("nets with over 50% on Metal5", [n for n in nets if n["metal5_share"] > 0.50]),
    ]
    header = f"{'':<46}{'nets':>7}{'median':>8}{'90th':>8}{'99th':>8}{'99.9th':>8}{'max':>8}"
    for label, group in bands:
        print(f"Extracted over estimated, {label}")
        print(header)
        print(spread_line("total capacitance", [n["cap_ratio"] for n in group]))
        print(spread_line("wire capacitance (nets without ports)",
                          [n["wire_ratio"] for n in group if n["wire_ratio"] is not None]))
        print(spread_line("largest sink slew", [n["slew_ratio"] for n in group]))
        print(spread_line("share of the limit used", [n["usage_after"] / n["usage"]
                                                      for n in group if n["usage"] > 0]))
        if group:
            print(f"{'largest share of a limit, estimate and extracted':<46}"
                  f"{max(n['usage'] for n in group):>15.3f}{max(n['usage_after'] for n in group):>8.3f}")
        print()

    print("Wire capacitance per micron of routed length, least squares over nets")
    print("without ports and over 20 um (fF/um)")
    fitted = [n for n in nets if n["wire_ratio"] is not None and n["length"] > 20]
    layer_names = ["Metal2", "Metal3", "Metal4", "Metal5"]
    rows = [[n["layer_lengths"].get(layer, 0.0) for layer in layer_names] for n in fitted]
    estimate_fit = least_squares(rows, [n["wire_estimate"] * 1e15 for n in fitted])
    extract_fit = least_squares(rows, [n["wire_extract"] * 1e15 for n in fitted])
    print(f"{'layer':<10}{'estimate':>10}{'extracted':>11}{'ratio':>8}   ({len(fitted):,} nets)")
    for layer, before, after in zip(layer_names, estimate_fit, extract_fit):
        print(f"{layer:<10}{before:>10.4f}{after:>11.4f}{after / before:>8.2f}")
    print()

    print("Usage of the limits (largest of capacitance and slew share)")
    print(f"{'':<46}{'estimate':>10}{'extracted':>11}")
    for label, field in (("capacitance, largest", "cap_usage"), ("slew, largest", "slew_usage")):
        print(f"{label:<46}{max(n[field] for n in nets):>10.3f}"
              f"{max(n[field + '_after'] for n in nets):>11.3f}")
    over = [n for n in nets if n["usage_after"] > 1.0]
    print(f"{'nets over a limit at the extraction':<46}{'':>10}{len(over):>11}")
    print()

    print("Margin needed (percent of the limit): 1 - 1 / (99.9th percentile ratio "
          f"times {1 + ALLOWANCE:.2f})")
    for label, group in bands:
        cap = percentile([n["cap_ratio"] for n in group], 0.999)
        slew = percentile([n["slew_ratio"] for n in group], 0.999)
        print(f"  {label:<46} capacitance {needed_margin(cap):5.1f}   slew {needed_margin(slew):5.1f}")
    print(f"  margin kept at global route: {FLOW_MARGIN}")
    print()

    def worst(title, key, group, count=12):
        print(title)
        print(f"  {'value':>6} {'cap est':>8} {'cap ext':>8} {'slew est':>9} {'slew ext':>9} {'use est':>8} "
              f"{'use ext':>8} {'len um':>7}  {'net':<44} {'driver master':<22} layers")
        for n in sorted(group, key=lambda item: -item[key])[:count]:
            print(f"  {n[key]:>6.3f} {n['cap_estimate'] * 1e15:>8.1f} {n['cap_extract'] * 1e15:>8.1f} "
                  f"{n['slew_estimate'] * 1e12:>9.0f} {n['slew_extract'] * 1e12:>9.0f} {n['usage']:>8.2f} "
                  f"{n['usage_after']:>8.2f} {n['length']:>7.0f}  {n['net'][:44]:<44} {n['master']:<22} "
                  f"{n['layers']}")
        print()

    band = bands[2][1]
    worst("Largest capacitance ratios, all nets (capacitance in fF, slew in ps)", "cap_ratio", nets)
    worst("Largest slew ratios, all nets", "slew_ratio", nets)
    worst(f"Largest capacitance ratios, nets at {100 - FLOW_MARGIN}% or more", "cap_ratio", band)
    worst(f"Largest slew ratios, nets at {100 - FLOW_MARGIN}% or more", "slew_ratio", band)
    worst("Highest extracted share of a limit", "usage_after", nets)

    with open(os.path.join(out, "estimate_gap.csv"), "w", newline="") as stream:
        fields = [field for field in nets[0] if field != "layer_lengths"]
        writer = csv.DictWriter(stream, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(nets)


def main():
    arguments = parse_arguments()
    if arguments.measure:
        measure(arguments)
        return

    for name, path in paths(arguments.build).items():
        if not os.path.exists(path):
            sys.exit(f"ERROR: {name} {path} not found")
    os.makedirs(arguments.out, exist_ok=True)

    tables = {}
    for mode in ("estimate", "extract"):
        table = os.path.join(arguments.out, f"{mode}.csv")
        log = os.path.join(arguments.out, f"{mode}.log")
        command = ["openroad", "-python", "-exit", "-threads", str(arguments.threads),
                   os.path.abspath(__file__), arguments.build, "--measure", mode, "--table", table]
        if arguments.wire_rc:
            command += ["--wire-rc", os.path.abspath(arguments.wire_rc)]
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        with open(log) as stream:
            text = stream.read()
        if status != 0 or f"MEASURED {mode}" not in text:
            sys.exit(f"ERROR: the {mode} session failed (exit {status}); see {log}")
        for line in text.splitlines():
            if line.startswith(("worst slack", "Found ")) or "STA-" in line and "ERROR" in line:
                print(f"{mode}: {line}")
        tables[mode] = read_table(table)
    print()

    compare(tables["estimate"], tables["extract"], arguments.out)


main()
