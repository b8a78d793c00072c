#!/usr/bin/env python3
"""Spare cell picture: die, rows, macros and spare groups of a DEF, as a PNG."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# Read macro sizes from the LEFs
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        block = re.search(r"CLASS BLOCK", match.group(2))
        if size and block:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# Read the die, rows, macros and spare cells
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
rows = []
for match in re.finditer(r"\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text):
    x, y, count, step = (int(v) for v in match.groups())
    rows.append((x / units, y / units, (x + count * step) / units, y / units + 3.78))
macros = []
spares = {}
for match in re.finditer(r"\n    - (\S+) (\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text):
    name, master, x, y, orient = match.groups()
    x, y = int(x) / units, int(y) / units
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))
    group = re.match(r"(spare_g\d+)_", name)
    if group:
        spares.setdefault(group.group(1), []).append((x, y))

# Draw on a raster, y upward
scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [bytearray(b"\x20\x20\x20" * args.width) for _ in range(height)]


def fill(box, colour):
    x0, y0, x1, y1 = (int((value - origin) * scale) for value, origin in zip(box, (die[0], die[1], die[0], die[1])))
    for row in range(max(0, y0), min(height, y1 + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, x0), min(args.width, x1 + 1)):
            line[3 * column:3 * column + 3] = colour


for box in rows:
    fill(box, b"\x70\x90\xb0")
for box in macros:
    fill(box, b"\x90\x90\x90")
for cells in spares.values():
    x = sum(c[0] for c in cells) / len(cells) + 28
    y = sum(c[1] for c in cells) / len(cells)
    mark = 6 / scale
    fill((x - mark, y - mark, x + mark, y + mark), b"\xe0\x20\x20")

# Write the PNG
raw = b"".join(b"\x00" + bytes(line) for line in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(args.png_file, "wb").write(png)
print("spare_picture: %d groups, %d macros, %d rows in %s" % (len(spares), len(macros), len(rows), args.png_file))
