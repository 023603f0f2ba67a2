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
macro_outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    cell_outlines.insert(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pad_outlines.insert(instance.bbox())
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
device_area = open_area - cell_outlines.sized(um(1.1)) - drawn(1).sized(um(1.1))
activ_short = max(0.0, 38.0 - density(1)) / 64.0
gatpoly_short = max(0.0, 17.0 - density(5)) / 74.0
gatpoly_share = gatpoly_short / max(activ_short + gatpoly_short, 1e-6)
period = 40.0
stripes = pya.Region()
for index in range(int(die.width() / um(period)) + 1):
    left = die.left + index * um(period)
    stripes.insert(pya.Box(left, die.bottom, left + um(period * gatpoly_share), die.top))
log(f"Activ {density(1):.1f}% and GatPoly {density(5):.1f}% before fill, "
    f"GatPoly gets {100 * gatpoly_share:.0f}% of the free area")
added = fill(device_area - stripes.sized(um(1.1), 0), 1, 4.0, 4.0, 1.0)
log(f"Activ: {added} fill shapes, density {density(1):.1f}%")
added = fill(device_area & stripes, 5, 5.0, 5.0, 0.8)
log(f"GatPoly: {added} fill shapes, density {density(5):.1f}%")

# Fill Metal1 on the row grid
# Boxes sit between the rails of each row, so that they also fit over filler cells, where the rails are the
# only Metal1.
row_origin, row_height = (float(value) for value in row_grid.split())
metal_area = open_area - drawn(8).sized(um(0.5)) - macro_outlines.sized(um(0.5)) - region(26, 0).sized(um(1.0))
added = fill(metal_area, 8, 2.0, 2.2, 0.6, row_height - 2.2, row_origin + (row_height - 2.2) / 2)
log(f"metal 8: {added} fill shapes, density {density(8):.1f}%")

# Fill Metal2 to Metal5
# Macro outlines stay clear below Metal5, since the macros block Metal1 to Metal4 as a whole. The upper
# layers carry more routing and get a sparser grid, to stay under the 60% maximum.
for number, space in ((10, 0.8), (30, 1.2), (50, 1.2), (67, 1.2)):
    metal_area = open_area - drawn(number).sized(um(0.8))
    if number != 67:
        metal_area -= macro_outlines.sized(um(0.8))
    added = fill(metal_area, number, 2.0, 2.0, space)
    metal_area -= region(number, 22).sized(um(0.8))
    added += fill(metal_area, number, 1.0, 1.0, 0.6)
    log(f"metal {number}: {added} fill shapes, density {density(number):.1f}%")

# Fill TopMetal1 and TopMetal2
# TopMetal2 fill keeps 5 um from the grid, so that no wide line has a close neighbour over 50 um.
for number, clearance in ((126, 3.0), (134, 5.0)):
    metal_area = open_area - drawn(number).sized(um(clearance))
    added = fill(metal_area, number, 5.0, 10.0, 3.0)
    log(f"top metal {number}: {added} fill shapes, density {density(number):.1f}%")

# Write the top cell alone, without the kit's PCell context
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_gds, options)
log(f"written to {output_gds}")
