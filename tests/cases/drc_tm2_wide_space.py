# Usage: $PYTHON_EXE tests/cases/drc_tm2_wide_space.py OUT.gds
# Writes five pairs of TopMetal2 lines (134/0), 100 um long unless stated, for flow/drc/tm2_wide_space.drc.
# Pairs 1 and 5 break TM2.bR, so the deck's markers lie in the gaps at y 6 to 10 and y 406 to 410 alone:
#   1. 6 um wide, 4 um apart                      (breaks it: wide, long run, under 5 um)
#   2. 6 um wide, 5 um apart                      (keeps it: 5 um is the minimum)
#   3. 5 um wide, 2 um apart                      (keeps it: not over 5 um wide)
#   4. 6 um wide, 4 um apart, over 40 um of run   (keeps it: run not over 50 um)
#   5. 6 um wide below a 2 um line, 4 um apart    (breaks it: one line over 5 um wide is enough)
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_tm2_wide_space")
layer = layout.layer(*TOPMETAL2)


def pair(bottom, width, space, length, upper_width=None):
    upper_width = width if upper_width is None else upper_width
    top.shapes(layer).insert(db.DBox(0, bottom, length, bottom + width))
    top.shapes(layer).insert(db.DBox(0, bottom + width + space, length, bottom + width + space + upper_width))


pair(0.0, 6.0, 4.0, 100.0)
pair(100.0, 6.0, 5.0, 100.0)
pair(200.0, 5.0, 2.0, 100.0)
pair(300.0, 6.0, 4.0, 40.0)
pair(400.0, 6.0, 4.0, 100.0, upper_width=2.0)
layout.write(sys.argv[1])
