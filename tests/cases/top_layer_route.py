#!/usr/bin/env python3
"""Lift one routed segment to TopMetal1"""

import sys

source, target = sys.argv[1:3]
in_nets = False
lifted = False
with open(source) as src, open(target, "w") as out:
    for line in src:
        if line.startswith("NETS "):
            in_nets = True
        if in_nets and not lifted and "NEW Metal4 " in line:
            line = line.replace("NEW Metal4 ", "NEW TopMetal1 ", 1)
            lifted = True
        out.write(line)
if not lifted:
    sys.exit("top_layer_route: no Metal4 segment found")
print(f"top_layer_route: one Metal4 segment lifted to TopMetal1 in {target}")
