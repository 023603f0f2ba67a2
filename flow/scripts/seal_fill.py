# Seal ring and fill

import time
import pya

started = time.time()


def log(text):
    print(f"seal and fill: {text} ({time.time() - started:.0f} s)", flush=True)


def um(value):
    return int(round(float(value) * 1000))


layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
die = top.bbox()
log(f"{top.name}, die {die.width() / 1000:.1f} x {die.height() / 1000:.1f} um")


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def region(number, datatype=0):
    found = pya.Region(top.begin_shapes_rec(layer(number, datatype)))
    found.merge()
    return found


drawn_layers = {}


def drawn(number):
    """Drawn shapes of a layer with its pins, whatever datatype the stream gave the pins."""
    if number not in drawn_layers:
        found = pya.Region()
        for datatype in (0, 2, 16, 20):
            if layout.find_layer(number, datatype) is not None:
                found += pya.Region(top.begin_shapes_rec(layout.find_layer(number, datatype)))
        found.merge()
        drawn_layers[number] = found
    return drawn_layers[number]


# Outline every instance before the seal ring adds its own
cell_outlines = pya.Region()
pad_outlines = pya.Region()
ring_fillers = pya.Region()
macro_outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    cell_outlines.insert(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pad_outlines.insert(instance.bbox())
    if name.startswith(("sg13g2_Corner", "sg13g2_Filler")):
        ring_fillers.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        macro_outlines.insert(instance.bbox())
cell_outlines.merge()
pad_outlines.merge()
log(f"{cell_outlines.count()} cell outline polygons, {macro_outlines.count()} macros")

# Add the kit's seal ring at the die edge, as shapes of the top cell
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
edge = float(declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default.rstrip("u"))
seal = layout.add_pcell_variant(library, declaration.id(), {
    "w": f"{die.width() / 1000 - 2 * edge}u", "l": f"{die.height() / 1000 - 2 * edge}u"})
top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom))).flatten()
layout.delete_cell(seal)
log("seal ring added")

# Keep the fill inside the seal ring, off the pad ring and out of the keep-out
# The keep-out is the northeast square where the analog group places the monitor and diode later.
inside = region(39, 0).holes().sized(-um(5.0))
keepout = pya.Region(pya.Box(*[um(value) for value in keepout_box.split()]))
open_area = inside - keepout.sized(um(2.0)) - pad_outlines.sized(um(3.0))


def fill(area, number, width, height, space_x, space_y=None, origin_y=None):
    """Fill an area with boxes on a regular grid, as filler shapes of the top cell."""
    space_y = space_x if space_y is None else space_y
    cell = layout.create_cell(f"fill_{number}")
    cell.shapes(layer(number, 22)).insert(pya.Box(0, 0, um(width), um(height)))
    holder = layout.create_cell(f"fill_{number}_holder")
    footprint = pya.Box(0, 0, um(width), um(height))
    origin = pya.Point(die.left, die.bottom if origin_y is None else um(origin_y))
    holder.fill_region(area, cell.cell_index(), footprint, pya.Vector(um(width + space_x), 0),
                       pya.Vector(0, um(height + space_y)), origin, None, pya.Vector(), None, pya.Box())
    holder.flatten(True)
    added = holder.shapes(layer(number, 22)).size()
    top.shapes(layer(number, 22)).insert(holder.shapes(layer(number, 22)))
    layout.delete_cell(holder.cell_index())
    return added


def density(number):
    total = drawn(number) + region(number, 22)
    total.merge()
    return 100.0 * total.area() / die.area()


# Share the free area between Activ and GatPoly fill
# Device layers stay 1.1 um off every cell outline and the seal ring, which covers the kit's spacing to
# GatPoly, Cont, NWell and TRANS inside them. The cells leave both layers short of their global minimum
# (35% and 15%), so the free area is cut into stripes, each wide in proportion to what its layer lacks.
# Activ also fills the keep-out, which bars only cells and Metal1 to Metal5, because the 800 um window over
# the northeast corner has no other room for it. There it takes about 45% of the area, since the I/O cells
# beside it already carry much Activ and the same windows must stay under 65%.
device_area = inside - pad_outlines.sized(um(3.0)) - cell_outlines.sized(um(1.1)) - drawn(1).sized(um(1.1))
activ_short = max(0.0, 35.0 - density(1)) / 78.0
gatpoly_short = max(0.0, 17.5 - density(5)) / 80.0
gatpoly_share = gatpoly_short / max(activ_short + gatpoly_short, 1e-6)
period = 100.0
stripes = pya.Region()
for index in range(int(die.width() / um(period)) + 1):
    left = die.left + index * um(period)
    stripes.insert(pya.Box(left, die.bottom, left + um(period * gatpoly_share), die.top))

