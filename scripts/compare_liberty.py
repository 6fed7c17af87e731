# ==============================================================================
# compare_liberty.py
# Hand-off timing models against the block's derated port timing
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent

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

# Port groups of the integration datasheet
INTERFACES = [
    ("DMA stream", r"dma_(valid|data\[\d+\]|last|ready)"),
    ("rasterizer", r"rast_(ready|valid|data\[\d+\])"),
    ("AHB-Lite", r"(hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|hresetn"
                 r"|hreadyout|hresp|hrdata\[\d+\])"),
    ("irq", r"irq"),
    ("rst_n", r"rst_n"),
    ("scan", r"(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)"),
    ("clocks", r"(clk_core|hclk)"),
]

# Figures that each model must carry. A chip timer reads the latest model
# for setup and the earliest for hold, so both carry setup and hold.
CARRIED = {
    "max": ("setup", "hold", "clock_output_max", "insertion_min", "insertion_max"),
    "min": ("setup", "hold", "clock_output_min", "insertion_min", "insertion_max"),
}

# Figures where an earlier value than the block's is optimistic; for the
# others a later one is
EARLIEST = ("clock_output_min", "insertion_min")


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


def model_figures(path, side):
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
                # wire to the port, to the load it looks the table up at.
                # The latest model's table is read as the latest figure and
                # the earliest model's as the earliest.
                load = OUTPUT_LOAD_PF + capacitance
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table:
                        figures[(f"clock_output_{side}", port, clock, transition)] = table_value(table, load)
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                if timing.attributes.get("timing_sense", "positive_unate") != "positive_unate":
                    raise ValueError(f"{port}: clock tree path of sense {timing.attributes['timing_sense']}")
                kind = "insertion_min" if timing_type.startswith("min") else "insertion_max"
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table:
                        figures[(kind, port, port, transition)] = table_value(table, 0.0)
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
    table_path.unlink(missing_ok=True)
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads),
               str(SCRIPT_DIR / "compare_liberty.tcl")]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"openroad exited with {result.returncode}; see {log_path}")
    log_text = log_path.read_text()
    if "Port timing of the block written." not in log_text:
        raise RuntimeError(f"the block's port timing was not finished; see {log_path}")
    errors = [line for line in log_text.splitlines() if line.startswith("[ERROR")]
    if errors:
        raise RuntimeError(f"openroad reported errors, first: {errors[0]}")
    figures = {}
    for number, line in enumerate(table_path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            kind, port, clock, transition, value = fields
            figures[(kind, port, clock, transition)] = float(value)
        except ValueError:
            raise ValueError(f"{table_path}:{number}: unparsed line '{line}'") from None
    return figures


# ==============================================================================
# Comparison
# ==============================================================================

def optimism(kind, difference):
    """How far a figure is on the chip's unsafe side, in ns, or 0."""
    if kind in EARLIEST:
        return max(difference, 0.0)
    return max(-difference, 0.0)


def compare(models, block):
    rows = {}
    failures = []
    count = 0
    for side, model in models.items():
        for key in sorted(set(model) | {key for key in block if key[0] in CARRIED[side]}):
            kind, port, clock, transition = key
            label = f"{kind} {port} {clock} {transition}, {side} model"
            if key not in model:
                failures.append(f"{label}: the block has it, the model has no arc")
                continue
            if key not in block:
                failures.append(f"{label}: the model has it, the block has no path")
                continue
            count += 1
            difference = model[key] - block[key]
            if optimism(kind, difference) > 0.0:
                failures.append(f"{label}: model {model[key]:.5f} ns, block {block[key]:.5f} ns, "
                                f"optimistic by {optimism(kind, difference) * 1000:.2f} ps")
            row = rows.setdefault((interface_of(port), kind, port, clock), [])
            row.append((difference, model[key], block[key]))
    return rows, failures, count


def worst_entry(kind, entries):
    """The entry nearest the unsafe side."""
    if kind in EARLIEST:
        return max(entries)
    return min(entries)


def bound(kind):
    return "<= 0" if kind in EARLIEST else ">= 0"


def print_table(rows, corner):
    print(f"Port figures at the {corner} corner, the worst transition and model of each "
          f"(ns; model minus block in ps)")
    print(f"{'interface':<11} {'figure':<17} {'port':<14} {'clock':<9} {'model':>9} {'block':>9} "
          f"{'difference':>10} {'bound':>5}")
    for (interface, kind, port, clock), entries in sorted(rows.items()):
        difference, model_value, block_value = worst_entry(kind, entries)
        print(f"{interface:<11} {kind:<17} {port:<14} {clock:<9} {model_value:9.5f} {block_value:9.5f} "
              f"{difference * 1000:+10.2f} {bound(kind):>5}")


def print_summary(rows, corner):
    summary = {}
    for (interface, kind, port, clock), entries in rows.items():
        entry = summary.setdefault((interface, kind, clock), {"ports": set(), "differences": []})
        entry["ports"].add(port)
        entry["differences"].extend(difference for difference, _, _ in entries)
    print()
    print(f"Pessimism by interface at the {corner} corner: model minus block in ps, smallest and largest")
    print(f"{'interface':<11} {'figure':<17} {'clock':<9} {'ports':>5} {'smallest':>10} {'largest':>10} "
          f"{'bound':>5}  result")
    for (interface, kind, clock), entry in sorted(summary.items()):
        differences = entry["differences"]
        unsafe = sum(1 for difference in differences if optimism(kind, difference) > 0.0)
        result = "pass" if unsafe == 0 else f"FAIL {unsafe} of {len(differences)}"
        print(f"{interface:<11} {kind:<17} {clock:<9} {len(entry['ports']):5d} {min(differences) * 1000:+10.2f} "
              f"{max(differences) * 1000:+10.2f} {bound(kind):>5}  {result}")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database (.odb)")
    parser.add_argument("--max-liberty", required=True, help="model of the latest figures at the corner")
    parser.add_argument("--min-liberty", required=True,
                        help="model of the earliest figures at the corner; a single model is given twice")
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
        models = {
            "max": model_figures(arguments.max_liberty, "max"),
            "min": model_figures(arguments.min_liberty, "min"),
        }
        block = block_figures(arguments, table_path)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  {error}")
        return 1
    if not models["max"] or not models["min"] or not block:
        print("FAIL  no figures were read")
        return 1
    rows, failures, count = compare(models, block)
    print_table(rows, arguments.corner)
    print_summary(rows, arguments.corner)
    print()
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"FAIL  {len(failures)} model figures optimistic against the block's derated timing or "
              f"without a counterpart, of {count} compared at the {arguments.corner} corner")
        return 1
    print(f"PASS  {count} model figures at the {arguments.corner} corner, none optimistic against "
          f"the block's derated timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
