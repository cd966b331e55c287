#!/usr/bin/env python3
# Generator of the bad input of scripts/tm2_space.py. Its cell holds three
# pairs of TopMetal2 (134/0) lines, each 2 um apart:
#   - two 10 um lines over 2,074.76 um, the south side of this chip's core
#     ring drawn with its lines 2 um apart: one TM2.bR marker, centred at
#     (1378.08, 339.82);
#   - two lines exactly 5.0 um wide over 100 um: none, as neither is wider;
#   - two 10 um lines over 40 um: none, as the run is 50 um or less.
#
#   make_gds.py OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_space_bad")
tm2 = layout.layer(134, 0)
boxes = [
    (328.70, 328.82, 2427.46, 338.82), (340.70, 340.82, 2415.46, 350.82),
    (400.00, 500.00, 500.00, 505.00), (400.00, 507.00, 500.00, 512.00),
    (400.00, 600.00, 440.00, 610.00), (400.00, 612.00, 440.00, 622.00),
]
for box in boxes:
    top.shapes(tm2).insert(db.DBox(*box))
layout.write(sys.argv[1])
