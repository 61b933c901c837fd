#!/usr/bin/env python3
# Picture of a layout's spare cells

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (0, 0, 0),
    "core": (40, 40, 40),
    "macro": (40, 80, 160),
    "cell": (120, 120, 120),
    "register": (200, 170, 60),
    "spare": (230, 30, 30),
}


def fail(message):
    print(f"spare_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                     text).groups()]
    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(x0, y0, x1, y1, colour, least=0):
        left = int((x0 - die[0]) / scale)
        right = max(int((x1 - die[0]) / scale), left + least)
        top = int((die[3] - y1) / scale)
        bottom = max(int((die[3] - y0) / scale), top + least)
        for row in range(max(top, 0), min(bottom, height)):
            start = (row * width + max(left, 0)) * 3
            end = (row * width + min(right, width)) * 3
            pixels[start:end] = bytes(COLOURS[colour]) * ((end - start) // 3)

    fill(die[0], die[1], die[2], die[3], "core")
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    pattern = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.M | re.S)
    spares = []
    drawn = 0
    for match in pattern.finditer(section):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        w, h = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare_c"):
            spares.append((x, y, w, h))
        elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        elif "_ASAP7_75t_" not in master:
            fill(x, y, x + w, y + h, "macro")
        else:
            fill(x, y, x + w, y + h, "register" if re.match(r"(SDF|DFF)", master) else "cell")
        drawn += 1
    if not spares:
        fail(f"no spare cell in {args.def_file}")
    for x, y, w, h in spares:
        fill(x - 0.2, y - 0.2, x + w + 0.2, y + h + 0.2, "spare", least=3)
    write_png(args.out, width, height, pixels)
    print(f"spare_picture: {drawn} cells and {len(spares)} spare and tie cells drawn, {width} x {height} pixels, "
          f"{args.out}")


if __name__ == "__main__":
    main()
