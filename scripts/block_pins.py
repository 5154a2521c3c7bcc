#!/usr/bin/env python3
# ============================================================================
# block_pins.py  Outline, pin sides and supply straps of a block's LEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from statistics import median

# A pin counts as on an edge when its shape lies this close to it (um)
EDGE_REACH = 0.5


class ReadError(Exception):
    pass


def read_macro(path, name):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        raise ReadError(f"no MACRO {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ReadError(f"MACRO {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ReadError(f"pin {pin_name} has a shape before its layer")
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if not shapes:
            raise ReadError(f"pin {pin_name} has no shape")
        pins[pin_name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise ReadError(f"MACRO {name} has no pins")
    return width, height, pins


def side_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_REACH else "inside"


def interface(name):
    base = re.sub(r"\[\d+\]$", "", name)
    head = re.match(r"^([a-z]+_)", base)
    return head.group(1) if head and base not in ("rst_n", "scan_en") else base


def strap_pitch(shapes, width, height):
    """Layer, width and pitch of straps that run at least half the block."""
    by_layer = defaultdict(list)
    for layer, x0, y0, x1, y1 in shapes:
        if y1 - y0 >= height / 2 or x1 - x0 >= width / 2:
            by_layer[layer].append((x0, y0, x1, y1))
    rows = []
    for layer, rects in sorted(by_layer.items()):
        upright = [rect for rect in rects if rect[3] - rect[1] > rect[2] - rect[0]]
        across = [rect for rect in rects if rect not in upright]
        for direction, group, low, high in (("vertical", upright, 0, 2), ("horizontal", across, 1, 3)):
            if not group:
                continue
            widths = Counter(round(rect[high] - rect[low], 4) for rect in group)
            centres = sorted({round((rect[low] + rect[high]) / 2, 4) for rect in group})
            steps = [round(b - a, 4) for a, b in zip(centres, centres[1:])]
            pitch = median(steps) if steps else 0.0
            rows.append((layer, direction, len(group), widths.most_common(1)[0][0], pitch))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", help="file for the summary, besides standard output")
    args = parser.parse_args()

    try:
        width, height, pins = read_macro(args.lef, args.macro)
    except (OSError, ReadError) as error:
        print(f"block_pins: {args.lef}: {error}")
        return 1

    lines = [f"outline {args.macro}: {width:g} x {height:g} um, {width * height:.1f} um2"]

    sides = Counter()
    groups = defaultdict(Counter)
    inside = []
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        shape = shapes[0]
        side = side_of(shape, width, height)
        if side == "inside":
            inside.append(name)
        sides[(side, shape[0])] += 1
        groups[(side, shape[0])][interface(name)] += 1

    lines.append("signal pins by side and layer:")
    for (side, layer), count in sorted(sides.items()):
        names = " ".join(f"{group}({number})" for group, number in sorted(groups[(side, layer)].items()))
        lines.append(f"  {side:<6} {layer:<4} {count:>5}  {names}")
    lines.append(f"  total        {sum(sides.values()):>5}")

    lines.append("supply pins:")
    for name, (use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        for layer, direction, count, strap_width, pitch in strap_pitch(shapes, width, height):
            lines.append(f"  {name:<4} {layer:<4} {direction:<10} {count:>3} straps, "
                         f"{strap_width:g} um wide, pitch {pitch:g} um")

    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as file:
            file.write("\n".join(lines) + "\n")
    if inside:
        print(f"block_pins: {len(inside)} signal pins off every edge: {' '.join(inside[:20])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
