#!/usr/bin/env python3
# Clock gate coverage

import argparse
import re
import sys

from netlist import Netlist, NetlistError, liberty_cells

LIMIT_PCT = 90.0
LEVELS = ("unit", "bank", "group")


def gate_level(name):
    if ".u_clock_reset.u_gate_" in name or name.startswith("u_clock_reset.u_gate_"):
        return "unit"
    if ".u_gate_bank." in name:
        return "bank"
    return "group"


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return re.sub(r"\[\d+\]$", "[*]", parts[1])
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="butterwort_chip")
    args = parser.parse_args()

    try:
        print(f"gate_coverage: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist, args.top)
        cells = liberty_cells(args.liberty)
    except (OSError, NetlistError) as error:
        print(f"gate_coverage: FAIL, cannot read the inputs: {error}")
        return 1

    # Find every net's driver
    missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
    physical = [cell for cell in missing if re.search(r"bondpad|Filler|Corner|IOFill", cell)]
    unknown = [cell for cell in missing if cell not in physical]
    if unknown:
        print(f"gate_coverage: FAIL, no Liberty view of {', '.join(unknown)}")
        return 1
    driver = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell in physical:
            continue
        for pin, net in pins.items():
            if net is not None and re.sub(r"\[\d+\]$", "", pin) in cells[cell].outputs:
                driver[net] = (name, pin)
    for target, source in netlist.assigns:
        driver[target] = ("assign", source)

    # Walk a clock net back to its root
    # A clock mux is followed through A0, its functional input, and a flop output (the divider) ends the walk.
    follow = {"CLK": None, "A": None, "A0": None}
    chains = {}

    def gates_above(net, seen):
        if net in chains:
            return chains[net]
        if net in seen:
            raise NetlistError(f"clock loop at {net}")
        seen.add(net)
        source = driver.get(net)
        result = ()
        if source is not None and source[0] == "assign":
            result = gates_above(source[1], seen)
        elif source is not None:
            name, _ = source
            cell, pins = netlist.instances[name]
            kind = cells[cell].kind
            if kind == "clock_gate":
                result = gates_above(pins["CLK"], seen) + (name,)
            elif kind in ("flop", "latch"):
                result = ()
            else:
                inputs = [pin for pin in follow if pin in pins and pins[pin] is not None]
                if inputs:
                    result = gates_above(pins[inputs[0]], seen)
        chains[net] = result
        return result

    # Count flops under each gate level
    flops = [(name, pins) for name, (cell, pins) in netlist.instances.items()
             if cell in cells and cells[cell].kind == "flop"]
    if not flops:
        print("gate_coverage: FAIL, no flops found")
        return 1
    print(f"gate_coverage: tracing the clocks of {len(flops)} flops", flush=True)
    innermost = {level: 0 for level in LEVELS}
    gates_used = {level: set() for level in LEVELS}
    ungated = {}
    outside_tree = set()
    try:
        for name, pins in flops:
            if pins.get("CLK") is None:
                raise NetlistError(f"flop {name} has no clock net")
            gates = gates_above(pins["CLK"], set())
            if not gates:
                unit = unit_of(name)
                ungated[unit] = ungated.get(unit, 0) + 1
                continue
            innermost[gate_level(gates[-1])] += 1
            for gate in gates:
                gates_used[gate_level(gate)].add(gate)
            if gate_level(gates[0]) != "unit":
                outside_tree.add(gates[0])
    except (NetlistError, KeyError, RecursionError) as error:
        print(f"gate_coverage: FAIL, cannot trace a clock: {error}")
        return 1

    # Report the tree
    total = len(flops)
    gated = total - sum(ungated.values())
    print("gate_coverage: flops counted at their innermost clock gate")
    print(f"{'level':8} {'gates':>6} {'flops':>7} {'share':>7}")
    for level in LEVELS:
        print(f"{level:8} {len(gates_used[level]):6d} {innermost[level]:7d} {100.0 * innermost[level] / total:6.1f}%")
    print(f"{'none':8} {'':6} {total - gated:7d} {100.0 * (total - gated) / total:6.1f}%")
    for unit, count in sorted(ungated.items(), key=lambda item: -item[1]):
        print(f"gate_coverage: {count} ungated flops in {unit}")
    for gate in sorted(outside_tree):
        print(f"gate_coverage: note: {gate} hangs from a root clock without a unit gate above it")

    percent = 100.0 * gated / total
    if percent >= LIMIT_PCT:
        print(f"gate_coverage: PASS {percent:.1f}% of {total} flops behind clock gates (at least {LIMIT_PCT:.0f}%)")
        return 0
    print(f"gate_coverage: FAIL {percent:.1f}% of {total} flops behind clock gates (at least {LIMIT_PCT:.0f}%)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
