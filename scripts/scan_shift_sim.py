#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys

import sdf_sim
from netlist import Netlist, NetlistError

CHAINS = 8
BITS = {"0": 0, "1": 1}
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def trace_chains(netlist):
    """Follow each chain from its rx_a_data pad through the SCD pins, across buffers."""
    pad_output = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith("sg13g2_IOPadIn") and pins.get("pad") and pins.get("p2c"):
            pad_output[pins["pad"]] = pins["p2c"]
    lengths = []
    for chain in range(CHAINS):
        net = pad_output.get(f"rx_a_data[{chain}]")
        if net is None:
            raise NetlistError(f"no input pad for rx_a_data[{chain}]")
        length = 0
        seen = set()
        while True:
            scan_loads = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                for instance, pin in netlist.loads.get(current, []):
                    cell, pins = netlist.instances[instance]
                    if pin == "SCD":
                        scan_loads.append(instance)
                    elif re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                        frontier.append(pins["X"])
            if len(scan_loads) > 1:
                raise NetlistError(f"chain {chain} forks after {length} flops: {scan_loads[:3]}")
            if not scan_loads:
                break
            flop = scan_loads[0]
            if flop in seen:
                raise NetlistError(f"chain {chain} loops at {flop}")
            seen.add(flop)
            length += 1
            net = netlist.instances[flop][1].get("Q")
            if net is None:
                raise NetlistError(f"chain {chain}: {flop} has no Q net")
        lengths.append(length)
    return lengths


def find_delay(sent, seen, limit):
    """Smallest shift delay at which every later output bit repeats the input."""
    for delay in range(1, limit):
        pairs = len(sent) - delay
        if all(seen[cycle + delay] == sent[cycle] for cycle in range(pairs)):
            return delay, pairs
    return None, 0


