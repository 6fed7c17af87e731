# ==============================================================================
# exception_table.py
# Table of timing exceptions and their endpoints
# ==============================================================================

import argparse
import collections
import re
import sys

# Names listed for each group of endpoints
EXAMPLES = 2

# Groups listed for each exception, largest first
GROUPS = 6

CHECKS = {"max": "setup", "min": "hold"}


class TimingException:
    def __init__(self, fields):
        self.number = int(fields[1])
        self.command = fields[2]
        self.file = fields[3]
        self.line = int(fields[4])
        self.value = fields[5]
        self.sides = fields[6].split()
        self.options = fields[7]
        self.text = fields[8]
        self.endpoints = {"max": [], "min": []}
        self.counts = {}
        self.slack = {}


def bus_name(name):
    """Register bus of an instance or pin name, with bit and cell suffixes removed."""
    instance, _, pin = name.rpartition("/")
    if not instance:
        instance, pin = name, ""
    instance = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    instance = re.sub(r"\[\d+\]", "[*]", instance)
    instance = re.sub(r"^ANTENNA_\d+$", "ANTENNA_*", instance)
    instance = re.sub(r"^_\d+_$", "_*_", instance)
    return f"{instance}/{pin}" if pin else instance


def module_name(name):
    instance = name.rpartition("/")[0] or name
    if "." in instance:
        return instance.split(".")[0]
    return "top"


def read_session(path):
    session = None
    exceptions = collections.OrderedDict()
    constants = []
    design = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "session":
                session = {"mode": fields[1], "corner": fields[2], "sdc": fields[3],
                           "database": fields[4], "spef": fields[5]}
            elif kind == "exception":
                exception = TimingException(fields)
                exceptions[exception.number] = exception
            elif kind == "constant":
                constants.append({"command": fields[1], "line": int(fields[3]), "text": fields[4]})
            elif kind == "covers":
                exceptions[int(fields[1])].counts[fields[2]] = int(fields[3])
            elif kind == "endpoint":
                exceptions[int(fields[1])].endpoints[fields[2]].append(fields[3])
            elif kind == "slack":
                exceptions[int(fields[1])].slack[fields[2]] = fields[3]
            elif kind == "design":
                design[fields[1]] = {"worst": fields[2], "total": fields[3], "endpoints": int(fields[4])}
            elif kind == "end":
                ended = True
            else:
                raise RuntimeError(f"{path}: unknown row '{kind}'")
    if session is None or not ended:
        raise RuntimeError(f"{path}: incomplete, the timing session did not finish")
    for exception in exceptions.values():
        for side in ("max", "min"):
            if exception.counts.get(side) != len(exception.endpoints[side]):
                raise RuntimeError(f"{path}: exception {exception.number} lists "
                                   f"{len(exception.endpoints[side])} of {exception.counts.get(side)} endpoints")
    return session, exceptions, constants, design


def object_summary(options):
    """Options of the filter with their objects grouped by bus."""
    words = []
    tokens = re.findall(r"(-\w+) (\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", options)
    for option, objects in tokens:
        objects = objects[1:-1] if objects.startswith("{") else objects
        names = re.findall(r"\{([^{}]*)\}|(\S+)", objects)
        names = [first or second for first, second in names]
        if not names:
            words.append(option)
            continue
        groups = collections.Counter(bus_name(name) for name in names)
        listed = [group if count == 1 else f"{group} ({count})" for group, count in list(groups.items())[:GROUPS]]
        if len(groups) > GROUPS:
            listed.append(f"{len(names)} objects in {len(groups)} groups")
        words.append(f"{option} {', '.join(listed)}")
    return " ".join(words)


def affected(exception):
    """Endpoints on the checks that the exception changes."""
    pins = set()
    for side in exception.sides:
        pins.update(exception.endpoints[side])
    return pins


def groups_text(pins):
    groups = collections.defaultdict(list)
    for pin in sorted(pins):
        groups[bus_name(pin)].append(pin)
    ordered = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    lines = []
    for group, members in ordered[:GROUPS]:
        examples = ", ".join(members[:EXAMPLES])
        lines.append(f"      {len(members):5d}  {group}  ({examples})")
    if len(ordered) > GROUPS:
        rest = sum(len(members) for _, members in ordered[GROUPS:])
        modules = collections.Counter(module_name(pin) for _, members in ordered[GROUPS:] for pin in members)
        spread = ", ".join(f"{module} {count}" for module, count in sorted(modules.items()))
        lines.append(f"      {rest:5d}  in {len(ordered) - GROUPS} further groups: {spread}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+", help="output of exception_endpoints.tcl, one a mode and corner")
    arguments = parser.parse_args()

    totals = collections.Counter()
    for path in arguments.sessions:
        session, exceptions, constants, design = read_session(path)
        print(f"Mode {session['mode']}, corner {session['corner']}: {session['sdc']}")
        print(f"  database {session['database']}")
        print(f"  parasitics {session['spef']}")
        for side, label in CHECKS.items():
            figures = design[side]
            print(f"  {label:5s} worst {figures['worst']:>8s} ns, total {figures['total']:>8s} ns, "
                  f"{figures['endpoints']} timed endpoints")
        print()

        for constant in constants:
            print(f"   -  line {constant['line']}  {constant['text']}")
            print()
            if session["corner"] == "slow" and session["mode"] != "flow":
                totals["constants"] += 1

        for exception in exceptions.values():
            pins = affected(exception)
            either = set(exception.endpoints["max"]) | set(exception.endpoints["min"])
            checks = "+".join(CHECKS[side] for side in exception.sides)
            slack = ", ".join(f"{CHECKS[side]} {exception.slack.get(side, 'none')}" for side in exception.sides)
            print(f"  {exception.number:2d}  line {exception.line}  {exception.text}")
            print(f"      filter {object_summary(exception.options)}")
            print(f"      endpoints {len(pins)} on {checks} (either check {len(either)}), "
                  f"worst slack there as constrained: {slack}")
            if pins:
                print("\n".join(groups_text(pins)))
            else:
                print(f"      no path on the {checks} check")
            print()
            if session["corner"] == "slow" and session["mode"] != "flow":
                totals["exceptions"] += 1
                totals["either"] += len(either)
                totals["affected"] += len(pins)

    if totals["exceptions"]:
        print(f"Sign-off modes at the slow corner: {totals['exceptions']} path exceptions and "
              f"{totals['constants']} case analyses, {totals['either']} endpoints summed over the path "
              f"exceptions on either check, {totals['affected']} on the checks they change")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"EXCEPTIONS FAIL {error}")
        sys.exit(1)
