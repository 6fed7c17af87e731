# ==============================================================================
# outline_shape.py
# Deliberate test bug: a Metal1 shape past the outline
# ==============================================================================

"""Damages the signed-off GDS in place, in the copy that the faults check
makes: the outline check must then fail."""

import klayout.db as db

PATH = "build/flow/results/ihp-sg13g2/gsq/closed/6_final.gds"

layout = db.Layout()
layout.read(PATH)
top = layout.top_cells()[0]
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(100.0, -0.5, 102.0, 0.5).to_itype(layout.dbu))
layout.write(PATH)
print("outline_shape: Metal1 box from (100, -0.5) to (102, 0.5) um added")
