#!/usr/bin/env python3
# Pin order of a routed level

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")


# Position of a master's point once the instance is placed with an orientation
def oriented(x, y, width, height, orient):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def fail(message):
    print(f"pin_order: FAILED, {message}", flush=True)
    sys.exit(1)


# Read the die, the signal pins and the placed blocks of a DEF
def read_def(path, masters=()):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"{path} has no units, rectangular die or PINS section")
    pins = {}
    for entry in section.group(2).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not layer or not place:
            fail(f"{path}: pin {name.group(1)} has no placed shape")
        x0, y0, x1, y1 = map(int, layer.groups()[1:])
        dx, dy = oriented((x0 + x1) / 2, (y0 + y1) / 2, 0, 0, place.group(3))
        pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) + dx, int(place.group(2)) + dy)
    declared = int(section.group(1))
    blocks = {}
    for master in masters:
        for match in re.finditer(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 text, re.M):
            blocks[match.group(1).replace("\\", "")] = (master, int(match.group(2)), int(match.group(3)), match.group(4))
    return {"units": int(units.group(1)), "die": tuple(map(int, die.groups())), "pins": pins, "declared": declared,
            "blocks": blocks}


# Sort the pins onto their nearest edge, west to east or south to north
def edges(design):
    x0, y0, x1, y1 = design["die"]
    found = {edge: [] for edge in EDGES}
    for name, (layer, x, y) in design["pins"].items():
        distance = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        edge = min(EDGES, key=lambda side: distance[side])
        found[edge].append((x if edge in ("north", "south") else y, name, layer, x, y))
    for row in found.values():
        row.sort()
    return found


def write_order(design, name, path):
    units = design["units"]
    rows = edges(design)
    with open(path, "w") as out:
        out.write(f"# {name}: signal pins along each edge, north and south from west to east, "
                  f"east and west from south to north\n")
        out.write("# edge index pin layer x_um y_um\n")
        for edge in EDGES:
            for index, (_, pin, layer, x, y) in enumerate(rows[edge]):
                out.write(f"{edge} {index} {pin} {layer} {x / units:.3f} {y / units:.3f}\n")
    return rows


def main():
    parser = argparse.ArgumentParser(prog="pin_order")
    parser.add_argument("def_file")
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DEF",
                        help="a partition's routed DEF, whose mem_* pins the level's memK_* pins must lie under")
    options = parser.parse_args()

    # Write the order of the level's own pins
    design = read_def(options.def_file, [item.split("=", 1)[0] for item in options.partition])
    if len(design["pins"]) == 0:
        fail(f"{options.def_file} has no signal pins")
    rows = write_order(design, options.design, options.out)
    counts = ", ".join(f"{len(rows[edge])} {edge}" for edge in EDGES)
    print(f"pin_order: {options.design}: {counts}, written to {options.out}", flush=True)

    # Check that each memory pin lies under its partition pin
    problems = []
    for item in options.partition:
        master, path = item.split("=", 1)
        partition = read_def(path)
        px0, py0, px1, py1 = partition["die"]
        scale = design["units"] / partition["units"]
        own = {pin: place for pin, place in partition["pins"].items() if pin.startswith("mem_")}
        if not own:
            problems.append(f"{master} has no mem_* pins in {path}")
        placed = [(name, block) for name, block in sorted(design["blocks"].items()) if block[0] == master]
        if not placed:
            problems.append(f"{options.design} holds no instance of {master}")
        for name, (_, x, y, orient) in placed:
            channel = re.search(r"(\d+)$", name)
            if not channel:
                problems.append(f"{name} has no channel number")
                continue
            prefix = f"mem{channel.group(1)}_"
            ports = {pin for pin in design["pins"] if pin.startswith(prefix)}
            worst = 0.0
            for pin, (_, pin_x, pin_y) in sorted(own.items()):
                port = prefix + pin[len("mem_"):]
                if port not in design["pins"]:
                    problems.append(f"{name}/{pin} has no pin {port} under it")
                    continue
                dx, _ = oriented((pin_x - px0) * scale, (pin_y - py0) * scale, (px1 - px0) * scale,
                                 (py1 - py0) * scale, orient)
                offset = design["pins"][port][1] - (x + dx)
                worst = max(worst, abs(offset))
                if abs(offset) > 1:
                    problems.append(f"{port} lies {offset / design['units']:+.3f} um from {name}/{pin}")
            for port in sorted(ports - {prefix + pin[len("mem_"):] for pin in own}):
                problems.append(f"{port} has no partition pin above it")
            south = {pin for _, pin, *_ in rows["south"]}
            for port in sorted(ports - south):
                problems.append(f"{port} is not on the south edge")
            print(f"pin_order: {len(ports)} {prefix}* pins under {name}, worst offset "
                  f"{worst / design['units']:.3f} um", flush=True)
    if problems:
        for problem in problems[:20]:
            print(f"pin_order: {problem}")
        fail(f"{len(problems)} memory pins break the floorplan's rule")
    print("pin_order: done", flush=True)


if __name__ == "__main__":
    main()
