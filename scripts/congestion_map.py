#!/usr/bin/env python3
"""Overflow map of a global-route congestion report, as a PNG: black is free, red is overflow."""
import re
import struct
import sys
import zlib

if len(sys.argv) != 6:
    sys.exit("usage: congestion_map.py REPORT DIE_WIDTH_UM DIE_HEIGHT_UM UM_PER_PIXEL OUT.png")
report, die_width, die_height, scale, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]

# GCELLS
pattern = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
text = open(report).read()
cells = [(int(o), float(x0), float(y0), float(x1), float(y1)) for o, x0, y0, x1, y1 in pattern.findall(text)]
if not cells and "violation type" in text:
    sys.exit("congestion_map: the report has violations but no line could be read")
total = sum(cell[0] for cell in cells)

# PICTURE
width = int(die_width / scale) + 1
height = int(die_height / scale) + 1
pixels = [[(24, 24, 24)] * width for _ in range(height)]
worst = max([cell[0] for cell in cells] + [1])
for overflow, x0, y0, x1, y1 in cells:
    level = min(255, 80 + int(175 * overflow / worst))
    for row in range(int(y0 / scale), min(height, int(y1 / scale) + 1)):
        for column in range(int(x0 / scale), min(width, int(x1 / scale) + 1)):
            pixels[height - 1 - row][column] = (level, 0, 0)
for column in range(width):
    pixels[0][column] = pixels[height - 1][column] = (200, 200, 200)
for row in range(height):
    pixels[row][0] = pixels[row][width - 1] = (200, 200, 200)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"congestion_map: {len(cells)} overflowed gcells, total overflow {total}, worst {worst}, written to {out}")
