#!/usr/bin/env python3
# Keep-out in the GDS

import argparse
import sys

import klayout.db as db

from layout_files import read_layout

METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
MARKERS = {23: "nofill", 25: "text", 28: "noqrc"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, OASIS, or DEF with --lef and --layer-map")
    parser.add_argument("--box", required=True, help="file with the keep-out's x1 y1 x2 y2 in um")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--layer-map")
    args = parser.parse_args()

    try:
        with open(args.box) as handle:
            left, bottom, right, top_edge = (float(value) for value in handle.read().split())
        print(f"keepout_gds: keep-out ({left}, {bottom}) to ({right}, {top_edge}) um, reading {args.layout}",
              flush=True)
        layout, top = read_layout(args.layout, args.lef, args.layer_map)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"keepout_gds: FAIL, cannot read the inputs: {error}")
        return 1

    # Count metal inside the box, fill included
    # Shapes that only touch the box edge are outside it.
    dbu = layout.dbu
    box = db.Region(db.Box(int(round(left / dbu)), int(round(bottom / dbu)),
                           int(round(right / dbu)), int(round(top_edge / dbu))))
    found = 0
    metal_layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METALS or info.datatype in MARKERS:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        metal_layers += 1 if not shapes.is_empty() else 0
        inside = (shapes & box).merged()
        if inside.is_empty():
            continue
        found += inside.count()
        first = inside.bbox()
        print(f"keepout_gds: {inside.count()} shapes of {METALS[info.layer]} datatype {info.datatype} inside, "
              f"{inside.area() * dbu * dbu:.1f} um2, first near ({first.left * dbu:.1f}, {first.bottom * dbu:.1f})")
    if metal_layers == 0:
        print("keepout_gds: FAIL, the layout has no Metal1 to Metal5 at all")
        return 1
    if found:
        print(f"keepout_gds: FAIL {found} shapes on Metal1 to Metal5 inside the keep-out")
        return 1
    print(f"keepout_gds: PASS 0 shapes on Metal1 to Metal5 inside the keep-out, fill included "
          f"({metal_layers} metal layers read)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