# Give the keep-out and the windows around it to Activ alone
# Activ has a 25% minimum in every 800 um window and GatPoly only a global one, so the 400 um around the
# keep-out take no GatPoly.
stripes -= keepout.sized(um(400.0))
log(f"Activ {density(1):.1f}% and GatPoly {density(5):.1f}% before fill, "
    f"GatPoly gets {100 * gatpoly_share:.0f}% of the free area")
activ_area = device_area - stripes.sized(um(1.1), 0)
added = fill(activ_area - keepout, 1, 4.6, 4.6, 0.6)
added += fill(activ_area & keepout.sized(-um(1.0)), 1, 4.6, 4.6, 2.3)
log(f"Activ: {added} fill shapes, density {density(1):.1f}%")
gatpoly_area = device_area & stripes
added = fill(gatpoly_area, 5, 5.0, 10.0, 0.8)
added += fill(gatpoly_area - region(5, 22).sized(um(0.8)), 5, 5.0, 5.0, 0.8)
log(f"GatPoly: {added} fill shapes, density {density(5):.1f}%")

# Fill Metal1 on the row grid
# Boxes sit between the rails of each row, so that they also fit over filler cells, where the rails are the
# only Metal1.
row_origin, row_height = (float(value) for value in row_grid.split())
metal_area = open_area - drawn(8).sized(um(0.5)) - macro_outlines.sized(um(0.5)) - region(26, 0).sized(um(1.0))
added = fill(metal_area, 8, 2.0, 2.2, 0.6, row_height - 2.2, row_origin + (row_height - 2.2) / 2)
log(f"metal 8: {added} fill shapes, density {density(8):.1f}%")

# Fill Metal2 to Metal5
# Macro outlines stay clear below Metal5, since the macros block Metal1 to Metal4 as a whole. Metal2 runs
# between dense pins and needs the closest clearance to reach 35%. The upper layers carry more routing and
# get a sparser grid, to stay under the 60% maximum. The 800 um windows over the keep-out, which bars Metal1
# to Metal5, reach 25% only with a dense grid within 400 um of it and with fill in the pad ring's filler and
# corner cells where they carry none of the layer.
cuts = {10: (19, 29), 30: (29, 49), 50: (49, 66), 67: (66, 125)}
for number, clearance, space in ((10, 0.45, 0.5), (30, 0.8, 0.9), (50, 0.8, 0.9), (67, 0.8, 0.9)):
    metal_area = open_area - drawn(number).sized(um(clearance))
    ring_area = ring_fillers - keepout.sized(um(2.0)) - drawn(number).sized(um(clearance))
    for cut in cuts[number]:
        ring_area -= drawn(cut).sized(um(clearance))
    metal_area += ring_area
    if number != 67:
        metal_area -= macro_outlines.sized(um(0.8))
    near = metal_area & keepout.sized(um(400.0))
    added = fill(near, number, 2.0, 2.0, 0.5)
    added += fill(metal_area - near, number, 2.0, 2.0, space)
    metal_area -= region(number, 22).sized(um(space))
    added += fill(metal_area, number, 1.0, 1.0, space)
    log(f"metal {number}: {added} fill shapes, density {density(number):.1f}%")

# Fill TopMetal1 and TopMetal2
# TopMetal2 fill keeps 5 um from the grid, so that no wide line has a close neighbour over 50 um.
for number, clearance in ((126, 3.0), (134, 5.0)):
    metal_area = open_area - drawn(number).sized(um(clearance))
    added = fill(metal_area, number, 5.0, 10.0, 3.0)
    log(f"top metal {number}: {added} fill shapes, density {density(number):.1f}%")

# Report the sparsest 800 um window over the keep-out
corner = keepout.bbox()
quadrant = pya.Region(pya.Box(corner.left - um(800.0), corner.bottom - um(800.0), die.right, die.top))
for number in (1, 10, 30, 50, 67):
    total = (drawn(number) + region(number, 22)) & quadrant
    total.merge()
    lowest = 100.0
    for x in range(corner.left - um(400.0), die.right - um(800.0) + 1, um(80.0)):
        for y in range(corner.bottom - um(400.0), die.top - um(800.0) + 1, um(80.0)):
            window = pya.Box(x, y, x + um(800.0), y + um(800.0))
            lowest = min(lowest, 100.0 * (total & pya.Region(window)).area() / window.area())
    log(f"layer {number}: {lowest:.1f}% in the sparsest 800 um window over the keep-out")

# Write the top cell alone, without the kit's PCell context
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_gds, options)
log(f"written to {output_gds}")
