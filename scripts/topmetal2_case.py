#!/usr/bin/env python3
"""Bad case for the TM2.bR check: five pairs of TopMetal2 lines, two of which break the rule."""

import sys

import klayout.db as db

# (width of the first line, width of the second, space, parallel run), in um
PAIRS = [
    (10.0, 10.0, 3.0, 80.0),   # marker
    (10.0, 10.0, 5.0, 80.0),
    (10.0, 10.0, 3.0, 40.0),
    (5.0, 5.0, 3.0, 80.0),
    (10.0, 2.0, 4.0, 60.0),    # marker
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_case")
metal = layout.layer(134, 0)
for row, (first, second, space, run) in enumerate(PAIRS):
    y = row * 200.0
    top.shapes(metal).insert(db.DBox(0.0, y, run, y + first))
    top.shapes(metal).insert(db.DBox(0.0, y + first + space, run, y + first + space + second))
layout.write(sys.argv[1])
