#!/usr/bin/env python3
"""Signal layers in the final DEF"""

import argparse
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
BOND_PAD = "bondpad_70x70"


def sections(lines):
    """Yield (section name, statements) for COMPONENTS, PINS and NETS."""
    name = None
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and name is None:
            name = words[0]
            statements = []
            continue
        if name and words[0] == "END" and len(words) > 1 and words[1] == name:
            yield name, statements
            name = None
            continue
        if name:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(statement))
                statement = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--top", default="Metal5", help="highest signal layer")
    args = parser.parse_args()

    print(f"top layer: reading {args.def_file}")
    with open(args.def_file) as handle:
        found = dict(sections(handle))
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in found:
            print(f"top layer: FAIL, no {needed} section")
            return 1

    # Bond pad outlines
    bond_pads = []
    for statement in found["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        if match and match.group(2) == BOND_PAD:
            x, y = int(match.group(3)), int(match.group(4))
            bond_pads.append((x, y, x + 70000, y + 70000))
    print(f"top layer: {len(bond_pads)} bond pads")

    # Routed shapes of signal and clock nets
    misses = []
    nets = 0
    for statement in found["NETS"]:
        nets += 1
        name = statement.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement):
            if layer not in SIGNAL_LAYERS:
                misses.append(f"net {name} has a wire on {layer}")
        for via in re.findall(r"\)\s+(\S*(?:TopVia|TopMetal)\S*)", statement):
            misses.append(f"net {name} has the via {via}")
    print(f"top layer: {nets} nets read")

    # Port pins above the top layer must sit on a bond pad
    pins = 0
    for statement in found["PINS"]:
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        pins += 1
        name = statement.split()[1]
        for layer, x0, y0, x1, y1, x, y in re.findall(
                r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                statement):
            if layer in SIGNAL_LAYERS:
                continue
            box = (int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1))
            if not any(pad[0] <= box[0] and pad[1] <= box[1] and box[2] <= pad[2] and box[3] <= pad[3]
                       for pad in bond_pads):
                misses.append(f"port {name} has a pin on {layer} outside every bond pad")
    print(f"top layer: {pins} signal ports read")

    if not nets or not pins:
        print("top layer: FAIL, no nets or ports read")
        return 1
    for miss in misses[:20]:
        print(f"top layer: {miss}")
    if misses:
        print(f"top layer: FAIL, {len(misses)} shapes above {args.top}")
        return 1
    print(f"top layer: PASS, every signal wire on Metal1 to {args.top}, every port pin above it on a bond pad")
    return 0


if __name__ == "__main__":
    sys.exit(main())
