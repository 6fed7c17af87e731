# ==============================================================================
# clock_check_report.py
# Clock slew and spread verdicts of one revision
# ==============================================================================

"""Reads the session files that scripts/check_clocks.tcl writes, one for
each mode and corner (MODE_CORNER.txt in one folder), and judges them. A
session fails on a pin over its clock's limit, a clock without a clock path
limit or with one above --slew-limit, a clock net without parasitics, no
pins read, an error line, an unparsed line or a missing end line. The
spread session also fails when the clk_core registers' arrivals spread over
--spread-limit. A missing session fails. Usage:

    python3 scripts/clock_check_report.py FOLDER --revision closed \\
        --slew-limit 0.150 --spread-limit 0.40 --spread func_slow
"""

import argparse
import os
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
KINDS = ["port", "buffer", "gate", "logic", "register", "sram"]

# Pins over the limit listed for each session, worst first
LISTED = 12


class Session:
    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.header = None
        self.files = {}
        self.limits = {}
        self.pins = None
        self.kinds = {}
        self.worst = None
        self.worst_read = False
        self.data = None
        self.over = []
        self.unlimited = []
        self.unannotated = []
        self.spares = None
        self.spread = None
        self.offsets = []
        self.errors = []
        self.ended = False


def read_session(path, mode, corner):
    session = Session(mode, corner)
    if not os.path.isfile(path):
        session.errors.append(f"no result file {path}")
        return session
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "session":
                    session.header = words[1:]
                elif key in ("database", "spef", "sdc"):
                    session.files[key] = words[1]
                elif key == "limit":
                    session.limits[words[1]] = None if words[2] == "none" else float(words[2])
                elif key == "unannotated":
                    session.unannotated.append(words[1])
                elif key == "unlimited":
                    session.unlimited.append((float(words[1]), words[2], words[3]))
                elif key == "over":
                    session.over.append((float(words[1]), float(words[2]), words[3], words[4]))
                elif key == "pins":
                    session.pins = int(words[1])
                elif key == "kind":
                    session.kinds[words[1]] = int(words[2])
                elif key == "worst":
                    session.worst = None if words[1] == "-" else (float(words[1]), words[2])
                    session.worst_read = True
                elif key == "data":
                    session.data = (int(words[1]), float(words[2]), words[3])
                elif key == "spares":
                    session.spares = (int(words[1]), int(words[2]), int(words[3]))
                elif key == "spread":
                    count = int(words[1])
                    if count:
                        session.spread = (count, float(words[2]), float(words[3]), float(words[4]),
                                          float(words[5]), words[6], words[7])
                    else:
                        session.spread = (0,)
                elif key == "offset":
                    session.offsets.append((words[1], float(words[2]), float(words[3]), float(words[4])))
                elif key == "error":
                    session.errors.append(" ".join(words[1:]))
                elif key == "end":
                    session.ended = True
                else:
                    session.errors.append(f"{path}:{number}: unparsed line: {line.strip()}")
            except (IndexError, ValueError):
                session.errors.append(f"{path}:{number}: unparsed line: {line.strip()}")
    if session.header is not None and session.header != [mode, corner]:
        session.errors.append(f"{path} holds the session {' '.join(session.header)}")
    if not session.ended:
        session.errors.append(f"{path} has no end line")
    return session


def slew_faults(session, slew_limit):
    faults = list(session.errors)
    if not session.limits:
        faults.append("no clock read")
    for clock, limit in sorted(session.limits.items()):
        if limit is None:
            faults.append(f"{clock} has no clock path limit in the constraints")
        elif limit > slew_limit + 1e-9:
            faults.append(f"{clock} clock path limit {limit:.3f} ns is above {slew_limit:.3f} ns")
    present = {"pins": session.pins is not None, "worst": session.worst_read, "data": session.data is not None}
    missing = [name for name in present if not present[name]] + [kind for kind in KINDS if kind not in session.kinds]
    if missing and session.ended:
        faults.append(f"no line for {', '.join(missing)}")
    if not session.pins:
        faults.append("no clock pin read")
    elif not session.kinds.get("register"):
        faults.append("no register clock pin read")
    if session.unannotated:
        faults.append(f"{len(session.unannotated)} clock net drivers without parasitics, "
                      f"first {session.unannotated[0]}")
    if session.unlimited:
        faults.append(f"{len(session.unlimited)} clock pins under no clock path limit, "
                      f"first {session.unlimited[0][1]}")
    if session.over:
        worst = max(session.over)
        faults.append(f"{len(session.over)} pins over the limit, worst {worst[0]:.3f} ns at {worst[2]}")
    return faults


