"""One transistor gate on a 100 x 100 um Metal2 plate with no diode: the stricter antenna check must fail it."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad_plate")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


box(1, 0.0, 0.0, 2.0, 1.0)        # Activ
box(5, 0.935, -0.5, 1.065, 2.2)   # GatPoly across it, gate area 0.13 um2
box(5, 0.8, 2.2, 1.2, 2.6)
box(6, 0.92, 2.32, 1.08, 2.48)    # Cont
box(8, 0.75, 2.15, 1.25, 2.65)    # Metal1
box(19, 0.905, 2.305, 1.095, 2.495)  # Via1
box(10, 0.0, 2.0, 100.0, 102.0)   # Metal2 plate
layout.write(sys.argv[1])
