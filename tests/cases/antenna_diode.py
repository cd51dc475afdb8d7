"""Antenna case: a gate on 120 um2 of Metal1 and a diode at the wire's far end.

The Metal1 ratio is about 920 against the kit's 200. With 'late' the diode joins
only through Metal2, so the strict antenna check must fail while the kit's own
deck passes; with 'early' it sits on the Metal1 wire and both must pass.
Usage: antenna_diode.py OUT.gds late|early
"""
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(x1, y1, x2, y2))


# Gate: 0.13 um poly across 1 um of Activ, contacted on field poly
box(ACTIV, 0.0, 0.0, 1.0, 1.0)
box(GATPOLY, 0.435, -0.4, 0.565, 1.8)
box(GATPOLY, 0.3, 1.4, 0.7, 1.8)
box(CONT, 0.41, 1.51, 0.59, 1.69)
box(METAL1, 0.3, 1.4, 0.7, 1.8)

# Long Metal1 wire on the gate
box(METAL1, 0.3, 1.6, 600.7, 1.8)

# Diode Activ at the far end
box(ACTIV, 610.0, 0.0, 611.0, 1.0)
box(CONT, 610.41, 0.41, 610.59, 0.59)
box(METAL1, 610.3, 0.3, 610.7, 0.7)
if sys.argv[2] == "late":
    box(VIA1, 610.405, 0.405, 610.595, 0.595)
    box(VIA1, 600.405, 1.605, 600.595, 1.795)
    box(METAL2, 600.3, 0.3, 610.7, 1.8)
else:
    box(METAL1, 600.3, 0.3, 610.7, 1.8)

layout.write(sys.argv[1])
