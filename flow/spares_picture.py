#!/usr/bin/env python3

import argparse
import re
import struct
import zlib

MACRO = (200, 120, 130)
LOGIC = (90, 90, 90)
FLOPPED = (60, 220, 90)
FLOPLESS = (250, 170, 40)
REVISION = (80, 160, 255)
PHYSICAL = re.compile(r"tapvpwrvgnd|__fill|__decap|__diode")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=5.0, help="um per pixel")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_components(arguments.def_file)
    width = int(die[2] / arguments.scale) + 1
    height = int(die[3] / arguments.scale) + 1
    pixels = [(0, 0, 0)] * (width * height)

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int(x0 / arguments.scale) - grow)
        right = min(width - 1, int(x1 / arguments.scale) + grow)
        bottom = max(0, int(y0 / arguments.scale) - grow)
        top = min(height - 1, int(y1 / arguments.scale) + grow)
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            for x in range(left, right + 1):
                pixels[row + x] = colour

    # MACROS AND LOGIC
    modules = {}
    revision = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"spares_picture: no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        module = re.match(r"(spare_\d+)_(\w+)$", name)
        if module:
            modules.setdefault(module.group(1), []).append((module.group(2), x, y, x + cell_width, y + cell_height))
        elif "g_revision" in name and master.endswith("conb_1"):
            revision.append((x, y))
        elif "sram" in master:
            fill(x, y, x + cell_width, y + cell_height, MACRO)
        elif not PHYSICAL.search(master):
            fill(x, y, x + cell_width, y + cell_height, LOGIC)
    if not modules:
        raise SystemExit("spares_picture: the layout has no spare module")

    # SPARES AND REVISION TIES
    # Each module is drawn a few pixels larger than it is, to be seen.
    for module, cells in modules.items():
        colour = FLOPPED if any(role.startswith("flop") for role, *_ in cells) else FLOPLESS
        fill(min(c[1] for c in cells), min(c[2] for c in cells),
             max(c[3] for c in cells), max(c[4] for c in cells), colour, grow=2)
    for x, y in revision:
        fill(x, y, x, y, REVISION, grow=3)

    write_png(arguments.png, pixels, width, height)
    print(f"spares_picture: {len(modules)} modules, {len(revision)} revision tie cells, {width} x {height} pixels")


if __name__ == "__main__":
    main()
