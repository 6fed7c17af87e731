# ==============================================================================
# relocate_design.py
# Design description for a patched copy of the sources
# ==============================================================================

"""Writes a design description whose source paths point into a patched copy.

Every path of the design description (RTL, bench files, include folders and
bench data) that exists under the copy is given the copy's folder as prefix,
so that the description reads the patched sources from the project's root.
A path that exists neither in the copy nor in the project fails. Usage:

    python3 scripts/relocate_design.py DESIGN.json COPY_FOLDER > NEW.json
"""

import json
import os
import sys


def relocate(path, folder):
    copied = os.path.join(folder, path)
    if os.path.exists(copied):
        return copied
    if os.path.exists(path):
        return path
    raise SystemExit(f"RELOCATE FAIL {path} is in neither {folder} nor the project")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, folder = sys.argv[1], sys.argv[2]
    design = json.load(open(source))

    design["files"] = [relocate(path, folder) for path in design["files"]]
    design["inc"] = [relocate(path, folder) for path in design.get("inc", [])]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [relocate(path, folder) for path in bench.get(key, [])]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
