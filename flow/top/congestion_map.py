#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Heat map of the top's global route
# ============================================================================

import argparse
import re
import struct
import zlib
from collections import defaultdict

import numpy as np

# Routing layers: direction, track pitch in nm
LAYERS = {
    "M2": ("H", 39), "M3": ("V", 36), "M4": ("H", 48),
    "M5": ("V", 48), "M6": ("H", 64), "M7": ("V", 64),
}

# Colour ramp of demand over capacity
RAMP = [
    (0.00, (20, 20, 60)), (0.40, (30, 90, 200)), (0.60, (40, 180, 90)),
    (0.80, (230, 220, 40)), (0.95, (240, 120, 20)), (1.00, (220, 20, 20)),
]

# 3 x 5 digits for the scale
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", "%": "101001010100101",
}


def read_def(path):
    """Die, macros and supply wires of a DEF, in nm."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000 / units
    die = [int(v) * scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:FIRM|FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", components):
        if master in args.macro:
            width, height = args.macro[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(x) * scale, float(y) * scale, float(x) * scale + width, float(y) * scale + height))

    wires = []
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(M\d) (\d+) \+ SHAPE \w+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", special):
        x1, y1 = float(x1), float(y1)
        x2 = x1 if x2 == "*" else float(x2)
        y2 = y1 if y2 == "*" else float(y2)
        half = int(width) * scale / 2
        wires.append((layer, min(x1, x2) * scale - half, min(y1, y2) * scale - half,
                      max(x1, x2) * scale + half, max(y1, y2) * scale + half))
    return die, macros, wires


def covered(grid, box, gcell, columns, rows):
    """Adds the area of a box, in nm2, to the gcells that it overlaps."""
    x0, y0, x1, y1 = box
    for i in range(max(0, int(x0 // gcell)), min(columns, int(x1 // gcell) + 1)):
        dx = min(x1, (i + 1) * gcell) - max(x0, i * gcell)
        if dx <= 0:
            continue
        for j in range(max(0, int(y0 // gcell)), min(rows, int(y1 // gcell) + 1)):
            dy = min(y1, (j + 1) * gcell) - max(y0, j * gcell)
            if dy > 0:
                grid[j, i] += dx * dy


def colour(ratio):
    if ratio > 1.0:
        return (255, 0, 255)
    for (low, c0), (high, c1) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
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


def text(image, x, y, string, size):
    for glyph in string:
        bits = GLYPHS.get(glyph)
        if bits:
            for k, bit in enumerate(bits):
                if bit == "1":
                    row, column = divmod(k, 3)
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 255
        x += 4 * size


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Heat map of a global route from its guides")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--guide", required=True)
parser.add_argument("--lef", required=True, help="LEF of the hard macros")
parser.add_argument("--settings", required=True, help="layout settings that give the router's reserves")
parser.add_argument("--png", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--scale", type=int, default=2)
args = parser.parse_args()

args.macro = {}
lef = open(args.lef).read()
for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S):
    args.macro[name] = (float(width) * 1000, float(height) * 1000)
blocked_layers = sorted(set(re.findall(r"LAYER (M\d) ;", lef[lef.find("OBS"):])))

# Reserves of the router by layer, as the settings give them
reserve = {layer: 0.0 for layer in LAYERS}
adjustments = re.search(r"set\s+grt_adjustments\s+\{([^}]*)\}", open(args.settings).read()).group(1).split()
for layers, share in zip(adjustments[0::2], adjustments[1::2]):
    first, _, last = layers.partition("-")
    last = last or first
    for layer in LAYERS:
        if int(first[1:]) <= int(layer[1:]) <= int(last[1:]):
            reserve[layer] = float(share)

die, macros, wires = read_def(args.def_file)

# Gcells as the guides give them: the smallest guide box
boxes = defaultdict(set)
gcell = None
net = None
for line in open(args.guide):
    fields = line.split()
    if len(fields) == 1 and fields[0] not in "()":
        net = fields[0]
    elif len(fields) == 5 and fields[4] in LAYERS:
        x0, y0, x1, y1 = (int(v) for v in fields[:4])
        side = min(x1 - x0, y1 - y0)
        gcell = side if gcell is None else min(gcell, side)
        boxes[fields[4]].add((net, x0, y0, x1, y1))

columns = int(np.ceil((die[2] - die[0]) / gcell))
rows = int(np.ceil((die[3] - die[1]) / gcell))

# ----------------------------------------------------------------------------
# Demand and capacity
# ----------------------------------------------------------------------------

demand = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
capacity = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}

for layer, (direction, pitch) in LAYERS.items():
    # A guide box that runs along its layer uses the gcell edges between
    # the gcells that it covers, as the router counts them; a gcell takes
    # the fuller of its two edges. Boxes of one gcell are pin access.
    edges = np.zeros((rows, columns))
    for _, x0, y0, x1, y1 in boxes[layer]:
        i0, i1, j0, j1 = x0 // gcell, x1 // gcell, y0 // gcell, y1 // gcell
        if direction == "H" and i1 - i0 > 1:
            edges[j0:j1, i0:i1 - 1] += 1
        elif direction == "V" and j1 - j0 > 1:
            edges[j0:j1 - 1, i0:i1] += 1
    use = edges.copy()
    if direction == "H":
        use[:, 1:] = np.maximum(edges[:, 1:], edges[:, :-1])
    else:
        use[1:, :] = np.maximum(edges[1:, :], edges[:-1, :])
    demand[direction] += use

    # Tracks left where supply wires, with a track of space, and macros
    # that block the layer do not cover the gcell
    cover = np.zeros((rows, columns))
    for wire_layer, x0, y0, x1, y1 in wires:
        if wire_layer == layer:
            grow = pitch / 2
            covered(cover, (x0 - grow, y0 - grow, x1 + grow, y1 + grow), gcell, columns, rows)
    if layer in blocked_layers:
        for box in macros:
            covered(cover, box, gcell, columns, rows)
    free = np.clip(gcell * gcell - cover, 0, None)
    capacity[direction] += free / (gcell * pitch) * (1 - reserve[layer])

ratio = {}
for direction in "HV":
    ratio[direction] = np.where(capacity[direction] > 0.5, demand[direction] / np.maximum(capacity[direction], 1e-9),
                                np.where(demand[direction] > 0, 2.0, 0.0))
worst = np.maximum(ratio["H"], ratio["V"])

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

with open(args.summary, "w") as file:
    file.write(f"gcell {gcell / 1000:.2f} um, {columns} x {rows}\n")
    file.write("direction  demand     capacity   use    over80  over90  over100  max\n")
    for direction in "HV":
        used = capacity[direction] > 0.5
        share = ratio[direction][used]
        file.write(f"{direction:9}  {demand[direction].sum():9.0f}  {capacity[direction].sum():9.0f}  "
                   f"{demand[direction].sum() / capacity[direction].sum():5.1%}  "
                   f"{(share > 0.8).mean():6.2%}  {(share > 0.9).mean():6.2%}  {(share > 1.0).sum():7d}  "
                   f"{share.max():5.2f}\n")
    file.write("fullest gcells (x, y in um, H and V demand over capacity)\n")
    for index in np.argsort(worst, axis=None)[::-1][:20]:
        j, i = divmod(int(index), columns)
        file.write(f"  {(i + 0.5) * gcell / 1000:7.2f} {(j + 0.5) * gcell / 1000:7.2f}  "
                   f"{ratio['H'][j, i]:5.2f} {ratio['V'][j, i]:5.2f}\n")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

lookup = np.array([colour(k / 100) for k in range(101)] + [colour(1.01)], dtype=np.uint8)
levels = np.where(worst > 1.0, 101, np.clip(np.round(worst * 100), 0, 100)).astype(int)
image = lookup[levels[::-1]]

for x0, y0, x1, y1 in macros:
    i0, i1 = int(x0 // gcell), min(columns - 1, int(x1 // gcell))
    j0, j1 = rows - 1 - min(rows - 1, int(y1 // gcell)), rows - 1 - int(y0 // gcell)
    image[j0, i0:i1 + 1] = image[j1, i0:i1 + 1] = 255
    image[j0:j1 + 1, i0] = image[j0:j1 + 1, i1] = 255

image = np.repeat(np.repeat(image, args.scale, axis=0), args.scale, axis=1)

# Scale bar beside the die, 0 to 100%, with the share over it in magenta
bar = np.zeros((image.shape[0], 70, 3), dtype=np.uint8)
top, height = 20, image.shape[0] - 40
for k in range(height):
    bar[top + k, 8:24] = colour(1.0 - k / height)
for value in (0, 50, 80, 100):
    y = top + int((1.0 - value / 100) * (height - 1))
    bar[y, 4:28] = 255
    text(bar, 30, max(0, min(y - 5, bar.shape[0] - 12)), f"{value}%", 2)
bar[2:14, 8:24] = colour(1.01)
write_png(args.png, np.concatenate([image, bar], axis=1))
