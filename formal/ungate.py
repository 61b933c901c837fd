#!/usr/bin/env python3
# Clock gates as flop enables
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}


def parameter(value, width=32):
    return format(value, f"0{width}b")


def main():
    source, target = sys.argv[1:]
    design = json.load(open(source))
    changed = 0
    for name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox") or name == GATE:
            continue
        cells = module["cells"]
        next_bit = 2 + max([bit for cell in cells.values() for bits in cell["connections"].values()
                            for bit in bits if isinstance(bit, int)] +
                           [bit for net in module["netnames"].values() for bit in net["bits"]
                            if isinstance(bit, int)] + [0])

        # Collect every gate's output with its clock and enable
        gates = {}
        for cell_name, cell in list(cells.items()):
            if cell["type"] != GATE:
                continue
            connections = cell["connections"]
            gates[connections["GCLK"][0]] = (connections["CLK"][0], connections["ENA"][0],
                                             connections["SE"][0], cell_name)
            del cells[cell_name]

        # Move each gated flop to the free clock with the gate's enable. The gate's latch is open while
        # the clock is low, so the flop loads on exactly the edges after which ENA | SE was high.
        for cell_name, cell in list(cells.items()):
            connections = cell["connections"]
            for port, bits in connections.items():
                gated = [bit for bit in bits if bit in gates]
                if not gated:
                    continue
                if port != "CLK" or cell["type"] not in FLOPS:
                    sys.exit(f"ungate: {name}.{cell_name} ({cell['type']}) takes a gated clock on {port}")
            clock = connections.get("CLK", [None])[0]
            if clock not in gates:
                continue
            if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                sys.exit(f"ungate: {name}.{cell_name} takes a gated clock on its falling edge")
            free_clock, enable, test_enable, gate_name = gates[clock]
            gate_enable = next_bit
            next_bit += 1
            cells[f"{cell_name}$gate_or"] = {
                "hide_name": 1, "type": "$or",
                "parameters": {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(1),
                               "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [enable], "B": [test_enable], "Y": [gate_enable]},
            }
            if "EN" in connections:
                own_enable = connections["EN"][0]
                if cell["parameters"].get("EN_POLARITY", "1").lstrip("0") != "1":
                    sys.exit(f"ungate: {name}.{cell_name} has a low enable")
                both = next_bit
                next_bit += 1
                cells[f"{cell_name}$gate_and"] = {
                    "hide_name": 1, "type": "$and",
                    "parameters": {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(1),
                                   "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [own_enable], "B": [gate_enable], "Y": [both]},
                }
                gate_enable = both
            cell["type"] = FLOPS[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = parameter(1)
            cell["port_directions"]["EN"] = "input"
            connections["CLK"] = [free_clock]
            connections["EN"] = [gate_enable]
            changed += 1
    design["modules"].pop(GATE, None)
    json.dump(design, open(target, "w"))
    print(f"ungate: {changed} gated flops moved to enables")


if __name__ == "__main__":
    main()