def spread_faults(session, spread_limit):
    faults = list(session.errors)
    if session.spread is None:
        faults.append("no spread read")
    elif session.spread[0] == 0:
        faults.append("no clk_core register read")
    else:
        count, low, mean, high, spread, earliest, latest = session.spread
        if spread > spread_limit:
            faults.append(f"spread {spread:.3f} ns is over {spread_limit:.2f} ns")
    if session.spares is None:
        faults.append("no spare count read")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--slew-limit", type=float, required=True)
    parser.add_argument("--spread-limit", type=float, required=True)
    parser.add_argument("--spread", default="func_slow", help="MODE_CORNER of the spread session")
    arguments = parser.parse_args()

    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.folder, f"{mode}_{corner}.txt")
            sessions.append(read_session(path, mode, corner))

    first = next((session for session in sessions if session.files), None)
    print(f"Clock check of {arguments.revision}, in each mode and at each corner, one session each.")
    if first:
        print(f"Database {first.files.get('database')}, extraction {os.path.dirname(first.files.get('spef', ''))}.")
    print("Every pin on a clock net, the clock ports included, is held to its clock's path limit")
    print(f"in the constraints, which may be at most {arguments.slew_limit:.3f} ns. Slews are the larger of")
    print("rise and fall, in ns.")
    print()

    print(f"{'mode':<6} {'corner':<6} {'pins':>6} " + " ".join(f"{kind:>8}" for kind in KINDS)
          + f" {'worst':>7} {'over':>5} {'data':>5} {'worst':>7}")
    for session in sessions:
        if session.pins is None:
            print(f"{session.mode:<6} {session.corner:<6} {'-':>6}")
            continue
        worst = f"{session.worst[0]:7.3f}" if session.worst else f"{'-':>7}"
        data = f"{session.data[0]:>5} {session.data[1]:7.3f}" if session.data else f"{'-':>5} {'-':>7}"
        print(f"{session.mode:<6} {session.corner:<6} {session.pins:>6} "
              + " ".join(f"{session.kinds.get(kind, 0):>8}" for kind in KINDS)
              + f" {worst} {len(session.over):>5} {data}")
    print()
    print("The data columns are the other pins of the tree's gates and muxes (enables, selects),")
    print("which the clock path limit does not cover. They are read and not judged.")
    print()

    for session in sessions:
        if not session.over:
            continue
        print(f"Pins over the limit, {session.mode} at {session.corner}, "
              f"{min(LISTED, len(session.over))} worst of {len(session.over)}:")
        for slew, limit, pin, kind in sorted(session.over, reverse=True)[:LISTED]:
            print(f"  {slew:7.3f} {limit:7.3f}  {kind:<9} {pin}")
        print()

    spread_session = None
    for session in sessions:
        if f"{session.mode}_{session.corner}" == arguments.spread:
            spread_session = session
    if spread_session is None:
        print(f"CLOCK CHECK FAIL unknown spread session {arguments.spread}")
        return 1
    if spread_session.spread and spread_session.spread[0]:
        count, low, mean, high, spread, earliest, latest = spread_session.spread
        print(f"clk_core register arrivals, {spread_session.mode} at {spread_session.corner}, late rising with "
              f"the constraints' derate:")
        print(f"  {count} registers, {low:.3f} to {high:.3f} ns, mean {mean:.3f} ns, spread {spread:.3f} ns")
        print(f"  earliest {earliest}")
        print(f"  latest   {latest}")
        if spread_session.spares:
            spares, off_tree, on_core = spread_session.spares
            print(f"  {spares} spare flops, {off_tree} off the tree and left out, {on_core} on clk_core and counted")
        print()
        print("Intentional offsets, SRAM clock pins, with their lead over the register mean:")
        for pin, arrival, lead, slew in spread_session.offsets:
            print(f"  {pin:<40} arrival {arrival:6.3f}  lead {lead:6.3f}  slew {slew:6.3f}")
        print()

    failed = 0
    for session in sessions:
        faults = slew_faults(session, arguments.slew_limit)
        name = f"slew {session.mode} {session.corner}"
        if faults:
            failed += 1
            print(f"FAIL  {name:<18}  {'; '.join(faults)}")
        else:
            print(f"PASS  {name:<18}  {session.pins} pins, worst {session.worst[0]:.3f} ns")
    faults = spread_faults(spread_session, arguments.spread_limit)
    name = f"spread {spread_session.mode} {spread_session.corner}"
    if faults:
        failed += 1
        print(f"FAIL  {name:<18}  {'; '.join(faults)}")
    else:
        count, low, mean, high, spread, earliest, latest = spread_session.spread
        print(f"PASS  {name:<18}  {spread:.3f} ns over {count} registers")

    print(f"CLOCK CHECK {'FAIL' if failed else 'PASS'} {arguments.revision}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
