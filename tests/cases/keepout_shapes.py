#!/usr/bin/env python3
# Metal beside and inside the keep-out

import sys

import klayout.db as db

# Draw Metal2 wires and a Metal4 fill square around the keep-out, once with the square 1 um inside its
# southwest corner and once abutting that corner from outside.
box_file, target_inside, target_outside = sys.argv[1], sys.argv[2], sys.argv[3]
with open(box_file) as handle:
    left, bottom, right, top = (float(value) for value in handle.read().split())
for target, offset in ((target_inside, 1.0), (target_outside, -4.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("keepout_case")
    um = lambda value: int(round(value / layout.dbu))

    # Wires that end at the keep-out edge
    wires = cell.shapes(layout.layer(10, 0))
    wires.insert(db.Box(um(left - 100), um(bottom + 10), um(left), um(bottom + 10.2)))
    wires.insert(db.Box(um(left + 10), um(bottom - 100), um(left + 10.2), um(bottom)))

    # Fill square at the southwest corner
    fill = cell.shapes(layout.layer(50, 22))
    fill.insert(db.Box(um(left + offset), um(bottom + offset), um(left + offset + 4), um(bottom + offset + 4)))

    layout.write(target)
    print(f"keepout_shapes: wrote {target} with the fill square {'inside' if offset > 0 else 'outside'}")
