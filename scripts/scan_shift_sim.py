#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys

from netlist import Netlist, NetlistError

CHAINS = 8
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--models", nargs="*", default=[], help="kit models of pads and SRAM")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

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
    build_log = os.path.join(args.build, "build.log")
    print(f"scan_shift_sim: building with Verilator in {args.build}", flush=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-ASSIGNIN", "-DFUNCTIONAL", "--x-initial", "unique", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "-Mdir", os.path.join(args.build, "obj"), "-o", "scan_shift_tb",
               args.cells, *args.models, args.netlist, os.path.join(SCRIPTS, "scan_shift_tb.sv")]
    with open(build_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"scan_shift_sim: FAIL, the build stopped, see {build_log}")
        return 1

    # Shift every chain
    cycles = 2 * max(lengths) + 200
    run_log = os.path.join(args.build, "run.log")
    print(f"scan_shift_sim: shifting {cycles} cycles", flush=True)
    with open(run_log, "w") as log:
        ran = subprocess.run([os.path.join(args.build, "obj", "scan_shift_tb"), f"+shift_cycles={cycles}",
                              "+verilator+rand+reset+2", "+verilator+seed+7"], stdout=log,
                             stderr=subprocess.STDOUT, timeout=3600)
    rows = {}
    with open(run_log) as log:
        for line in log:
            match = re.match(r"SHIFT (\d+) ([0-9a-fA-F]{2}) ([0-9a-fA-F]{2})$", line.strip())
            if match:
                rows[int(match.group(1))] = (int(match.group(2), 16), int(match.group(3), 16))
            elif line.startswith("SHIFT"):
                print(f"scan_shift_sim: FAIL, unread line in {run_log}: {line.strip()}")
                return 1
    if ran.returncode != 0 or len(rows) != cycles:
        print(f"scan_shift_sim: FAIL, the run ended after {len(rows)} of {cycles} cycles, see {run_log}")
        return 1

    # Compare each chain's output with its input
    failed = 0
    for chain in range(CHAINS):
        sent = [(rows[cycle][0] >> chain) & 1 for cycle in range(cycles)]
        seen = [(rows[cycle][1] >> chain) & 1 for cycle in range(cycles)]
        delay, pairs = find_delay(sent, seen, cycles - 100)
        if delay == lengths[chain]:
            print(f"scan_shift_sim: chain {chain} rx_a_data[{chain}] to tx_data[{chain}] in {delay} cycles, "
                  f"{pairs} bits match")
        else:
            failed += 1
            found = f"after {delay} cycles" if delay else "at no delay"
            print(f"scan_shift_sim: chain {chain} repeats its input {found}, expected {lengths[chain]}")

    if failed:
        print(f"scan_shift_sim: FAIL {failed} of {CHAINS} chains do not shift")
        return 1
    print(f"scan_shift_sim: PASS {CHAINS} of {CHAINS} chains shift at 40 ns, {sum(lengths)} flops, "
          f"longest {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
