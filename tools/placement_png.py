#!/usr/bin/env python3
# ============================================================================
# placement_png.py : placement picture of a routed design, by unit
# ============================================================================
"""Draw every placed cell of a nextpnr routed JSON file as one pixel block per
tile, coloured by the unit its name belongs to, and write a small PNG."""

import argparse
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("engine", "ENGINE", (220, 50, 47)),
    ("weight_sort", "WEIGHT SORT", (38, 139, 210)),
    ("output_lane", "OUTPUT LANES", (108, 113, 196)),
    ("regions", "REGIONIZER", (133, 153, 0)),
    ("input_lane", "INPUT LANES", (181, 137, 0)),
    ("registers", "REGISTERS", (42, 161, 152)),
    ("ethernet", "ETHERNET", (0, 0, 0)),
    ("clocks", "CLOCKS", (211, 54, 130)),
]
OTHER = (147, 161, 161)
BACKGROUND = (253, 246, 227)
INK = (0, 43, 54)
SCALE = 4

# legend glyphs, 5 columns by 7 rows, one string of bits per row
GLYPHS = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    " ": ["00000"] * 7,
}
LEGEND_ROW = 11


def unit_colour(name):
    name = name.lstrip("\\$")
    for prefix, _, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def draw_text(pixels, x, y, text):
    for index, letter in enumerate(text):
        glyph = GLYPHS.get(letter)
        if glyph is None:
            sys.exit("placement_png: no glyph for %r" % letter)
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    at = 3 * (x + 6 * index + column)
                    pixels[y + row][at:at + 3] = bytes(INK)


def draw_legend(pixels, top):
    entries = [(label, colour) for _, label, colour in UNITS] + [("OTHER", OTHER)]
    for index, (label, colour) in enumerate(entries):
        y = top + LEGEND_ROW * index
        for dy in range(7):
            pixels[y + dy][3 * 4:3 * 11] = bytes(colour) * 7
        draw_text(pixels, 16, y, label)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    cells = next(iter(design["modules"].values()))["cells"]
    tiles = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        tiles.setdefault(key, {}).setdefault(unit_colour(name), 0)
        tiles[key][unit_colour(name)] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells in %s" % args.routed)

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    legend_height = LEGEND_ROW * (len(UNITS) + 1) + 4
    width, height = max(columns * SCALE, 100), rows * SCALE + legend_height
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                row[3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = bytes(colour)
    draw_legend(pixels, rows * SCALE + 4)
    write_png(args.png, width, height, pixels)
    print("placement_png: %d tiles, %dx%d pixels" % (len(tiles), width, height))


if __name__ == "__main__":
    main()
