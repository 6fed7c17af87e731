# ==============================================================================
# xor_base_layer.py
# Deliberate test bug: an Activ shape in the changed layout
# ==============================================================================

"""Damages the changed revision's GDS in place, in the copy that the faults
check makes: the metal-only XOR against its start must then fail."""

import klayout.db as db

PATH = "build/flow/results/ihp-sg13g2/gsq/r11_132/6_final.gds"

layout = db.Layout()
layout.read(PATH)
top = layout.top_cells()[0]
activ = layout.layer(1, 0)
top.shapes(activ).insert(db.DBox(400.0, 400.0, 401.0, 401.0).to_itype(layout.dbu))
layout.write(PATH)
print("xor_base_layer: Activ box from (400, 400) to (401, 401) um added")
