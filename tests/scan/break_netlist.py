#!/usr/bin/env python3
"""Break the scan chains of a netlist copy, one fault a mode."""

import os
import re
import sys

mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()


# Find the statement of one flop and a pin's connection in it
def statement(name):
    pattern = re.compile(r"\n\s*SDF\w+\s+\\?%s\s*\(.*?\);" % re.escape(name), re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"break_netlist: no scan flop {name} in {source}")
    return match


def connection(match, pin):
    found = re.search(r"\.%s\(([^)]*)\)" % pin, match.group(0))
    if not found:
        sys.exit(f"break_netlist: no pin {pin} in {match.group(0)[:80]}")
    return found.group(1)


def connect(name, pin, net):
    global text
    match = statement(name)
    changed = re.sub(r"\.%s\([^)]*\)" % pin, f".{pin}({net})", match.group(0), count=1)
    text = text[:match.start()] + changed + text[match.end():]


# Read the flop at a position of a chain from the trace's member list
def member(members, chain, position):
    with open(members) as handle:
        for line in handle:
            fields = line.split()
            if int(fields[0]) == chain and int(fields[1]) == position:
                if "/" in fields[2]:
                    sys.exit(f"break_netlist: {fields[2]} lies inside a block; choose chains of the top")
                return fields[2]
    sys.exit(f"break_netlist: chain {chain} has no flop {position}")


# Tie the SI or SE pin of the first scan flop in the file to 0
if mode in ("cut", "enable"):
    pin = {"cut": "SI", "enable": "SE"}[mode]
    pattern = re.compile(r"(\n\s*SDF\w+\s+(\S+)\s*\([^;]*?\.%s\()([^)]*)\)" % pin)
    match = pattern.search(text)
    if not match:
        sys.exit(f"break_netlist: no scan flop with a {pin} pin in {source}")
    text = text[:match.start()] + match.group(1) + "1'b0)" + text[match.end():]
    message = f"{pin} of {match.group(2)} tied to 0 (was {match.group(3)})"
# Swap the links into flops 1 and 2 of two chains, so that each holds two flops of the other
elif mode == "mix":
    members, first, second = sys.argv[4], int(sys.argv[5]), int(sys.argv[6])
    for position in (1, 2):
        ours = member(members, first, position)
        theirs = member(members, second, position)
        our_link = connection(statement(ours), "SI")
        their_link = connection(statement(theirs), "SI")
        connect(ours, "SI", their_link)
        connect(theirs, "SI", our_link)
    message = f"links into flops 1 and 2 of chains {first} and {second} swapped"
# Feed flop 1 of one chain from flop 0 of another alone, as the first flop of a synchronizer
elif mode == "sync":
    members, first, second = sys.argv[4], int(sys.argv[5]), int(sys.argv[6])
    sampler = member(members, first, 1)
    sampled = member(members, second, 0)
    connect(sampler, "D", connection(statement(sampled), "QN"))
    message = f"D of {sampler} on chain {first} fed from {sampled} on chain {second}"
else:
    sys.exit(f"break_netlist: unknown mode {mode}")

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as handle:
    handle.write(text)
print(f"break_netlist: {message}")
