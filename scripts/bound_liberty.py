# ==============================================================================
# bound_liberty.py
# Latest and earliest timing models from measured port figures
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# External loads of the clock-to-output tables, in pF, added to each pin's
# own load. The SDC's 20 fF is one of them.
TABLE_LOADS = (0.000, 0.010, 0.020, 0.040, 0.080, 0.160, 0.300)
MIDPOINTS = (0.005, 0.015, 0.030, 0.060, 0.120, 0.230)

# The model prints 10 fs
STEP_NS = 1e-5

CONSTRAINT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
INSERTION_TYPES = {"min_clock_tree_path": "insertion_min", "max_clock_tree_path": "insertion_max"}
TABLE_TRANSITIONS = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
    "rise_transition": "rise",
    "fall_transition": "fall",
}

# Figures where the later value is the safe one at the chip
LATE_KINDS = ("setup", "hold", "insertion_max", "clock_output_max")


def round_outward(kind, value):
    if kind in LATE_KINDS:
        return math.ceil(value / STEP_NS) * STEP_NS
    return math.floor(value / STEP_NS) * STEP_NS


def number_list(values):
    return ",".join(f"{value:.5f}" for value in values)


# ==============================================================================
# Measured figures
# ==============================================================================

def read_figures(path):
    scalars = {}
    outputs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) == 5 and fields[0] in ("setup", "hold", "insertion_min", "insertion_max"):
                kind, port, clock, transition, value = fields
                scalars[(kind, port, clock, transition)] = float(value)
                continue
            if len(fields) == 7 and fields[0] in ("clock_output_min", "clock_output_max"):
                kind, port, clock, transition, load, delay, slew = fields
                table = outputs.setdefault((kind, port, clock, transition), {})
                table[round(float(load), 3)] = (float(delay), float(slew))
                continue
        except ValueError:
            pass
        raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    for key, table in outputs.items():
        missing = [load for load in TABLE_LOADS + MIDPOINTS if load not in table]
        if missing:
            raise ValueError(f"{' '.join(key)}: no figure at {missing} pF")
    return scalars, outputs


def bounded_table(kind, table):
    """Clock-to-output at the table loads, moved so that the straight line
    between two loads is not optimistic at the midpoint between them."""
    delays = [table[load][0] for load in TABLE_LOADS]
    moves = [0.0] * len(TABLE_LOADS)
    for index, middle in enumerate(MIDPOINTS):
        left = TABLE_LOADS[index]
        right = TABLE_LOADS[index + 1]
        share = (middle - left) / (right - left)
        line = delays[index] + share * (delays[index + 1] - delays[index])
        bend = table[middle][0] - line
        if kind == "clock_output_min":
            bend = -bend
        if bend > 0:
            moves[index] = max(moves[index], bend)
            moves[index + 1] = max(moves[index + 1], bend)
    sign = 1.0 if kind == "clock_output_max" else -1.0
    bounded = [round_outward(kind, delay + sign * move) for delay, move in zip(delays, moves)]
    slews = [table[load][1] for load in TABLE_LOADS]
    return bounded, slews, max(moves)


# ==============================================================================
# Models
# ==============================================================================

