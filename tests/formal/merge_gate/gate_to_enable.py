#!/usr/bin/env python3
"""Clock gates as enables"""

# The ICG cell passes a rising edge of CLK exactly when ENA or SE is high before the edge,
# because its latch follows them while CLK is low. Each register on a gated clock therefore
# becomes a register on CLK that keeps its value unless the gate's enable is high, and the
# proof then needs one clock and no latch model.

import json
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    changed = 0
    for name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        cells = module["cells"]

        # Find each gate's output net, with its clock and enable
        gates = {}
        for cell_name, cell in list(cells.items()):
            if cell["type"] != "ICGx1_ASAP7_75t_L":
                continue
            pins = cell["connections"]
            if pins["SE"] != ["0"]:
                sys.exit(f"gate-to-enable: {cell_name} has a test enable that is not tied low")
            gates[pins["GCLK"][0]] = (pins["CLK"], pins["ENA"])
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