def build_verilator(args, build):
    """Zero-delay build with the Liberty cell models, started from random flop values."""
    log = os.path.join(build, "build.log")
    print(f"scan_shift_sim: building with Verilator in {build}", flush=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-ASSIGNIN", "-DFUNCTIONAL", "--x-initial", "unique", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "-Mdir", os.path.join(build, "obj"), "-o", "scan_shift_tb",
               args.cells, *args.models, args.netlist, os.path.join(SCRIPTS, "scan_shift_tb.sv")]
    with open(log, "w") as handle:
        built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return None, log
    return [os.path.join(build, "obj", "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], log


def build_icarus(args, build):
    """Build with the kit's cell models and the layout's delays, started from unknown flop values."""
    print(f"scan_shift_sim: preparing {args.netlist} and {args.sdf} for Icarus in {build}", flush=True)
    try:
        netlist, sdf, counts = sdf_sim.prepare(args.netlist, args.sdf, args.liberty, build)
    except (OSError, sdf_sim.SdfError) as error:
        print(f"scan_shift_sim: FAIL, {error}")
        return None, None, None
    print(f"scan_shift_sim: {sdf_sim.summary(counts, args.corner)}", flush=True)
    models = sdf_sim.cell_models(args.kit_cells, build)
    log = os.path.join(build, "build.log")
    print(f"scan_shift_sim: building with Icarus at the {args.corner} corner", flush=True)
    binary = sdf_sim.build("scan_shift_tb", [*models, *args.models, netlist, os.path.join(SCRIPTS, "scan_shift_tb.sv")],
                           build, args.corner, log)
    if binary is None:
        return None, log, counts
    return ["vvp", "-n", binary, f"+sdf={sdf}"], log, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", help="cell models written from Liberty, for the zero-delay run")
    parser.add_argument("--models", nargs="*", default=[], help="kit models of pads and SRAM")
    parser.add_argument("--sdf", help="the layout's delays, which run the netlist in Icarus with the kit's models")
    parser.add_argument("--corner", choices=("slow", "fast"), default="slow")
    parser.add_argument("--kit-cells", nargs="*", default=[], help="kit's primitives and cell models, with --sdf")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty of cells, pads and SRAM, with --sdf")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not args.sdf and not args.cells:
        parser.error("--cells is needed without --sdf")
    if args.sdf and (not args.kit_cells or not args.liberty):
        parser.error("--sdf needs --kit-cells and --liberty")

    # Trace the chains in the netlist
    print(f"scan_shift_sim: tracing the chains of {args.netlist}", flush=True)
    try:
        lengths = trace_chains(Netlist(args.netlist, "butterwort_chip"))
    except (OSError, NetlistError) as error:
        print(f"scan_shift_sim: FAIL, cannot trace the chains: {error}")
        return 1
    for chain, length in enumerate(lengths):
        print(f"scan_shift_sim: chain {chain} stitched with {length} flops")
    if min(lengths) == 0:
        print("scan_shift_sim: FAIL, a chain has no flop")
        return 1

    # Build the netlist with its testbench
    os.makedirs(args.build, exist_ok=True)
    counts = None
    if args.sdf:
        command, build_log, counts = build_icarus(args, args.build)
    else:
        command, build_log = build_verilator(args, args.build)
    if command is None:
        print("scan_shift_sim: FAIL, the build stopped" + (f", see {build_log}" if build_log else ""))
        return 1

    # Shift every chain
    # The annotated run shifts each chain through once, since Icarus takes about as long per cycle as the
    # zero-delay run takes per ten.
    cycles = (1 if args.sdf else 2) * max(lengths) + 200
    run_log = os.path.join(args.build, "run.log")
    print(f"scan_shift_sim: shifting {cycles} cycles", flush=True)
    with open(run_log, "w") as log:
        ran = subprocess.run([*command, f"+shift_cycles={cycles}"], stdout=log, stderr=subprocess.STDOUT,
                             timeout=14400)
    rows = {}
    timing = None
    with open(run_log) as log:
        for line in log:
            match = re.match(r"SHIFT (\d+) ([0-9a-fA-F]{2}) ([01xXzZ]{8})$", line.strip())
            if match:
                rows[int(match.group(1))] = (int(match.group(2), 16), match.group(3).lower())
            elif line.startswith("SHIFT"):
                print(f"scan_shift_sim: FAIL, unread line in {run_log}: {line.strip()}")
                return 1
            match = re.match(r"SCAN tx_data changes (\S+) ns to (\S+) ns after the clk edge", line)
            if match:
                timing = (float(match.group(1)), float(match.group(2)))
    if ran.returncode != 0 or len(rows) != cycles or timing is None:
        print(f"scan_shift_sim: FAIL, the run ended after {len(rows)} of {cycles} cycles, see {run_log}")
        return 1
    if args.sdf and not annotation_held(args, run_log, counts, timing):
        return 1

    # Compare each chain's output with its input
    failed = 0
    for chain in range(CHAINS):
        sent = [(rows[cycle][0] >> chain) & 1 for cycle in range(cycles)]
        seen = [BITS.get(rows[cycle][1][7 - chain]) for cycle in range(cycles)]
        delay, pairs = find_delay(sent, seen, cycles - 100)
        if delay == lengths[chain]:
            print(f"scan_shift_sim: chain {chain} rx_a_data[{chain}] to tx_data[{chain}] in {delay} cycles, "
                  f"{pairs} bits match")
        else:
            failed += 1
            found = f"after {delay} cycles" if delay else "at no delay"
            print(f"scan_shift_sim: chain {chain} repeats its input {found}, expected {lengths[chain]}")

    mode = f"with the layout's delays at the {args.corner} corner" if args.sdf else "without delays"
    if failed:
        print(f"scan_shift_sim: FAIL {failed} of {CHAINS} chains do not shift ({mode})")
        return 1
    print(f"scan_shift_sim: PASS {CHAINS} of {CHAINS} chains shift at 40 ns {mode}, {sum(lengths)} flops, "
          f"longest {max(lengths)}")
    return 0


def annotation_held(args, run_log, counts, timing):
    """Fail on an SDF message that is not a known gap, and on scan outputs without delay."""
    listing = os.path.join(args.build, "unplaced_wires.txt")
    fault, missed = sdf_sim.annotation(run_log, os.path.join(args.build, os.path.basename(args.sdf)), counts, listing)
    if fault:
        print(f"scan_shift_sim: FAIL, {fault}")
        return False
    print(f"scan_shift_sim: Icarus placed {counts['interconnects'] - missed[0]} of {counts['interconnects']} "
          f"interconnects; the other {missed[0]}, of at most {missed[1]:.4f} ns, are listed in {listing}")
    if timing[1] <= 0.0:
        print("scan_shift_sim: FAIL, tx_data changes with the clk edge, so no delay was annotated")
        return False
    print(f"scan_shift_sim: tx_data changes {timing[0]:.3f} ns to {timing[1]:.3f} ns after the clk edge at the pins")
    return True


if __name__ == "__main__":
    sys.exit(main())
