#!/usr/bin/env python3
# Static IR map at 1.25 times full load

import argparse
import csv
import os
import re
import struct
import subprocess
import sys
import textwrap
import time
import zlib

import klayout.db as db

from power_report import commit

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
LOAD_FACTOR = 1.25
LIMIT_PCT = 2.0
TILE_UM = 10.0
PIXELS_PER_TILE = 3
MARGIN = 16
HEADER = 92
BAR_WIDTH = 24
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (150, 150, 150)
EMPTY = (235, 235, 235)


class Picture:
    """An RGB raster with the few drawing steps the map needs."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = 3 * (y * self.width + x)
            self.pixels[index:index + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb, fill=False):
        for y in range(min(y0, y1), max(y0, y1) + 1):
            for x in range(min(x0, x1), max(x0, x1) + 1):
                if fill or y in (y0, y1) or x in (x0, x1):
                    self.dot(x, y, rgb)

    def ring(self, x, y, radius, rgb, thickness=2):
        for step_y in range(-radius - thickness, radius + thickness + 1):
            for step_x in range(-radius - thickness, radius + thickness + 1):
                if radius - thickness <= (step_x * step_x + step_y * step_y) ** 0.5 <= radius:
                    self.dot(x + step_x, y + step_y, rgb)

    def text(self, x, y, words, height, rgb=BLACK):
        """Draw capitals with the font of KLayout's text generator, top left at (x, y)."""
        region = db.TextGenerator.default_generator().text(words.upper(), 0.001, 1.0)
        frame = region.bbox()
        pitch = max(1, frame.height() // height)
        columns = frame.width() // pitch + 2
        rows = frame.height() // pitch + 2
        areas = region.rasterize(db.Point(frame.left, frame.bottom), db.Vector(pitch, pitch), columns, rows)
        for row, values in enumerate(areas):
            for column, area in enumerate(values):
                if area > 0.4 * pitch * pitch:
                    self.dot(x + column, y + rows - 1 - row, rgb)
        return x + columns

    def write(self, path, note):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * row * self.width:3 * (row + 1) * self.width])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"tEXt", b"Software\x00scripts/ir_map.py (make ir-map)"))
            handle.write(chunk(b"tEXt", b"Source\x00" + note.encode("latin-1", "replace")))
            handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
            handle.write(chunk(b"IEND", b""))


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the rail's worst drop."""
    fraction = max(0.0, min(1.0, fraction))
    stops = ((0.0, (20, 40, 160)), (0.33, (20, 170, 80)), (0.66, (240, 220, 30)), (1.0, (220, 30, 20)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_nodes(path, nominal):
    """Drop of every instance terminal, and the worst one."""
    tiles = {}
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(nominal - float(row["Voltage"]))
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, row["Instance"].replace("\\", ""))
    if not tiles:
        raise ValueError(f"{path} holds no node")
    return tiles, worst


def read_outline(path):
    shapes = {"die": [], "core": [], "macro": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[0] not in shapes:
                raise ValueError(f"unread line in {path}: {line.strip()}")
            shapes[words[0]].append(tuple(float(word) for word in words[1:]))
    if len(shapes["die"]) != 1:
        raise ValueError(f"{path} has no die area")
    return shapes


def read_feeds(path):
    with open(path) as handle:
        return [tuple(float(value) for value in line.split(",")[:2]) for line in handle if line.strip()]


def draw_rail(path, name, tiles, worst, outline, feeds, volts, source):
    """One rail on the die, coloured from no drop to its worst, with the worst node ringed."""
    die = outline["die"][0]
    columns = int((die[2] - die[0]) // TILE_UM) + 1
    rows = int((die[3] - die[1]) // TILE_UM) + 1
    map_width = PIXELS_PER_TILE * columns
    map_height = PIXELS_PER_TILE * rows
    picture = Picture(map_width + 3 * MARGIN + BAR_WIDTH + 90, map_height + HEADER + 2 * MARGIN)

    def place(x_um, y_um):
        return (MARGIN + int(PIXELS_PER_TILE * (x_um - die[0]) / TILE_UM),
                HEADER + MARGIN + map_height - 1 - int(PIXELS_PER_TILE * (y_um - die[1]) / TILE_UM))

    # Colour the tiles
    scaled_worst = LOAD_FACTOR * worst[0]
    core = outline["core"][0] if outline["core"] else die
    left, top = place(core[0], core[3])
    right, bottom = place(core[2], core[1])
    picture.box(left, top, right, bottom, EMPTY, fill=True)
    for (column, row), drop in tiles.items():
        x, y = place(column * TILE_UM, (row + 1) * TILE_UM)
        picture.box(x, y + 1, x + PIXELS_PER_TILE - 1, y + PIXELS_PER_TILE, colour(drop / worst[0]), fill=True)

    # Outline the die and the macros, and mark the feed points
    left, top = place(die[0], die[3])
    right, bottom = place(die[2], die[1])
    picture.box(left, top, right, bottom, BLACK)
    for macro in outline["macro"]:
        left, top = place(macro[0], macro[3])
        right, bottom = place(macro[2], macro[1])
        picture.box(left, top, right, bottom, GREY)
    for x_um, y_um in feeds:
        x, y = place(x_um, y_um)
        picture.box(x - 4, y - 4, x + 4, y + 4, BLACK, fill=True)

    # Ring the worst node
    x, y = place(worst[1], worst[2])
    picture.ring(x, y, 14, BLACK, 3)
    picture.ring(x, y, 10, WHITE, 2)
    picture.box(x - 20, y, x - 15, y, BLACK)
    picture.box(x + 15, y, x + 20, y, BLACK)
    picture.box(x, y - 20, x, y - 15, BLACK)
    picture.box(x, y + 15, x, y + 20, BLACK)

    # Draw the scale
    bar_left = MARGIN * 2 + map_width
    bar_top = HEADER + MARGIN
    for step in range(map_height):
        picture.box(bar_left, bar_top + step, bar_left + BAR_WIDTH, bar_top + step,
                    colour(1.0 - step / max(1, map_height - 1)))
    picture.box(bar_left, bar_top, bar_left + BAR_WIDTH, bar_top + map_height - 1, BLACK)
    picture.text(bar_left + BAR_WIDTH + 6, bar_top, f"{1e3 * scaled_worst:.2f}", 12)
    picture.text(bar_left + BAR_WIDTH + 6, bar_top + 18, "MILLIVOLT", 9)
    picture.text(bar_left + BAR_WIDTH + 6, bar_top + map_height - 12, "0", 12)

    # Write the title
    percent = 100.0 * scaled_worst / volts
    picture.text(MARGIN, 12, f"{name} static drop at {LOAD_FACTOR} x full load", 18)
    picture.text(MARGIN, 40, f"worst {1e3 * scaled_worst:.2f} millivolt, {percent:.3f} % of {volts} V, "
                             f"at ({worst[1]:.0f}, {worst[2]:.0f}) um, limit {LIMIT_PCT:.0f} %", 12)
    picture.text(MARGIN, 62, "ring: worst node   black squares: pad feed points   grey: macros", 12)
    picture.write(path, source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--vcd", required=True, help="full-load window from power_ratios")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--pad-reach", type=float, default=100.0, help="um along the pad row that a pad feeds")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    if not os.path.exists(args.vcd):
        print(f"ir_map: FAIL, no full-load activity at {args.vcd}")
        return 1

    # Solve both rails at full-load power
    environment = dict(os.environ, IR_ODB=args.odb, IR_SPEF=args.spef, IR_SDC=args.sdc, IR_RC=args.rc,
                       IR_LIBERTY=" ".join(args.liberty), IR_VCD=args.vcd, IR_SCOPE="power_trace_top/bench/dut",
                       IR_OUT=args.build, IR_VOLTS=str(args.volts), IR_PAD_REACH=str(args.pad_reach))
    log = os.path.join(args.build, "ir.log")
    print(f"ir_map: solving VDD and VSS of {args.odb} in OpenROAD", flush=True)
    with open(log, "w") as handle:
        ran = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(args.threads),
                              os.path.join(SCRIPTS, "ir_map.tcl")], stdout=handle, stderr=subprocess.STDOUT,
                             env=environment, timeout=7200)
    drops = {}
    solved_power = {}
    feeding = {"VDD": set(), "VSS": set()}
    pad_count = {}
    net = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"ir_map: (VDD|VSS) fed from (\S+) at", line)
            if match:
                feeding[match.group(1)].add(match.group(2))
            match = re.match(r"ir_map: (VDD|VSS) has (\d+) supply pads", line)
            if match:
                pad_count[match.group(1)] = int(match.group(2))
            if line.startswith("ir_map:") and "fed from" not in line:
                print(line.strip())
            match = re.match(r"Net\s*:\s*(\S+)", line)
            if match:
                net = match.group(1)
            match = re.match(r"Total power\s*:\s*(\S+) W", line)
            if match and net:
                solved_power[net] = float(match.group(1))
            match = re.match(r"Worstcase IR drop\s*:\s*(\S+) V", line)
            if match and net:
                drops[net] = float(match.group(1))
    if ran.returncode != 0 or set(drops) != {"VDD", "VSS"} or set(solved_power) != {"VDD", "VSS"} or \
            set(pad_count) != {"VDD", "VSS"}:
        print(f"ir_map: FAIL, the grid was not solved for both rails, see {log}")
        return 1

    # Read the nodes, the outline and the full-load power
    try:
        nodes = {name: read_nodes(os.path.join(args.build, f"{name}.voltage.csv"), nominal)
                 for name, nominal in (("VDD", args.volts), ("VSS", 0.0))}
        outline = read_outline(os.path.join(args.build, "outline.txt"))
        feeds = {name: read_feeds(os.path.join(args.build, f"{name}.vsrc")) for name in ("VDD", "VSS")}
        with open(os.path.join(args.build, "power.rpt")) as handle:
            full_load = float(re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", handle.read(), flags=re.M).group(1))
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"ir_map: FAIL, unread solver output: {error}")
        return 1
    for name in ("VDD", "VSS"):
        if abs(nodes[name][1][0] - drops[name]) > 6e-3 * drops[name] + 1e-6 or \
                abs(solved_power[name] - full_load) > 6e-3 * full_load:
            print(f"ir_map: FAIL, the {name} solution does not match its report (worst node "
                  f"{1e3 * nodes[name][1][0]:.3f} mV against {1e3 * drops[name]:.3f} mV, "
                  f"{1e3 * solved_power[name]:.2f} mW solved against {1e3 * full_load:.2f} mW)")
            return 1

    # Scale to 1.25 times the load
    # The grid is a resistive network that each instance loads with its power over the nominal voltage, so every
    # node's drop is in proportion to the load. The drops solved at full load are multiplied by LOAD_FACTOR.
    source = f"SPEF {args.spef}" if args.spef else "parasitics estimated from placement"
    print(f"ir_map: {args.odb}, {source}, full-load power {1e3 * full_load:.2f} mW from {args.vcd}")
    print(f"ir_map: the grid is solved at full load and every drop is multiplied by {LOAD_FACTOR}, which is the "
          f"drop at {1e3 * LOAD_FACTOR * full_load:.2f} mW because the solved grid is linear in its load")
    for name in ("VDD", "VSS"):
        print(f"ir_map: {name} is fed from {len(feeding[name])} of its {pad_count[name]} supply pads "
              f"({', '.join(sorted(feeding[name]))})")
    results = []
    for name in ("VDD", "VSS"):
        drop, x, y, instance = nodes[name][1]
        percent = 100.0 * LOAD_FACTOR * drop / args.volts
        results.append((name, drop, percent, x, y, instance))
        print(f"ir_map: {name} worst drop {1e3 * drop:.2f} mV at full load, {1e3 * LOAD_FACTOR * drop:.2f} mV or "
              f"{percent:.3f}% at {LOAD_FACTOR} times full load, at ({x:.1f}, {y:.1f}) um on {instance}")

    # Draw each rail and list the tiles
    for name in ("VDD", "VSS"):
        picture = os.path.join(args.build, f"ir_{name.lower()}.png")
        draw_rail(picture, name, nodes[name][0], nodes[name][1], outline, feeds[name], args.volts,
                  f"{args.odb} with {args.spef or 'estimated parasitics'}")
        print(f"ir_map: {name} map in {picture}")
    grid = os.path.join(args.build, "ir_map.csv")
    with open(grid, "w") as handle:
        handle.write(f"rail,x_um,y_um,drop_mv_at_{LOAD_FACTOR}x\n")
        for name in ("VDD", "VSS"):
            for (x, y), drop in sorted(nodes[name][0].items()):
                handle.write(f"{name},{x * TILE_UM:.0f},{y * TILE_UM:.0f},{1e3 * LOAD_FACTOR * drop:.3f}\n")
    print(f"ir_map: worst drop of every {TILE_UM:.0f} um tile in {grid}")
    report = os.path.join(args.build, "ir_map.rst")
    write_report(report, args, full_load, results, feeding, pad_count)
    print(f"ir_map: report in {report}")

    # Judge each rail
    failed = [name for name, _, percent, _, _, _ in results if percent > LIMIT_PCT]
    worst = max(percent for _, _, percent, _, _, _ in results)
    if failed:
        print(f"ir_map: FAIL {worst:.3f}% static drop on {', '.join(failed)} at {LOAD_FACTOR} times full load "
              f"(at most {LIMIT_PCT:.0f}% per rail)")
        return 1
    print(f"ir_map: PASS {worst:.3f}% worst static drop at {LOAD_FACTOR} times full load "
          f"(at most {LIMIT_PCT:.0f}% per rail)")
    return 0


def write_report(path, args, full_load, results, feeding, pad_count):
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(args.odb)))
    source = f"the parasitics of ``{args.spef}``" if args.spef else "parasitics estimated from placement"
    revision = commit()
    made_from = f" at commit {revision}" if revision else ""
    rows = [("Rail", "At full load (mV)", f"At {LOAD_FACTOR} x (mV)", "Share of 1.2 V", "Limit", "Worst node")]
    for name, drop, percent, x, y, instance in results:
        rows.append((name, f"{1e3 * drop:.2f}", f"{1e3 * LOAD_FACTOR * drop:.2f}", f"{percent:.3f}%",
                     f"{LIMIT_PCT:.0f}%", f"({x:.0f}, {y:.0f}) um, ``{instance}``"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)

    def fill(text):
        return textwrap.fill(text, width=100, break_on_hyphens=False, break_long_words=False)

    title = f"Static IR drop at {LOAD_FACTOR} times full load"
    text = "\n\n".join([
        f"{title}\n{'=' * len(title)}",
        fill(f"This report is generated by ``scripts/ir_map.py`` (``make ir-map``){made_from}. It reads the database "
             f"``{args.odb}`` (written {stamp}) with {source}, the typical Liberty views and the bench's "
             f"full-load activity on the final netlist, which give {1e3 * full_load:.2f} mW in all (cells, "
             f"macros and pads). Every instance terminal on a rail is a node of the solved grid. The pad ring's "
             f"rails are not part of the grid, so a supply pad feeds it only where the rail's straps reach the pad "
             f"row within {args.pad_reach:.0f} um of the pad. VDD is fed from {len(feeding['VDD'])} of its "
             f"{pad_count['VDD']} pads ({', '.join(sorted(feeding['VDD']))}) and VSS from {len(feeding['VSS'])} of "
             f"its {pad_count['VSS']} ({', '.join(sorted(feeding['VSS']))})."),
        fill(f"The grid is solved once at full load. It is a resistive network that each instance loads with a "
             f"current equal to its power over the nominal {args.volts} V, so the drop at every node is in "
             f"proportion to the load, and the drops at {LOAD_FACTOR} times full load "
             f"({1e3 * LOAD_FACTOR * full_load:.2f} mW) are the solved drops multiplied by {LOAD_FACTOR}."),
        "\n".join(lines),
        fill(f"``ir_vdd.png`` and ``ir_vss.png`` show each rail in {TILE_UM:.0f} um tiles, coloured from no drop "
             f"(blue) to the rail's worst drop (red), with the worst node ringed, the feed points as black squares "
             f"and the macros in grey."),
    ]) + "\n"
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
