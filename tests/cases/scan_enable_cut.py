#!/usr/bin/env python3
# Scan enable cut on one flop

import re
import sys

# Tie the scan enable of the thousandth scan flop low, so that it captures in shift mode.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
statements = text.split(";")
count = 0
for index, statement in enumerate(statements):
    match = re.match(r"\s*(?:\(\*.*?\*\)\s*)*sg13g2_sdfrbpq?_\d\s+(\\\S+|\S+)", statement, flags=re.S)
    if match and ".SCE(" in statement:
        count += 1
        if count == 1000:
            statements[index] = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", statement)
            name = match.group(1)
            break
if count < 1000:
    sys.exit(f"scan_enable_cut: only {count} scan flops in {source}")
with open(target, "w") as handle:
    handle.write(";".join(statements))
print(f"scan_enable_cut: scan enable of {name} tied low")
