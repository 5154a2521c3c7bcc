#!/usr/bin/env python3
# ============================================================================
# straps.py  Top layout with slice straps for a taller slice
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

STRAP_LAYER = "M6"
PIN_LAYER = "M5"
PIN_CUT = "V5"
STRAP_CUT = "V6"
NETS = ("VDD", "VSS")

WIRE = re.compile(r"^\s*(?:\+ ROUTED|NEW) (?P<layer>\S+) (?P<width>\d+) \+ SHAPE \S+ "
                  r"\( (?P<x0>-?\d+) (?P<y0>-?\d+) \)"
                  r"(?: \( (?P<x1>-?\d+|\*) (?P<y1>-?\d+|\*) \)| (?P<via>\S+))?(?: ;)?$")


def fail(message):
    sys.exit(f"straps: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_slice(path, macro):
    """Size of the macro and its M5 supply pins as (x0, x1, y0, y1), in um."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        fail(f"no macro {macro} in {path}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1))
    if not size or re.search(r"^\s*ORIGIN", body.group(1), re.M):
        fail(f"{macro} has no size, or has an origin")

    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", body.group(1), re.S | re.M)
        if not pin:
            fail(f"{macro} has no pin {net}")
        spans = set()
        for layer, shapes in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(1), re.S):
            if layer == PIN_LAYER:
                for x0, y0, x1, y1 in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", shapes):
                    spans.add((float(x0), float(x1), float(y0), float(y1)))
        if not spans:
            fail(f"{macro} has no {net} pin on {PIN_LAYER}")
        pins[net] = spans
    return (float(size.group(1)), float(size.group(2))), pins


def read_via_layers(text):
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not block:
        fail("no VIAS section")
    layers = {}
    for statement in block.group(1).split(";"):
        words = statement.split()
        if words:
            found = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    found.update(words[index + 1:index + 4])
                elif word == "RECT":
                    found.add(words[index + 1])
            layers[words[1]] = found
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="top's final DEF")
    parser.add_argument("--lef", required=True, help="slice LEF")
    parser.add_argument("--macro", default="rat_slice")
    parser.add_argument("--grow", type=float, default=2.16, help="um added to the slice's height")
    parser.add_argument("--core-pitch", type=float, default=10.8, help="core's M6 pitch, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    via_layers = read_via_layers(text)
    (width, height), pins = read_slice(args.lef, args.macro)
    box_width, box_height = round(width * units), round(height * units)

    slices = []
    for name, x, y, orient in re.findall(
            rf"^\s*- (\S+) {args.macro} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        if orient not in ("N", "FN", "FS", "S"):
            fail(f"{name} is placed {orient}")
        slices.append((name, int(x), int(y), orient))
    if not slices:
        fail(f"no {args.macro} in {args.def_file}")

    def slice_at(x, y):
        for index, (name, origin_x, origin_y, orient) in enumerate(slices):
            if origin_x <= x <= origin_x + box_width and origin_y <= y <= origin_y + box_height:
                return index
        return None

    # ------------------------------------------------------------------------
    # Special wiring, one wire or via a line
    # ------------------------------------------------------------------------

    start = text.index("\nSPECIALNETS ") + 1
    end = text.index("\nEND SPECIALNETS", start)
    lines = text[start:end].split("\n")
    nets = []
    for line in lines[1:]:
        if line.lstrip().startswith("- "):
            nets.append((line, line.split()[1], []))
            continue
        match = WIRE.match(line)
        if not match or not nets:
            fail(f"cannot read special wiring: {line.strip()[:80]}")
        if match["via"] and match["via"] not in via_layers:
            fail(f"via {match['via']} is not in the VIAS section")
        nets[-1][2].append(match)

    def is_strap(match):
        return (match["layer"] == STRAP_LAYER and int(match["width"]) > 0
                and match["y1"] == match["y0"] and match["x1"] is not None)

    straps = defaultdict(list)
    for header, net, wires in nets:
        for match in wires:
            if is_strap(match):
                index = slice_at(int(match["x0"]), int(match["y0"]))
                if index is not None and index == slice_at(int(match["x1"]), int(match["y0"])):
                    straps[index].append((int(match["y0"]), net, int(match["x0"]),
                                          int(match["x1"]), int(match["width"])))
    if not straps:
        fail("no slice straps")

    # ------------------------------------------------------------------------
    # Straps as the rule places them for the taller slice
    # ------------------------------------------------------------------------

    # Offset and spacing of the lowest pair as the layout has them, and the
    # smallest even number of steps no longer than the core's M6 pitch. The
    # step is rounded to the database unit, as the layout tool rounds it.
    new_straps = defaultdict(list)
    for index, (name, origin_x, origin_y, orient) in enumerate(slices):
        found = sorted(straps[index])
        if len(found) < 4 or found[0][1] == found[1][1]:
            fail(f"{name} has no VSS and VDD pair of straps")
        offset = found[0][0] - origin_y
        gap = found[1][0] - found[0][0]
        taller = box_height + round(args.grow * units)
        span = taller - 2 * offset - gap
        steps = 2 * math.ceil(span / (2 * args.core_pitch * units))
        pitch = round(span / steps)
        print(f"straps: {name}, pairs every {pitch / units:.4f} um from {offset / units:.4g} um "
              f"for a slice {taller / units:g} um tall")
        for net in NETS:
            own = [strap for strap in found if strap[1] == net]
            extent = (min(strap[2] for strap in own), max(strap[3] for strap in own))
            lead = offset if net == found[0][1] else offset + gap
            for step in range(steps + 1):
                new_straps[net].append((index, origin_y + lead + step * pitch,
                                        extent, found[0][4]))

    # ------------------------------------------------------------------------
    # Old straps and their V5 and V6 vias out, new ones in
    # ------------------------------------------------------------------------

    old_straps = {(index, strap[1], strap[0]) for index in straps for strap in straps[index]}
    via_names = {}
    via_columns = defaultdict(set)
    removed = 0
    body = [lines[0]]
    for header, net, wires in nets:
        kept = []
        for match in wires:
            x, y, via = int(match["x0"]), int(match["y0"]), match["via"]
            index = slice_at(x, y)
            on_strap = index is not None and (index, net, y) in old_straps
            if index is not None and via and PIN_CUT in via_layers[via]:
                via_names[(net, PIN_CUT)] = via
            elif on_strap and via and STRAP_CUT in via_layers[via]:
                via_names[(net, STRAP_CUT)] = via
                via_columns[(index, net)].add(x)
            elif not (on_strap and is_strap(match)):
                kept.append(re.sub(r"^(\+ ROUTED|NEW) | ;$", "", match.group(0).strip()))
                continue
            removed += 1
        if (net, PIN_CUT) not in via_names or (net, STRAP_CUT) not in via_names:
            fail(f"no {PIN_CUT} or {STRAP_CUT} vias of {net} on the slice straps")

        added = 0
        for index, y, (x0, x1), strap_width in new_straps[net]:
            name, origin_x, origin_y, orient = slices[index]
            kept.append(f"{STRAP_LAYER} {strap_width} + SHAPE STRIPE ( {x0} {y} ) ( {x1} {y} )")
            for x in sorted(via_columns[(index, net)]):
                kept.append(f"{STRAP_LAYER} 0 + SHAPE STRIPE ( {x} {y} ) {via_names[(net, STRAP_CUT)]}")
            for px0, px1, py0, py1 in sorted(pins[net]):
                middle = (px0 + px1) / 2
                if orient in ("FN", "S"):
                    middle = width - middle
                if orient in ("FS", "S"):
                    py0, py1 = height - py1, height - py0
                if origin_y + py0 * units <= y - strap_width / 2 and y + strap_width / 2 <= origin_y + py1 * units:
                    kept.append(f"{PIN_LAYER} 0 + SHAPE STRIPE ( {origin_x + round(middle * units)} {y} ) "
                                f"{via_names[(net, PIN_CUT)]}")
            added += 1
        print(f"straps: {net}, {added} straps put in")

        body.append(header)
        for position, wire in enumerate(kept):
            lead = "      + ROUTED " if position == 0 else "      NEW "
            body.append(lead + wire + (" ;" if position == len(kept) - 1 else ""))

    with open(args.out, "w") as out:
        out.write(text[:start] + "\n".join(body) + text[end:])
    print(f"straps: {args.out}, {removed} old straps and vias taken out")


if __name__ == "__main__":
    main()
