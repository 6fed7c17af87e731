# ==============================================================================
# compare_liberty.py
# Hand-off Liberty model against the block's port timing
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent

# Largest difference allowed between a model figure and the block's own, in
# ns. The writer copies the setup, hold and insertion figures from the same
# timer on the same extraction, so they agree to the model's 10 fs print
# resolution, and 1 ps allows for rounding alone. The clock-to-output is a
# table of the port driver's delay against load, which leaves out the
# resistance of the block's own wire to the port. That wire costs its
# resistance times the external load, up to 17 ps on the longest port wire
# (rast_data[86], 372 fF) at the fast corner, so 20 ps is allowed there. A
# stale model, one of another corner or revision, or an edited arc differs
# by more.
TOLERANCE_NS = {
    "setup": 0.001,
    "hold": 0.001,
    "insertion_min": 0.001,
    "insertion_max": 0.001,
    "clock_output_max": 0.020,
}

# SDC's output load, in pF
OUTPUT_LOAD_PF = 0.020

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

SRAM_MASTERS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]

INTERFACES = [
    ("dma", r"dma_(valid|data\[\d+\]|last|ready)"),
    ("rasterizer", r"rast_(ready|valid|data\[\d+\])"),
    ("ahb", r"(hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|hreadyout|hresp|hrdata\[\d+\])"),
    ("interrupt", r"irq"),
    ("resets", r"(rst_n|hresetn)"),
    ("scan", r"(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)"),
    ("clocks", r"(clk_core|hclk)"),
]

# Figures that the model carries and that are held to the tolerance
CARRIED = tuple(TOLERANCE_NS)

# Figures where the larger value is the worse one
LARGER_IS_WORSE = ("setup", "hold", "clock_output_max", "insertion_max")

VIEWS = ("ideal", "derated")


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return name
    return "other"


# ==============================================================================
# Liberty model
# ==============================================================================

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse_liberty(text):
    tokens = tokenize(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1].attributes[name] = value
            position += 3
            continue
        if following != "(":
            raise ValueError(f"unparsed Liberty token '{name} {following}'")
        end = tokens.index(")", position)
        arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(name, []).append(arguments)
    if len(stack) != 1:
        raise ValueError("unbalanced braces in the Liberty file")
    return root


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


def table_value(group, load):
    values = numbers(group.attributes["values"][0][0])
    if "index_1" not in group.attributes:
        if len(values) != 1:
            raise ValueError(f"table {group.kind} has no index but {len(values)} values")
        return values[0]
    index = numbers(group.attributes["index_1"][0][0])
    if len(index) != len(values):
        raise ValueError(f"table {group.kind} has {len(index)} loads and {len(values)} values")
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(i for i in range(len(index) - 1) if index[i] <= load)
    span = index[lower + 1] - index[lower]
    share = (load - index[lower]) / span
    return values[lower] + share * (values[lower + 1] - values[lower])


