#!/usr/bin/env python3
# Mutated copy evaluated on the state of the original
import json
import sys


def parameter(value, width=32):
    return format(value, f"0{width}b")


def main():
    source, target, top, original, mutated = sys.argv[1:]
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]
    nets = module["netnames"]
    next_bit = 2 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))

    # Name every bit, under each of its names
    bit_names = {}
    name_bit = {}
    for name, net in nets.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((name, index))
                name_bit[(name, index)] = bit

    # Pair each flop of the mutated copy with the flop of the same name in the original
    original_next = {}
    for cell in cells.values():
        if cell["type"] == "$dff":
            for d, q in zip(cell["connections"]["D"], cell["connections"]["Q"]):
                original_next[q] = d
    replace = {}
    mutated_next = []
    paired_next = []
    for cell_name, cell in list(cells.items()):
        if cell["type"] not in ("$dff", "$adff", "$dffe", "$sdff", "$aldff", "$dlatch", "$ff"):
            continue
        q_bits = cell["connections"]["Q"]
        owners = [any(name.startswith(mutated + ".") for name, _ in bit_names.get(bit, [])) for bit in q_bits]
        if not any(owners):
            continue
        if not all(owners):
            sys.exit(f"onestep: {cell_name} mixes copies")
        if cell["type"] != "$dff":
            sys.exit(f"onestep: {cell_name} is a {cell['type']}, not a plain flop")
        for bit in q_bits:
            partners = [name_bit.get((original + name[len(mutated):], index))
                        for name, index in bit_names[bit] if name.startswith(mutated + ".")]
            partners = [partner for partner in partners if partner in original_next]
            if not partners:
                sys.exit(f"onestep: no flop in {original} for {bit_names[bit]}")
            replace[bit] = partners[0]
            paired_next.append(original_next[partners[0]])
        mutated_next.extend(cell["connections"]["D"])
        del cells[cell_name]
    if not replace:
        sys.exit("onestep: no flops in the mutated copy")

    mutated_next = [replace.get(bit, bit) for bit in mutated_next]

    # Read the original's state wherever the mutated copy read its own
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [replace.get(bit, bit) for bit in bits]
    for port in module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = [replace.get(bit, bit) for bit in port["bits"]]

    # Flag any next state that differs, together with the outputs
    differs = next_bit
    combined = next_bit + 1
    width = len(mutated_next)
    cells["onestep$ne"] = {
        "hide_name": 1, "type": "$ne", "attributes": {},
        "parameters": {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(width),
                       "B_WIDTH": parameter(width), "Y_WIDTH": parameter(1)},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": mutated_next, "B": paired_next, "Y": [differs]},
    }
    mismatch = module["ports"]["mismatch"]["bits"]
    cells["onestep$or"] = {
        "hide_name": 1, "type": "$or", "attributes": {},
        "parameters": {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(1),
                       "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": mismatch, "B": [differs], "Y": [combined]},
    }
    module["ports"]["mismatch"]["bits"] = [combined]
    nets["onestep_outputs_differ"] = {"hide_name": 0, "bits": mismatch, "attributes": {}}
    nets["mismatch"]["bits"] = [combined]
    json.dump(design, open(target, "w"))
    print(f"onestep: {len(replace)} flop bits of {mutated} read from {original}")


if __name__ == "__main__":
    main()
