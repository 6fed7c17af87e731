# ==============================================================================
# lef_keepout_shape.py
# Deliberate test bug: an obstruction inside the keep-out
# ==============================================================================

"""Damages the 132 MHz abstract in place, in the copy that the faults check
makes: the keep-out check of the abstract must then fail."""

import json

PATH = "build/handoff/gsq_132mhz_base/gsq_top.lef"
PLAN = "build/flow/plan/base/floorplan.json"

with open(PLAN) as handle:
    x1, y1, x2, y2 = json.load(handle)["keepout"]
with open(PATH) as handle:
    text = handle.read()
rectangle = f"      RECT {x1 + 10:.3f} {y1 + 10:.3f} {x1 + 20:.3f} {y1 + 20:.3f} ;\n"
marker = "  OBS\n"
if marker not in text:
    raise SystemExit("lef_keepout_shape: no OBS section found")
text = text.replace(marker, marker + "    LAYER Metal3 ;\n" + rectangle, 1)
with open(PATH, "w") as handle:
    handle.write(text)
print("lef_keepout_shape: Metal3 obstruction added 10 um inside the keep-out")
