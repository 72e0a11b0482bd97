#!/usr/bin/env python3
"""Shared registers for a miter"""

# A miter of two copies keeps two sets of registers, and a solver must then find that each pair
# stays equal. This script gives both copies one register for each pair instead, and asserts
# that the two copies compute the same next state for it. Up to the first cycle in which that
# assertion fails, the shared model and the two copies take the same values, so a property
# proved on the shared model holds for the copies. Registers named on the command line stay
# apart, for a relation of the miter's own.
#
# With --assume CLOCK the comparison is assumed instead, one cycle late, through a register on
# CLOCK. A bounded check for a difference at the miter's outputs then keeps to traces in which
# the shared registers have followed both copies so far, and any difference that it finds is one
# of the two copies.

import json
import re
import sys


def parameter(value):
    return f"{value:032b}"


def main():
    arguments = sys.argv[1:]
    clock = None
    if arguments[0] == "--assume":
        clock = arguments[1]
        arguments = arguments[2:]
    source, target, gold, gate = arguments[:4]
    apart = set()
    for item in arguments[4:]:
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", item)
        if not match:
            sys.exit(f"share-state: cannot read the range {item}")
        for index in range(int(match.group(3)), int(match.group(2)) + 1):
            apart.add((match.group(1), index))

    design = json.load(open(source))
    module = design["modules"]["miter"]
    cells = module["cells"]
    netnames = module["netnames"]
    used = [bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell["connections"].values()
             for bit in bits if isinstance(bit, int)]
    next_bit = 1 + max(used)

    # Name every bit by its public names
    names = {}
    for name, net in netnames.items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))

    # Find each register bit's cell and position
    register = {}
    for cell_name, cell in cells.items():
        if cell["type"] in ("$dff", "$dffe"):
            for position, bit in enumerate(cell["connections"]["Q"]):
                register[bit] = (cell_name, position)
        elif "ff" in cell["type"] or "latch" in cell["type"]:
            sys.exit(f"share-state: {cell_name} is a {cell['type']}, which this script does not share")

    # Give each register cell its next state, through a multiplexer where it has an enable
    def next_state(cell_name):
        nonlocal next_bit
        cell = cells[cell_name]
        pins = cell["connections"]
        if cell["type"] == "$dff":
            return pins["D"]
        if "$next" not in cell:
            width = len(pins["Q"])
            bits = list(range(next_bit, next_bit + width))
            next_bit += width
            select = pins["EN"] if cell["parameters"]["EN_POLARITY"].lstrip("0") == "1" else None
            if select is None:
                sys.exit(f"share-state: {cell_name} has a low enable")
            cells[cell_name + "$next"] = {
                "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": parameter(width)}, "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": pins["Q"], "B": pins["D"], "S": select, "Y": bits},
            }
            cell["$next"] = bits
        return cell["$next"]

    # Pair each register bit of the gate with the gold bit of the same name
    pairs = {}
    kept = 0
    for bit, (cell_name, position) in register.items():
        gate_names = [(name, index) for name, index in names.get(bit, []) if name.startswith(gate + ".")]
        if not gate_names:
            continue
        if any((name, index) in apart for name, index in gate_names):
            kept += 1
            continue
        match = None
        for name, index in gate_names:
            gold_net = netnames.get(gold + name[len(gate):])
            if gold_net and gold_net["bits"][index] in register:
                match = gold_net["bits"][index]
                break
        if match is None:
            sys.exit(f"share-state: no gold register for {gate_names[0][0]}[{gate_names[0][1]}]")
        gate_cell = cells[cell_name]
        gold_cell = cells[register[match][0]]
        if (gate_cell["connections"]["CLK"], gate_cell["parameters"]["CLK_POLARITY"]) \
           != (gold_cell["connections"]["CLK"], gold_cell["parameters"]["CLK_POLARITY"]):
            sys.exit(f"share-state: {gate_names[0][0]} and its gold register have different clocks")
        pairs[bit] = match

    # Every register bit named to stay apart must exist
    if kept != len(apart):
        sys.exit(f"share-state: {len(apart)} register bits were named to stay apart, but {kept} were found")

    # Assert that both copies load the same value into every shared register. The comparison is
    # built on the copies' own registers and then redirected with every other reader.
    gold_bits = []
    gate_bits = []
    for bit, match in pairs.items():
        gate_cell, gate_position = register[bit]
        gold_cell, gold_position = register[match]
        gate_bits.append(next_state(gate_cell)[gate_position])
        gold_bits.append(next_state(gold_cell)[gold_position])
    for cell in cells.values():
        cell.pop("$next", None)
    same = next_bit
    next_bit += 1
    width = len(gold_bits)
    cells["share_state$eq"] = {
        "hide_name": 0, "type": "$eq",
        "parameters": {"A_SIGNED": parameter(0), "A_WIDTH": parameter(width), "B_SIGNED": parameter(0),
                       "B_WIDTH": parameter(width), "Y_WIDTH": parameter(1)},
        "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": gold_bits, "B": gate_bits, "Y": [same]},
    }
    netnames["next_state_same"] = {"hide_name": 0, "bits": [same], "attributes": {}}
    check = "$assert"
    if clock is not None:
        held = next_bit
        next_bit += 1
        cells["share_state$held"] = {
            "hide_name": 0, "type": "$dff", "parameters": {"CLK_POLARITY": "1", "WIDTH": parameter(1)},
            "attributes": {}, "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": netnames[clock]["bits"], "D": [same], "Q": [held]},
        }
        netnames["next_state_was_same"] = {"hide_name": 0, "bits": [held], "attributes": {"init": "1"}}
        check = "$assume"
        same = held
    cells["share_state$check"] = {
        "hide_name": 0, "type": check, "parameters": {},
        "attributes": {"keep": parameter(1), "src": "share_state.py"},
        "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [same], "EN": ["1"]},
    }

    # Read the gold register wherever the gate's register was read, and leave the gate's own
    # output unread
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [pairs.get(bit, bit) for bit in bits]
    for net in netnames.values():
        net["bits"] = [pairs.get(bit, bit) for bit in net["bits"]]
    for bit in pairs:
        cell_name, position = register[bit]
        cells[cell_name]["connections"]["Q"][position] = next_bit
        next_bit += 1

    print(f"share-state: {len(pairs)} register bits shared, {kept} kept apart, next states "
          + ("assumed equal" if clock else "asserted equal"))

    json.dump(design, open(target, "w"), indent=1)


if __name__ == "__main__":
    main()
