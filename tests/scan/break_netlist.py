#!/usr/bin/env python3
"""Break one scan flop of a netlist copy: cut its chain link or tie its scan enable low."""

import os
import re
import sys

mode, source, target = sys.argv[1:4]
pin = {"cut": "SI", "enable": "SE"}[mode]
with open(source) as handle:
    text = handle.read()

# Tie the pin of the first scan flop in the file to 0
pattern = re.compile(r"(\n\s*SDF\w+\s+(\S+)\s*\([^;]*?\.%s\()([^)]*)\)" % pin)
match = pattern.search(text)
if not match:
    sys.exit(f"break_netlist: no scan flop with a {pin} pin in {source}")
text = text[:match.start()] + match.group(1) + "1'b0)" + text[match.end():]
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as handle:
    handle.write(text)
print(f"break_netlist: {pin} of {match.group(2)} tied to 0 (was {match.group(3)})")
