#!/usr/bin/env python3
# One pin tied to a constant in a netlist

import re
import sys

# Usage: tie_pin.py SOURCE TARGET INSTANCE_PATTERN PIN VALUE, for example a flop's RESET_B tied to 1'b1.
source, target, pattern, pin, value = sys.argv[1:6]
with open(source) as handle:
    statements = handle.read().split(";")
tied = []
for index, statement in enumerate(statements):
    match = re.match(r"\s*(?:\(\*.*?\*\)\s*)*\w+\s+(\\\S+|\S+)\s*\(", statement, flags=re.S)
    if not match or not re.search(pattern, match.group(1)):
        continue
    connection = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^)\s]+)\s*\)")
    if not connection.search(statement):
        continue
    statements[index] = connection.sub(f".{pin}({value})", statement, count=1)
    tied.append(match.group(1))
if len(tied) != 1:
    sys.exit(f"tie_pin: {len(tied)} instances match {pattern} with a {pin} pin, expected one")
with open(target, "w") as handle:
    handle.write(";".join(statements))
print(f"tie_pin: {pin} of {tied[0]} tied to {value}")
