#!/usr/bin/env python3
# TopMetal2 spacing of wide lines

import argparse
import sys

import klayout.db as db

from layout_files import layer_region, read_layout

TOPMETAL2 = 134
DRAWING = 0
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, OASIS, or DEF with --lef and --layer-map")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--layer-map")
    parser.add_argument("--report", help="text file that lists each violation")
    args = parser.parse_args()

    try:
        print(f"tm2_spacing: reading {args.layout}", flush=True)
        layout, top = read_layout(args.layout, args.lef, args.layer_map)
    except (OSError, RuntimeError) as error:
        print(f"tm2_spacing: FAIL, cannot read the layout: {error}")
        return 1
    dbu = layout.dbu
    metal = layer_region(layout, top, TOPMETAL2, {DRAWING})
    if metal.is_empty():
        print(f"tm2_spacing: FAIL, no TopMetal2 drawing in {top.name}")
        return 1

    # Keep the parts of lines wider than 5 um
    half = int(round(WIDE_UM / 2.0 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2_spacing: {metal.count()} TopMetal2 polygons, {wide.count()} with parts wider than {WIDE_UM:.0f} um",
          flush=True)

    # Measure every gap that runs in parallel for over 50 um, then keep those with a wide line on one side
    # KLayout's two-layer check skips edges that both layers share, so the wide side is found by edge overlap.
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    wide_edges = wide.edges()
    pairs = [pair for pair in metal.space_check(space, False, db.Metrics.Projection, None, run).each()
             if not (db.Edges([pair.first]) & wide_edges).is_empty()
             or not (db.Edges([pair.second]) & wide_edges).is_empty()]
    if args.report:
        with open(args.report, "w") as handle:
            for pair in pairs:
                box = pair.bbox()
                handle.write(f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} "
                             f"{box.top * dbu:.3f} gap {pair.distance() * dbu:.3f}\n")
    for pair in pairs[:10]:
        box = pair.bbox()
        print(f"tm2_spacing: gap of {pair.distance() * dbu:.3f} um at ({box.center().x * dbu:.1f}, "
              f"{box.center().y * dbu:.1f}), {max(box.width(), box.height()) * dbu:.1f} um long")
    if pairs:
        print(f"tm2_spacing: FAIL {len(pairs)} TopMetal2 gaps under {SPACE_UM:.0f} um beside lines wider than "
              f"{WIDE_UM:.0f} um over more than {RUN_UM:.0f} um (TM2.bR)")
        return 1
    print(f"tm2_spacing: PASS 0 TopMetal2 gaps under {SPACE_UM:.0f} um beside lines wider than {WIDE_UM:.0f} um "
          f"over more than {RUN_UM:.0f} um (TM2.bR), {wide.count()} wide parts checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
