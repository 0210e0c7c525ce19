#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Copies a netlist with the second flop of one chain fed from scan_in, so
# that the chain is one flop short while every flop stays in the netlist.
netlist, chains, chain, damaged = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
for path in (netlist, chains):
    if not Path(path).is_file():
        sys.exit(f"no {path}")
text = Path(netlist).read_text()

# FIRST FLOP
first = None
for line in Path(chains).read_text().splitlines():
    fields = line.split()
    if fields and int(fields[0]) == chain:
        first = fields[3].replace("\\", "")
if first is None:
    sys.exit(f"no chain {chain} in {chains}")

flops = {}
for match in re.finditer(r"^\s*sg13g2_sdfrbpq?_\d+\s+\\?(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    pins = {pin.group(1): (pin.group(2).strip(), match.start(2) + pin.start(2), match.start(2) + pin.end(2))
            for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(2))}
    flops[match.group(1)] = pins
if first not in flops:
    sys.exit(f"no flop {first} in {netlist}")

# SKIPPED LINK
scan_in = flops[first]["SCD"][0]
second = [name for name, pins in flops.items() if pins["SCD"][0] == flops[first]["Q"][0]]
if len(second) != 1:
    sys.exit(f"{first} feeds {len(second)} scan inputs")
_, begin, end = flops[second[0]]["SCD"]
Path(damaged).write_text(text[:begin] + scan_in + text[end:])
print(f"chain {chain}: {second[0]} now shifts from {scan_in}, skipping {first}")
