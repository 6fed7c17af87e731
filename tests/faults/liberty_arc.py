# ==============================================================================
# liberty_arc.py
# Deliberate test bug: one setup arc made optimistic
# ==============================================================================

"""Damages the 132 MHz slow model of the latest figures in place, in the
copy that the faults check makes: its comparison with the block's derated
port timing must then fail. The first setup_rising table value is made
0.1 ns smaller, which a chip would read as 0.1 ns of optimism."""

import re

PATH = "build/handoff/gsq_132mhz_base/gsq_top_slow_max.lib"

with open(PATH) as handle:
    text = handle.read()
match = re.search(r'timing_type\s*:\s*"?setup_rising"?\s*;.*?values\s*\(\s*"([^"]+)"', text, re.S)
if not match:
    raise SystemExit("liberty_arc: no setup_rising table found")
first = match.group(1).split(",")[0].strip()
moved = f"{float(first) - 0.1:.5f}"
start = match.start(1)
text = text[:start] + moved + text[start + len(first):]
with open(PATH, "w") as handle:
    handle.write(text)
print(f"liberty_arc: setup_rising value {first} moved to {moved}")