def write_models(frame_path, scalars, outputs, corner, paths):
    """Copies the frame once for each side, with every figure replaced.
    The frame is write_timing_model's output, read line by line."""
    lines = Path(frame_path).read_text().splitlines()
    texts = {"max": [], "min": []}
    used = set()
    bends = {"max": 0.0, "min": 0.0}
    pin = None
    pin_load = None
    clock = None
    timing_type = None
    table = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        replaced = {side: line for side in texts}
        indent = line[:len(line) - len(line.lstrip())]

        if match := re.fullmatch(r'library \((\w+)\) \{', stripped):
            for side in texts:
                replaced[side] = f"library ({match.group(1)}_{side}) {{"
        elif stripped.startswith("comment "):
            replaced["max"] = f'{indent}comment : "latest figures, with the 5% on-chip variation derates";'
            replaced["min"] = f'{indent}comment : "earliest figures, with the 5% on-chip variation derates";'
        elif re.fullmatch(r'area : [\d.]+', stripped):
            # The writer leaves out the semicolon
            for side in texts:
                replaced[side] = f"{line.rstrip()};"
        elif match := re.fullmatch(r'pin\("([^"]+)"\) \{', stripped):
            pin = match.group(1)
            pin_load = None
            timing_type = None
        elif match := re.fullmatch(r'capacitance : ([\d.]+);', stripped):
            pin_load = float(match.group(1))
        elif stripped == "timing() {":
            clock = None
            timing_type = None
        elif match := re.fullmatch(r'related_pin : "([^"]+)";', stripped):
            clock = match.group(1)
        elif match := re.fullmatch(r'timing_sense : (\w+);', stripped):
            if match.group(1) != "positive_unate":
                raise ValueError(f"{frame_path}:{number}: {pin}: timing sense {match.group(1)} is not modelled")
        elif match := re.fullmatch(r'timing_type : (\w+);', stripped):
            timing_type = match.group(1)
            if timing_type in INSERTION_TYPES:
                clock = pin
            elif timing_type not in CONSTRAINT_TYPES and timing_type != "rising_edge":
                raise ValueError(f"{frame_path}:{number}: {pin}: timing type {timing_type} is not modelled")
        elif timing_type and (match := re.fullmatch(r'(\w+)\((\w+)\) \{', stripped)):
            table = match.group(1)
            if table not in TABLE_TRANSITIONS:
                raise ValueError(f"{frame_path}:{number}: {pin}: table {table} is not modelled")
        elif stripped.startswith("index_1(") and table:
            if timing_type != "rising_edge" or pin_load is None:
                raise ValueError(f"{frame_path}:{number}: {pin}: unexpected index")
            index = [pin_load + load for load in TABLE_LOADS]
            for side in texts:
                replaced[side] = f'{indent}index_1("{number_list(index)}");'
        elif stripped.startswith("values(") and table:
            transition = TABLE_TRANSITIONS[table]
            for side in texts:
                if timing_type == "rising_edge":
                    kind = f"clock_output_{side}"
                    key = (kind, pin, clock, transition)
                    if key not in outputs:
                        raise ValueError(f"{frame_path}:{number}: no measured {' '.join(key)}")
                    used.add(key)
                    delays, slews, bend = bounded_table(kind, outputs[key])
                    bends[side] = max(bends[side], bend)
                    values = delays if table.startswith("cell_") else slews
                else:
                    kind = CONSTRAINT_TYPES.get(timing_type) or INSERTION_TYPES[timing_type]
                    key = (kind, pin, clock, transition)
                    if key not in scalars:
                        raise ValueError(f"{frame_path}:{number}: no measured {' '.join(key)}")
                    used.add(key)
                    values = [round_outward(kind, scalars[key])]
                replaced[side] = f'{indent}values("{number_list(values)}");'
        elif stripped == "}" and table:
            table = None

        for side in texts:
            texts[side].append(replaced[side])

    unused = sorted((set(scalars) | set(outputs)) - used)
    if unused:
        raise ValueError(f"{len(unused)} measured figures have no arc in the frame, first: {' '.join(unused[0])}")
    for side, path in paths.items():
        Path(path).write_text("\n".join(texts[side]) + "\n")
    return len(used), bends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frame", required=True, help="write_timing_model's model of the corner")
    parser.add_argument("--figures", required=True, help="measured port figures of the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--max", required=True, help="model of the latest figures to write")
    parser.add_argument("--min", required=True, help="model of the earliest figures to write")
    arguments = parser.parse_args()
    try:
        scalars, outputs = read_figures(arguments.figures)
        count, bends = write_models(arguments.frame, scalars, outputs, arguments.corner,
                                    {"max": arguments.max, "min": arguments.min})
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"model  {arguments.corner} latest and earliest models written from {count} measured figures, "
          f"the tables moved by up to {bends['max'] * 1000:.1f} ps (latest) and {bends['min'] * 1000:.1f} ps "
          f"(earliest) for their bend")
    return 0


if __name__ == "__main__":
    sys.exit(main())
