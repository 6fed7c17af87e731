# ==============================================================================
# power_diagnosis.py
# Power by cell class, clock tree level and buffered net
# ==============================================================================

"""Reads sign-off's per-instance power table and the routed database that it
was taken from, and writes three tables:

    classes.tsv     power by cell class (instance name and master)
    tree.tsv        the clock trees by level and cell, with sinks a leaf
    buffered.tsv    the nets that timing-driven placement's repair buffered,
                    by the reason its buffers were needed

Run with

    openroad -python -exit scripts/power_diagnosis.py DATABASE INSTANCES OUT

where INSTANCES is build/signoff/NAME/power/instances.tsv."""

import argparse
import collections
import csv
import os
import re
import sys

import odb

# Instance name prefixes of the flow's cells
CLOCK_PREFIXES = ("clkbuf", "clknet", "delaybuf", "clkload")
SETUP_PREFIXES = ("rebuffer", "detour_buffer", "split", "wire", "input", "output", "gate_clone", "sizeup")

# Fanout limit of the kit's Liberty
FANOUT_LIMIT = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("instances")
    parser.add_argument("out")
    return parser.parse_args()


def read_power(path):
    power = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    if not power:
        sys.exit(f"power_diagnosis: no rows in {path}")
    return power


def plain(name):
    return name.replace("\\", "")


