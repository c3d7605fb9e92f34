#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_image.py  Picture of the spare cell islands from a DEF
# ----------------------------------------------------------------------
"""Draws the core with its macros, the standard cells in grey and every
spare cell in red, as a PNG of its own (the layout pictures cannot pick
out single cells). With a change's spare patch, the spares that it uses
are drawn larger in yellow."""

import argparse
import re
import struct
import zlib

MACRO_COLOUR = (190, 230, 140)
CELL_COLOUR = (150, 150, 150)
SPARE_COLOUR = (220, 30, 30)
USED_COLOUR = (255, 230, 0)
BACKGROUND = (0, 0, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        found.append((match.group(1), match.group(2), int(match.group(3)) / units,
                      int(match.group(4)) / units, match.group(5)))
    return die, found


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--used", help="spare patch of a change, whose used spares are marked")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as handle:
            used = set(re.findall(r"^use \{([^}]*)\}", handle.read(), re.M))
        if not used:
            raise SystemExit(f"spare_image: no spare in use in {args.used}")

    sizes = lef_sizes(args.lef)
    die, cells = components(args.def_file)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (args.width * height))

    def fill(x0, y0, x1, y1, colour, least=0):
        left = int((x0 - die[0]) * scale)
        right = max(int((x1 - die[0]) * scale), left + least)
        top = int((die[3] - y1) * scale)
        bottom = max(int((die[3] - y0) * scale), top + least)
        for row in range(max(top, 0), min(bottom, height)):
            start = (row * args.width + max(left, 0)) * 3
            span = min(right, args.width) - max(left, 0)
            if span > 0:
                pixels[start:start + span * 3] = bytes(colour) * span

    spares = 0
    marked = 0
    order = lambda cell: (cell[0].startswith(args.prefix), cell[0] in used)
    for name, master, x, y, orient in sorted(cells, key=order):
        width, tall = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if master.startswith("fake"):
            fill(x, y, x + width, y + tall, MACRO_COLOUR)
        elif name in used:
            fill(x - 2.0, y - 2.0, x + width + 2.0, y + tall + 2.0, USED_COLOUR, least=6)
            spares += 1
            marked += 1
        elif name.startswith(args.prefix):
            fill(x - 1.0, y - 1.0, x + width + 1.0, y + tall + 1.0, SPARE_COLOUR, least=3)
            spares += 1
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            fill(x, y, x + width, y + tall, CELL_COLOUR)

    write_png(args.out, args.width, height, pixels)
    if len(used) != marked:
        raise SystemExit(f"spare_image: {len(used) - marked} used spares are not in the DEF")
    print(f"spare_image: {spares} spare cells drawn, {marked} of them in use, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
