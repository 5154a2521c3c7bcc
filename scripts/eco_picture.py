#!/usr/bin/env python3
# ============================================================================
# eco_picture.py  ECO cells against the base layout, as SVG
# ============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    placed = re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                        text, re.M)
    if not placed:
        sys.exit(f"eco_picture: no placed cell in {path}")
    return die, {name: (master, int(x) / units, int(y) / units) for name, master, x, y, _ in placed
                 if not PHYSICAL.match(master)}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
parser.add_argument("--margin", type=float, default=6.0, help="um around the ECO cells")
parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

_, base = read_def(args.base_def)
die, eco = read_def(args.eco_def)
sizes = read_sizes(args.lef)
added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
if not added:
    sys.exit("eco_picture: the ECO layout adds no cell")
missing = sorted({eco[name][0] for name in added} - set(sizes))
if missing:
    sys.exit(f"eco_picture: no size of {', '.join(missing)} in the LEFs")

# Window around the added cells, inside the die
x0 = max(min(eco[name][1] for name in added) - args.margin, die[0])
y0 = max(min(eco[name][2] for name in added) - args.margin, die[1])
x1 = min(max(eco[name][1] + sizes[eco[name][0]][0] for name in added) + args.margin, die[2])
y1 = min(max(eco[name][2] + sizes[eco[name][0]][1] for name in added) + args.margin, die[3])
scale = args.scale
shapes = {"b": [], "r": [], "a": []}


def rect(x, y, width, height, kind):
    top = (y1 - y - height) * scale
    shapes[kind].append(f'<rect x="{(x - x0) * scale:.0f}" y="{top:.0f}" '
                        f'width="{width * scale:.0f}" height="{height * scale:.0f}"/>')


# Base cells in grey, removed ones outlined in blue, new ones in red
for name, (master, x, y) in eco.items():
    if name in added or master not in sizes:
        continue
    width, height = sizes[master]
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    rect(x, y, width, height, "b")
for name in removed:
    master, x, y = base[name]
    if master in sizes:
        rect(x, y, *sizes[master], "r")
for name in added:
    master, x, y = eco[name]
    rect(x, y, *sizes[master], "a")

width, height = (x1 - x0) * scale, (y1 - y0) * scale
with open(args.out, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
              f'viewBox="0 0 {width:.1f} {height:.1f}">\n')
    out.write(f'<rect width="{width:.1f}" height="{height:.1f}" fill="white"/>\n')
    styles = {"b": 'fill="#d9d9d9" stroke="#9a9a9a" stroke-width="0.3"',
              "r": 'fill="none" stroke="#1f5fbf" stroke-width="1.5" stroke-dasharray="3 2"',
              "a": 'fill="#d62728" stroke="#7f0000" stroke-width="0.6"'}
    for kind, style in styles.items():
        out.write(f"<g {style}>\n" + "\n".join(shapes[kind]) + "\n</g>\n")
    out.write("</svg>\n")
print(f"eco_picture: {len(added)} added and {len(removed)} removed cells, window "
      f"{x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {args.out}")