def model_figures(path):
    library = parse_liberty(Path(path).read_text())
    cells = [group for group in library.groups[0].groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        if group.kind == "bus":
            pins.extend(member for member in group.groups if member.kind == "pin")
    figures = {}
    for pin in pins:
        port = pin.arguments[0]
        capacitance = float(pin.attributes.get("capacitance", "0"))
        for timing in (group for group in pin.groups if group.kind == "timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", port)
            tables = {group.kind: group for group in timing.groups}
            if timing_type in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                kind = "setup" if timing_type in ("setup_rising", "recovery_rising") else "hold"
                for transition in ("rise", "fall"):
                    table = tables.get(f"{transition}_constraint")
                    if table:
                        figures[(kind, port, clock, transition)] = table_value(table, 0.0)
            elif timing_type == "rising_edge":
                # A chip timer adds the pin's own capacitance, the block's
                # wire to the port, to the load it looks the table up at
                load = OUTPUT_LOAD_PF + capacitance
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table:
                        value = table_value(table, load)
                        figures[("clock_output_max", port, clock, transition)] = value
                        figures[("clock_output_min", port, clock, transition)] = value
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                if timing.attributes.get("timing_sense", "positive_unate") != "positive_unate":
                    continue
                table = tables.get("cell_rise")
                if table:
                    kind = "insertion_min" if timing_type.startswith("min") else "insertion_max"
                    figures[(kind, port, port, "rise")] = table_value(table, 0.0)
            else:
                raise ValueError(f"{port}: timing type {timing_type} is not compared")
    return figures


# ==============================================================================
# Block figures
# ==============================================================================

def cell_libraries(corner):
    stdcell_corner, sram_corner = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    libraries = [platform / f"sg13g2_stdcell_{stdcell_corner}.lib"]
    libraries += [srams / f"{master}_{sram_corner}.lib" for master in SRAM_MASTERS]
    for library in libraries:
        if not library.is_file():
            raise FileNotFoundError(f"no cell library {library}")
    return libraries


def block_figures(arguments, table_path):
    environment = dict(os.environ)
    environment["GSQ_CELL_LIBS"] = " ".join(str(path) for path in cell_libraries(arguments.corner))
    environment["GSQ_ODB"] = str(Path(arguments.odb).resolve())
    environment["GSQ_SPEF"] = str(Path(arguments.spef).resolve())
    environment["GSQ_SDC"] = str(Path(arguments.sdc).resolve())
    environment["GSQ_PORT_TIMING"] = str(table_path)
    if arguments.period:
        environment["GSQ_CORE_PERIOD"] = arguments.period
    log_path = table_path.with_suffix(".log")
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads),
               str(SCRIPT_DIR / "compare_liberty.tcl")]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"openroad exited with {result.returncode}; see {log_path}")
    log_text = log_path.read_text()
    for view in VIEWS:
        if f"Port timing of the {view} view written." not in log_text:
            raise RuntimeError(f"the {view} view was not finished; see {log_path}")
    errors = [line for line in log_text.splitlines() if line.startswith("[ERROR")]
    if errors:
        raise RuntimeError(f"openroad reported errors, first: {errors[0]}")
    figures = {view: {} for view in VIEWS}
    for number, line in enumerate(table_path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in VIEWS:
            raise ValueError(f"{table_path}:{number}: unparsed line '{line}'")
        view, kind, port, clock, transition, value = fields
        figures[view][(kind, port, clock, transition)] = float(value)
    return figures


# ==============================================================================
# Comparison
# ==============================================================================

def worst(kind, values):
    return max(values) if kind in LARGER_IS_WORSE else min(values)


def compare(model, block):
    rows = []
    failures = []
    keys = set(model) | set(block["ideal"])
    groups = {}
    for key in keys:
        kind, port, clock, transition = key
        groups.setdefault((kind, port, clock), []).append(transition)
    for (kind, port, clock), transitions in sorted(groups.items(), key=lambda item: (interface_of(item[0][1]), item[0])):
        label = f"{kind} {port} {clock}"
        differences = {view: [] for view in VIEWS}
        model_values = []
        ideal_values = []
        for transition in sorted(transitions):
            key = (kind, port, clock, transition)
            if key not in model:
                if kind in CARRIED:
                    failures.append(f"{label} {transition}: the block has it, the model has no arc")
                continue
            if key not in block["ideal"]:
                if kind in CARRIED:
                    failures.append(f"{label} {transition}: the model has it, the block has no path")
                continue
            model_values.append(model[key])
            ideal_values.append(block["ideal"][key])
            for view in VIEWS:
                if key in block[view]:
                    differences[view].append(model[key] - block[view][key])
            difference = model[key] - block["ideal"][key]
            if kind in CARRIED and abs(difference) > TOLERANCE_NS[kind]:
                failures.append(f"{label} {transition}: model {model[key]:.4f} ns, block {block['ideal'][key]:.4f} ns, "
                                f"difference {difference * 1000:+.1f} ps, allowed {TOLERANCE_NS[kind] * 1000:.0f} ps")
        if not model_values:
            continue
        extreme = {view: max(values, key=abs) if values else None for view, values in differences.items()}
        rows.append((interface_of(port), kind, port, clock, worst(kind, model_values), worst(kind, ideal_values), extreme))
    return rows, failures


def picoseconds(value):
    return "       -" if value is None else f"{value * 1000:+8.1f}"


def print_table(rows, corner):
    print(f"Port figures at the {corner} corner (ns; differences model minus block in ps)")
    print(f"{'interface':<11} {'figure':<17} {'port':<14} {'clock':<9} {'model':>8} {'block':>8} "
          f"{'ideal':>8} {'derated':>8}")
    for interface, kind, port, clock, model_value, block_value, extreme in rows:
        print(f"{interface:<11} {kind:<17} {port:<14} {clock:<9} {model_value:8.4f} {block_value:8.4f} "
              f"{picoseconds(extreme['ideal'])} {picoseconds(extreme['derated'])}")


def print_summary(rows, corner):
    summary = {}
    for interface, kind, port, clock, model_value, block_value, extreme in rows:
        entry = summary.setdefault((interface, kind, clock), {"ports": set(), **{view: [] for view in VIEWS}})
        entry["ports"].add(port)
        for view in VIEWS:
            if extreme[view] is not None:
                entry[view].append(extreme[view])
    print()
    print(f"Per-interface summary at the {corner} corner (model minus block, ps, min / max)")
    print(f"{'interface':<11} {'figure':<17} {'clock':<9} {'ports':>5} {'ideal':>17} {'derated':>17}")
    for (interface, kind, clock), entry in sorted(summary.items()):
        spans = []
        for view in VIEWS:
            values = entry[view]
            spans.append(f"{min(values) * 1000:+8.1f}/{max(values) * 1000:+8.1f}" if values else f"{'-':>17}")
        print(f"{interface:<11} {kind:<17} {clock:<9} {len(entry['ports']):5d} {spans[0]:>17} {spans[1]:>17}")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database (.odb)")
    parser.add_argument("--liberty", required=True, help="hand-off Liberty model of the corner")
    parser.add_argument("--spef", required=True, help="sign-off extraction of the corner")
    parser.add_argument("--sdc", required=True, help="functional SDC")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--period", help="clk_core period in ns (default: the SDC's)")
    parser.add_argument("--out", required=True, help="folder for the block's figures and log")
    parser.add_argument("--threads", type=int, default=3)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table_path = out / f"port_timing_{arguments.corner}.tsv"
    try:
        model = model_figures(arguments.liberty)
        block = block_figures(arguments, table_path)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  {error}")
        return 1
    if not model or not block["ideal"]:
        print("FAIL  no figures were read")
        return 1
    rows, failures = compare(model, block)
    print_table(rows, arguments.corner)
    print_summary(rows, arguments.corner)
    print()
    carried = sum(1 for key in model if key[0] in CARRIED)
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"FAIL  {len(failures)} of {carried} model figures differ by more than their tolerance "
              f"or have no counterpart")
        return 1
    print(f"PASS  {carried} model figures within their tolerance of the block's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
