#!/usr/bin/env python3
# ==============================================================================
# pending_gate.py
# Own check's failures held against the pending list
# ==============================================================================

"""Reads the output of an own check whose lines start with PASS or FAIL and a
name, and exits 0 only if every failing name is listed in signoff/pending
under PREFIX_NAME (spaces as underscores). A check that printed no PASS or
FAIL line, or that exited non-zero with no FAIL line, fails, and so does a
listed PREFIX_ row under which nothing failed."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("prefix")
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    # Pending keys of the project's own checks have no colon
    listed = set()
    with open(arguments.pending) as pending:
        for line in pending:
            words = line.split()
            if words and ":" not in words[0]:
                listed.add(words[0])

    results = []
    with open(arguments.log) as log:
        for line in log:
            match = re.match(r"^(PASS|FAIL)  (\S.*?)\s{2,}", line)
            if match:
                results.append((match.group(1), match.group(2).strip()))

    if not results:
        print(f"pending_gate: no PASS or FAIL line in {arguments.log}")
        return 1

    failures = [name for verdict, name in results if verdict == "FAIL"]
    if arguments.status != 0 and not failures:
        print(f"pending_gate: the check exited {arguments.status} with no FAIL line")
        return 1

    unlisted = 0
    for name in failures:
        key = arguments.prefix + "_" + re.sub(r"\W+", "_", name).strip("_")
        if key in listed:
            print(f"OPEN  {name:<24} listed as {key}")
        else:
            print(f"FAIL  {name:<24} not listed in {arguments.pending} as {key}")
            unlisted += 1


    # A listed row under which nothing fails must go
    failed_keys = {arguments.prefix + "_" + re.sub(r"\W+", "_", name).strip("_") for name in failures}
    stale = sorted(key for key in listed if key.startswith(arguments.prefix + "_") and key not in failed_keys)
    for key in stale:
        print(f"FAIL  {key:<24} listed in {arguments.pending}, but nothing under it fails")

    print(f"pending_gate: {len(results)} items, {len(failures)} failed, {unlisted} not listed, {len(stale)} stale")
    return 1 if unlisted or stale else 0


if __name__ == "__main__":
    sys.exit(main())
