#!/usr/bin/env python3
"""Clock gates as enables"""

# The ICG cell passes a rising edge of CLK exactly when ENA or SE is high before the edge,
# because its latch follows them while CLK is low. Each register on a gated clock therefore
# becomes a register on CLK that keeps its value unless ENA or SE is high, and the proof then
# needs one clock and no latch model.

import json
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    for name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        cells = module["cells"]
        changed = 0
        used = [bits for net in module["netnames"].values() for bits in [net["bits"]]]
        used += [bits for cell in cells.values() for bits in cell["connections"].values()]
        next_bit = 1 + max([bit for bits in used for bit in bits if isinstance(bit, int)], default=1)

        # Find each gate's output net, with its clock and enable
        gates = {}
        for cell_name, cell in list(cells.items()):
            if cell["type"] != "ICGx1_ASAP7_75t_L":
                continue
            pins = cell["connections"]
            enable = pins["ENA"]

            # OR a test enable that is not tied low into the enable
            if pins["SE"] != ["0"]:
                enable = [next_bit]
                next_bit += 1
                cells[cell_name + "$test_or"] = {
                    "hide_name": 1,
                    "type": "$or",
                    "parameters": {key: f"{value:032b}" for key, value in
                                   (("A_SIGNED", 0), ("A_WIDTH", 1), ("B_SIGNED", 0), ("B_WIDTH", 1), ("Y_WIDTH", 1))},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": enable},
                }
            gates[pins["GCLK"][0]] = (pins["CLK"], enable)
            del cells[cell_name]

        # Move each gated register to the gate's clock and hold it while the enable is low
        for cell_name, cell in list(cells.items()):
            if cell["type"] in ("$dlatch", "$adff", "$sdff", "$dffe", "$sdffe", "$aldff", "$dffsr"):
                if cell["connections"].get("CLK", [None])[0] in gates or cell["type"] == "$dlatch":
                    sys.exit(f"gate-to-enable: {cell_name} is a {cell['type']}, which this script does not convert")
            if cell["type"] != "$dff":
                continue
            pins = cell["connections"]
            clock = pins["CLK"][0]
            if clock not in gates:
                continue
            gate_clock, enable = gates[clock]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            pins["CLK"] = gate_clock
            pins["EN"] = enable
            cell["port_directions"]["EN"] = "input"
            changed += 1

        # Every gate output must now be unused
        for bit in gates:
            for cell_name, cell in cells.items():
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input" and bit in bits:
                        sys.exit(f"gate-to-enable: gated clock {bit} still reaches {cell_name}.{pin}")
        print(f"gate-to-enable: {name}: {len(gates)} gates, {changed} registers moved to their enables")

    json.dump(design, open(target, "w"), indent=1)


if __name__ == "__main__":
    main()
