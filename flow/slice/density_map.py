#!/usr/bin/env python3
# ============================================================================
# density_map.py  Placement density map of the slice
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy as np

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Blue below 50%, green to yellow to 68%, red above it
RAMP = [(0.0, (20, 30, 90)), (0.5, (40, 160, 80)), (0.68, (240, 220, 40)), (0.85, (220, 40, 30))]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def colour(ratio):
    for (low, c0), (high, c1) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            t = max(0.0, (ratio - low) / (high - low))
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return RAMP[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bin", type=float, default=2.16)
parser.add_argument("--png", required=True)
args = parser.parse_args()

sizes = read_sizes(args.lef)
text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text)
if not (units and die and components and rows):
    sys.exit(f"density_map: no units, die area, components or rows in {args.def_file}")
scale = float(units.group(1))
width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
columns, lines = int(np.ceil(width / args.bin)), int(np.ceil(height / args.bin))

# Row area and cell area in each bin
row_area = np.zeros((lines, columns))
for x, y, count, step in rows:
    x0, y0, length = int(x) / scale, int(y) / scale, int(count) * int(step) / scale
    row_height = 0.27
    for column in range(int(x0 // args.bin), int(min(x0 + length, width) // args.bin) + 1):
        left = max(x0, column * args.bin)
        right = min(x0 + length, (column + 1) * args.bin)
        if right > left and column < columns:
            row_area[min(int(y0 // args.bin), lines - 1), column] += (right - left) * row_height

cell_area = np.zeros((lines, columns))
placed = 0
for entry in components.group(1).split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if not match:
        if entry.strip():
            sys.exit(f"density_map: component not placed: {entry.strip()[:60]}")
        continue
    master = match.group(2)
    if PHYSICAL.match(master) or master.startswith("fakeram"):
        continue
    if master not in sizes:
        sys.exit(f"density_map: no LEF size for {master}")
    cell_width, cell_height = sizes[master]
    x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
    cell_area[min(int(y // args.bin), lines - 1), min(int(x // args.bin), columns - 1)] += cell_width * cell_height
    placed += 1

# One pixel row per 0.27 um, north up; bins without rows stay black
pixels = 8
image = np.zeros((lines * pixels, columns * pixels, 3))
for line in range(lines):
    for column in range(columns):
        if row_area[line, column] > 0:
            ratio = cell_area[line, column] / row_area[line, column]
            top = (lines - 1 - line) * pixels
            image[top:top + pixels, column * pixels:(column + 1) * pixels] = colour(ratio)
write_png(args.png, image)
dense = np.sum((row_area > 0) & (cell_area > 0.68 * row_area))
print(f"density_map: {placed} cells in {columns} x {lines} bins of {args.bin} um, "
      f"{dense} bins above 68%, {args.png}")
