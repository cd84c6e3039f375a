# Usage: $PYTHON_EXE tests/cases/antenna_strict_bad.py OUT.gds
import sys

import klayout.db as db

# KIT LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
RECOG_DIODE = (99, 31)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_strict_bad")


def box(cell, layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


def square(cell, layer, x, y, size):
    box(cell, layer, x, y, x + size, y + size)


def gate_with_plates(cell):
    # gate of 0.2 x 0.5 um, so 100 um2 of plate is a ratio of 1000
    box(cell, ACTIV, 0.0, 0.0, 1.2, 0.5)
    box(cell, GATPOLY, 0.5, -0.3, 0.7, 1.4)
    box(cell, GATPOLY, 0.35, 0.9, 0.85, 1.4)
    square(cell, CONT, 0.52, 1.07, 0.16)
    box(cell, METAL1, 0.2, 0.95, 10.2, 10.95)
    square(cell, VIA1, 5.0, 5.0, 0.19)
    box(cell, METAL2, 0.2, 0.95, 10.2, 10.95)


def diode(cell):
    # The deck takes any Activ outside GatPoly as a diode, so a driver's drain counts as well. The
    # recognition layer, as in sg13g2_antennanp, matters only to Ant.g and Ant.h.
    box(cell, ACTIV, 19.1, 9.0, 20.0, 9.8)
    box(cell, RECOG_DIODE, 19.0, 8.9, 20.1, 9.9)
    square(cell, CONT, 19.47, 9.32, 0.16)
    box(cell, METAL1, 19.0, 8.9, 20.1, 11.0)


# DIODE JOINED ON METAL3
# The plates charge the gate before Metal3 exists, so only the strict deck flags this net.
joined_late = layout.create_cell("gate_diode_metal3")
gate_with_plates(joined_late)
diode(joined_late)
square(joined_late, VIA2, 9.5, 10.5, 0.19)
box(joined_late, METAL3, 9.4, 10.4, 20.0, 10.8)
square(joined_late, VIA2, 19.6, 10.5, 0.19)
box(joined_late, METAL2, 19.4, 10.4, 20.0, 11.0)
square(joined_late, VIA1, 19.6, 10.5, 0.19)

# DIODE JOINED ON METAL1
joined_early = layout.create_cell("gate_diode_metal1")
gate_with_plates(joined_early)
diode(joined_early)
box(joined_early, METAL1, 10.2, 10.4, 19.0, 10.8)

top.insert(db.DCellInstArray(joined_late.cell_index(), db.DTrans(0.0, 0.0)))
top.insert(db.DCellInstArray(joined_early.cell_index(), db.DTrans(0.0, 20.0)))

layout.write(sys.argv[1])
