#!/usr/bin/env python3
# Static IR map at 1.25 times full load

import argparse
import csv
import os
import re
import struct
import subprocess
import sys
import zlib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
LOAD_FACTOR = 1.25
LIMIT_PCT = 2.0
TILE_UM = 10.0


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the limit and beyond."""
    fraction = max(0.0, min(1.0, fraction))
    stops = ((0.0, (20, 40, 160)), (0.33, (20, 170, 80)), (0.66, (240, 220, 30)), (1.0, (220, 30, 20)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_tiles(path, nominal):
    tiles = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(nominal - float(row["Voltage"]))
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
    if not tiles:
        raise ValueError(f"{path} holds no node")
    return tiles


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
    power = None
    net = None
    with open(log) as handle:
        for line in handle:
            if line.startswith("ir_map:") and "fed from" not in line:
                print(line.strip())
            match = re.match(r"Net\s*:\s*(\S+)", line)
            if match:
                net = match.group(1)
            match = re.match(r"Total power\s*:\s*(\S+) W", line)
            if match:
                power = float(match.group(1))
            match = re.match(r"Worstcase IR drop\s*:\s*(\S+) V", line)
            if match and net:
                drops[net] = float(match.group(1))
    if ran.returncode != 0 or set(drops) != {"VDD", "VSS"} or power is None:
        print(f"ir_map: FAIL, the grid was not solved for both rails, see {log}")
        return 1

    # Draw both rails and list the tiles at 1.25 times the load
    # The grid is linear, so every drop scales with the load current.
    try:
        tiles = {name: read_tiles(os.path.join(args.build, f"{name}.voltage.csv"), nominal)
                 for name, nominal in (("VDD", args.volts), ("VSS", 0.0))}
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_map: FAIL, unread voltage file: {error}")
        return 1
    columns = 1 + max(x for rail in tiles.values() for x, _ in rail)
    rows = 1 + max(y for rail in tiles.values() for _, y in rail)
    scale = 2
    width = scale * (2 * columns + 4)
    height = scale * rows
    pixels = [255] * (width * height * 3)
    for offset, name in enumerate(("VDD", "VSS")):
        worst_drop = max(tiles[name].values()) or 1.0
        for (x, y), drop in tiles[name].items():
            rgb = colour(drop / worst_drop)
            for step_y in range(scale):
                for step_x in range(scale):
                    column = scale * (offset * (columns + 4) + x) + step_x
                    index = ((height - 1 - scale * y - step_y) * width + column) * 3
                    pixels[index:index + 3] = rgb
    picture = os.path.join(args.build, "ir_map.png")
    write_png(picture, pixels, width, height)
    grid = os.path.join(args.build, "ir_map.csv")
    with open(grid, "w") as handle:
        handle.write(f"rail,x_um,y_um,drop_mv_at_{LOAD_FACTOR}x\n")
        for name in ("VDD", "VSS"):
            for (x, y), drop in sorted(tiles[name].items()):
                handle.write(f"{name},{x * TILE_UM:.0f},{y * TILE_UM:.0f},{1e3 * LOAD_FACTOR * drop:.3f}\n")
    print(f"ir_map: map in {picture} (VDD left, VSS right, red at each rail's worst drop), "
          f"{TILE_UM:.0f} um tiles in {grid}")

    # Judge each rail
    source = f"SPEF {args.spef}" if args.spef else "parasitics estimated from placement"
    print(f"ir_map: {args.odb}, {source}, full-load power {1e3 * power:.2f} mW from {args.vcd}")
    failed = []
    for name in ("VDD", "VSS"):
        percent = 100.0 * LOAD_FACTOR * drops[name] / args.volts
        print(f"ir_map: {name} worst drop {1e3 * drops[name]:.2f} mV at full load, {percent:.3f}% at "
              f"{LOAD_FACTOR} times full load")
        if percent > LIMIT_PCT:
            failed.append(name)
    worst = max(100.0 * LOAD_FACTOR * drop / args.volts for drop in drops.values())
    if failed:
        print(f"ir_map: FAIL {worst:.3f}% static drop on {', '.join(failed)} at {LOAD_FACTOR} times full load "
              f"(at most {LIMIT_PCT:.0f}% per rail)")
        return 1
    print(f"ir_map: PASS {worst:.3f}% worst static drop at {LOAD_FACTOR} times full load "
          f"(at most {LIMIT_PCT:.0f}% per rail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
