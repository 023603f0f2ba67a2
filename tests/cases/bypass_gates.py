#!/usr/bin/env python3
# Clock gates bypassed in a netlist

import re
import sys

# Drive the gated clock of every matching clock gate straight from its input clock, as if the gates had
# been lost in synthesis. The gates stay in place with their outputs open.
source, target, pattern = sys.argv[1], sys.argv[2], re.compile(sys.argv[3])
with open(source) as handle:
    text = handle.read()
statements = text.split(";")
aliases = []
for index, statement in enumerate(statements):
    match = re.match(r"\s*(?:\(\*.*?\*\)\s*)*sg13g2_s?lgcp_\d+\s+(\\\S+|\S+)\s*\(", statement, flags=re.S)
    if not match or not pattern.search(match.group(1)):
        continue
    clock = re.search(r"\.CLK\(\s*(\\\S+\s|[^)\s]+)\s*\)", statement)
    gated = re.search(r"\.GCLK\(\s*(\\\S+\s|[^)\s]+)\s*\)", statement)
    if not clock or not gated:
        sys.exit(f"bypass_gates: unread pins of {match.group(1)}")
    statements[index] = statement[:gated.start()] + ".GCLK()" + statement[gated.end():]
    aliases.append(f"\n assign {gated.group(1).strip()} = {clock.group(1).strip()} ")
if not aliases:
    sys.exit(f"bypass_gates: no clock gate matches {pattern.pattern}")
text = ";".join(statements)
end = text.rindex("endmodule")
text = text[:end] + "".join(alias + " ;" for alias in aliases) + "\n" + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"bypass_gates: {len(aliases)} clock gates bypassed")
