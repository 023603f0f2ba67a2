#!/usr/bin/env python3
# TopMetal2 line pairs

import sys

import klayout.db as db

# Draw the same set of TopMetal2 lines twice, once with the wide pair 4 um apart and once 5 um apart.
# Each also holds two 4 um lines 3 um apart and a short line 3 um beside a wide one, which keep TM2.bR.
target_close, target_apart = sys.argv[1], sys.argv[2]
for target, wide_gap in ((target_close, 4.0), (target_apart, 5.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_lines")
    metal = layout.layer(134, 0)
    um = lambda value: int(round(value / layout.dbu))
    shapes = top.shapes(metal)

    # Wide pair, 200 um side by side
    shapes.insert(db.Box(um(0), um(0), um(10), um(200)))
    shapes.insert(db.Box(um(10 + wide_gap), um(0), um(20 + wide_gap), um(200)))

    # Narrow pair
    shapes.insert(db.Box(um(100), um(0), um(104), um(200)))
    shapes.insert(db.Box(um(107), um(0), um(111), um(200)))

    # Short line beside a wide strap
    shapes.insert(db.Box(um(200), um(0), um(210), um(200)))
    shapes.insert(db.Box(um(213), um(50), um(217), um(90)))

    layout.write(target)
    print(f"tm2_lines: wrote {target} with the wide pair {wide_gap:.0f} um apart")