def cell_class(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAMs"
    if name.startswith("spare"):
        return "spare cells"
    if "fill" in master or "tap" in master or "decap" in master:
        return "fill and taps"
    if master.startswith("sg13g2_tie"):
        return "ties"
    if re.match(r"sg13g2_s?df", master) or "dlhq" in master or "dllrq" in master:
        return "registers, clock pins included"
    if "lgcp" in master:
        return "clock gates"
    if name.startswith(CLOCK_PREFIXES) or name.endswith("_clock_root") or "_clock_tap" in name \
            or re.search(r"_branch\d+_buffer$", name):
        return "clock tree"
    if name.startswith("place"):
        return "buffers of placement repair"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(SETUP_PREFIXES):
        return "setup, wire and port buffers"
    if master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
        return "other buffers and inverters"
    return "logic"


def is_buffer(master):
    return master.startswith(("sg13g2_buf", "sg13g2_inv"))


def is_clock_sink(iterm):
    master = iterm.getInst().getMaster()
    name = iterm.getMTerm().getName()
    return (master.isBlock() and name == "A_CLK") or (name in ("CLK", "GATE") and not is_buffer(master.getName()))


def write_classes(power, block, out):
    totals = collections.defaultdict(lambda: [0, 0.0])
    for inst in block.getInsts():
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        if name not in power:
            continue
        label = cell_class(name, master)
        totals[label][0] += 1
        totals[label][1] += power[name][1]
    grand = sum(value[1] for value in totals.values())
    with open(os.path.join(out, "classes.tsv"), "w") as table:
        table.write("class\tcells\tmW\tshare\n")
        for label, (count, milliwatts) in sorted(totals.items(), key=lambda item: -item[1][1]):
            table.write(f"{label}\t{count}\t{milliwatts:.2f}\t{100 * milliwatts / grand:.1f}%\n")
        table.write(f"total\t{sum(v[0] for v in totals.values())}\t{grand:.2f}\t100.0%\n")
    return grand


def walk_tree(block, power, out):
    """Levels count the buffers and inverters from the clock port. A clock
    gate starts its branch again one level below its own."""
    rows = collections.defaultdict(lambda: [0, 0.0, 0, 0])
    leaf_sinks = collections.Counter()
    pending = []
    for port in ("clk_core", "hclk"):
        net = block.findNet(port)
        if net is None:
            sys.exit(f"power_diagnosis: no net {port}")
        pending.append((port, net, 0))
    seen = set()
    while pending:
        root, net, level = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        sinks = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if inst.getName().startswith("spare"):
                continue
            if is_buffer(master):
                key = (root, level + 1, master)
                rows[key][0] += 1
                rows[key][1] += power.get(plain(inst.getName()), ("", 0.0))[1]
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append((root, output.getNet(), level + 1))
            elif "lgcp" in master:
                sinks += 1
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append((root + "/gated", output.getNet(), level))
            elif is_clock_sink(iterm):
                sinks += 1
        if sinks:
            leaf_sinks[(root, level)] += sinks
            rows[(root, level, "(leaf nets)")][2] += 1
            rows[(root, level, "(leaf nets)")][3] += sinks
    write_roles(block, power, out)
    with open(os.path.join(out, "tree.tsv"), "w") as table:
        table.write("root\tlevel\tcell\tcells\tmW\tleaf_nets\tsinks\tsinks_a_leaf\n")
        for (root, level, master), (count, milliwatts, nets, sinks) in sorted(rows.items()):
            ratio = f"{sinks / nets:.2f}" if nets else ""
            table.write(f"{root}\t{level}\t{master}\t{count}\t{milliwatts:.3f}\t{nets}\t{sinks}\t{ratio}\n")


def tree_role(inst):
    """Role of a clock tree cell by what its output drives."""
    name = inst.getName()
    if "_clock_tap" in name:
        return "SRAM clock chain"
    if name.endswith("_clock_root"):
        return "channel root"
    output = None
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            output = iterm.getNet()
    if output is None or not [i for i in output.getITerms() if i.isInputSignal()]:
        return "dummy load"
    sinks = [i for i in output.getITerms() if i.isInputSignal() and not is_buffer(i.getInst().getMaster().getName())]
    if sinks:
        return "leaf"
    return "trunk"


def write_roles(block, power, out):
    rows = collections.defaultdict(lambda: [0, 0.0, 0, collections.Counter()])
    for inst in block.getInsts():
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        if cell_class(name, master) != "clock tree":
            continue
        role = tree_role(inst)
        row = rows[role]
        row[0] += 1
        row[1] += power.get(name, ("", 0.0))[1]
        row[3][master.replace("sg13g2_", "")] += 1
        if role == "leaf":
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    row[2] += sum(1 for i in iterm.getNet().getITerms() if i.isInputSignal())
    with open(os.path.join(out, "tree_roles.tsv"), "w") as table:
        table.write("role\tcells\tmW\tloads_a_cell\tmasters\n")
        for role, (count, milliwatts, loads, masters) in sorted(rows.items()):
            ratio = f"{loads / count:.2f}" if loads else ""
            names = " ".join(f"{m}x{c}" for m, c in sorted(masters.items()))
            table.write(f"{role}\t{count}\t{milliwatts:.2f}\t{ratio}\t{names}\n")


def net_box(net):
    box = None
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            x, y = iterm.getInst().getLocation()
        box = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            box = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    return box


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def buffered_nets(block, power, out):
    """Each placement buffer belongs to the net of the first driver above
    it that is not a placement buffer. That net's buffers, loads and span
    give the reason."""
    dbu = block.getDbUnitsPerMicron()
    groups = collections.defaultdict(lambda: {"buffers": 0, "mW": 0.0, "masters": collections.Counter(), "loads": 0, "box": None})
    for inst in block.getInsts():
        if not inst.getName().startswith("place"):
            continue
        current = inst
        root_net = None
        for _ in range(64):
            input_net = None
            for iterm in current.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    input_net = iterm.getNet()
            if input_net is None:
                break
            driver = driver_of(input_net)
            root_net = input_net
            if driver is None or not driver.getName().startswith("place"):
                break
            current = driver
        if root_net is None:
            continue
        group = groups[root_net.getName()]
        group["buffers"] += 1
        group["mW"] += power.get(plain(inst.getName()), ("", 0.0))[1]
        group["masters"][inst.getMaster().getName()] += 1

    # Loads and span of each buffered tree
    for name, group in groups.items():
        frontier = [block.findNet(name)]
        loads = 0
        box = None
        while frontier:
            net = frontier.pop()
            net_span = net_box(net)
            if net_span is not None:
                box = net_span if box is None else (min(box[0], net_span[0]), min(box[1], net_span[1]),
                                                   max(box[2], net_span[2]), max(box[3], net_span[3]))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getName().startswith("place"):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            frontier.append(output.getNet())
                else:
                    loads += 1
            loads += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        group["loads"] = loads
        group["box"] = box

    reasons = collections.defaultdict(lambda: [0, 0, 0.0])
    with open(os.path.join(out, "buffered.tsv"), "w") as table:
        table.write("net\tbuffers\tmW\tloads\tspan_um\tmasters\treason\n")
        for name, group in sorted(groups.items(), key=lambda item: -item[1]["mW"]):
            box = group["box"] or (0, 0, 0, 0)
            span = ((box[2] - box[0]) + (box[3] - box[1])) / dbu
            if group["loads"] > FANOUT_LIMIT:
                reason = "fanout over 8"
            elif span > 300:
                reason = "span over 300 um"
            elif span > 100:
                reason = "span 100 to 300 um"
            else:
                reason = "short, few loads"
            reasons[reason][0] += 1
            reasons[reason][1] += group["buffers"]
            reasons[reason][2] += group["mW"]
            masters = " ".join(f"{master.replace('sg13g2_', '')}x{count}" for master, count in sorted(group["masters"].items()))
            table.write(f"{name}\t{group['buffers']}\t{group['mW']:.4f}\t{group['loads']}\t{span:.0f}\t{masters}\t{reason}\n")
    with open(os.path.join(out, "buffered_reasons.tsv"), "w") as table:
        table.write("reason\tnets\tbuffers\tmW\n")
        for reason, (nets, buffers, milliwatts) in sorted(reasons.items()):
            table.write(f"{reason}\t{nets}\t{buffers}\t{milliwatts:.2f}\n")


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    power = read_power(arguments.instances)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    grand = write_classes(power, block, arguments.out)
    walk_tree(block, power, arguments.out)
    buffered_nets(block, power, arguments.out)
    print(f"power_diagnosis: {grand:.2f} mW in {len(power)} instances, tables in {arguments.out}")


main()
