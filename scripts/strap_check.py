#!/usr/bin/env python3
# ============================================================================
# strap_check.py  Top's straps at the slices' supply injection points
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

PIN_LAYER = "M5"
CUT_LAYER = "V5"
NETS = ("VDD", "VSS")
LIMIT = 0.6
SHOWN = 10

# Orientations that keep the M5 pins vertical, as (mirror x, mirror y)
FLIPS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


class CheckError(Exception):
    pass


def tokens_of(text):
    return re.sub(r"#[^\n]*", "", text).split()


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

def read_macro(paths, macro, nets):
    """Size and origin of the macro, and its supply pins' M5 rectangles in um."""
    for path in paths:
        tokens = tokens_of(open(path).read())
        for index, token in enumerate(tokens[:-1]):
            if token == "MACRO" and tokens[index + 1] == macro:
                try:
                    return parse_macro(tokens, index + 2, macro, nets)
                except IndexError:
                    raise CheckError(f"{path}: macro {macro} ends early")
    raise CheckError(f"no macro {macro} in {', '.join(paths)}")


def parse_macro(tokens, index, macro, nets):
    size = None
    origin = (0.0, 0.0)
    rects = {net: [] for net in nets}
    while not (tokens[index] == "END" and tokens[index + 1] == macro):
        keyword = tokens[index]
        if keyword == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = skip_statement(tokens, index)
        elif keyword == "ORIGIN":
            origin = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = skip_statement(tokens, index)
        elif keyword == "PIN":
            name = tokens[index + 1]
            index = parse_pin(tokens, index + 2, name, rects.get(name))
        elif keyword == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        else:
            index = skip_statement(tokens, index)
    if size is None:
        raise CheckError(f"macro {macro} has no size")
    return size, origin, rects


def parse_pin(tokens, index, name, rects):
    layer = None
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword in ("PORT", "END"):
            index += 1
        elif keyword == "LAYER":
            layer = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif keyword == "RECT" and rects is not None and layer == PIN_LAYER:
            values = tokens[index + 1:skip_statement(tokens, index) - 1]
            if values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise CheckError(f"pin {name}: cannot read RECT {' '.join(values)}")
            x0, y0, x1, y1 = map(float, values)
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index = skip_statement(tokens, index)
        elif keyword in ("POLYGON", "PATH", "VIA") and rects is not None and layer == PIN_LAYER:
            raise CheckError(f"pin {name}: {keyword} on {PIN_LAYER} is not handled")
        else:
            index = skip_statement(tokens, index)
    return index + 2


def injection_points(rects, net):
    """Pins as (x0, x1, y0, y1) with their three points, in um from the macro's origin.

    The abstract gives each supply pin as an M5 strap with a short shape at
    each end, where the strap meets the slice's edge. The drop analysis takes
    the current in at the centre of the end shapes and of the whole pin,
    which for a 99.36 um pin is 0.012, 49.68 and 99.348 um up it.
    """
    columns = []
    for rect in sorted(rects):
        if columns and rect[0] < columns[-1][-1][2]:
            columns[-1].append(rect)
        else:
            columns.append([rect])

    pins = []
    for column in columns:
        x0 = min(rect[0] for rect in column)
        x1 = max(rect[2] for rect in column)
        y0 = min(rect[1] for rect in column)
        y1 = max(rect[3] for rect in column)
        lower = [rect for rect in column if rect[1] == y0 and rect[3] < y1]
        upper = [rect for rect in column if rect[3] == y1 and rect[1] > y0]
        if not lower or not upper:
            raise CheckError(f"{net} pin at x {x0:.3f} um has no end shape at "
                             f"{'its lower end' if not lower else 'its upper end'}")
        lower_end = min(lower, key=lambda rect: rect[3])
        upper_end = max(upper, key=lambda rect: rect[1])
        points = [("lower end", (lower_end[1] + lower_end[3]) / 2),
                  ("middle", (y0 + y1) / 2),
                  ("upper end", (upper_end[1] + upper_end[3]) / 2)]
        pins.append(((x0, x1, y0, y1), points))
    return pins


# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_instances(statements, macro):
    instances = []
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"cannot read component {' '.join(words[:8])}")
        if words[2] != macro:
            continue
        name = words[1]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise CheckError(f"cannot read the place of {name}")
                instances.append((name, int(words[index + 2]), int(words[index + 3]),
                                  words[index + 5]))
                break
        else:
            raise CheckError(f"{name} is not placed")
    return instances


def read_via_layers(statements):
    layers = {}
    for words in statements:
        if words[0] != "-":
            raise CheckError(f"cannot read via {' '.join(words[:8])}")
        found = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                found.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                found.add(words[index + 1])
        layers[words[1]] = found
    return layers


def read_special_vias(statements):
    """Every via of every special net, as {net: [(via, x, y)]}."""
    vias = defaultdict(list)
    for words in statements:
        if words[0] != "-":
            raise CheckError(f"cannot read special net {' '.join(words[:8])}")
        net = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words):
            if words[index] == "NEW":
                index = read_wire(words, index + 1, net, vias[net])
                continue
            if words[index] != "+" or index + 1 == len(words):
                raise CheckError(f"net {net}: cannot read {' '.join(words[index:index + 8])}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index = read_wire(words, index, net, vias[net])
            elif keyword == "SHIELD":
                index = read_wire(words, index + 1, net, vias[net])
            elif keyword == "VIA":
                via = words[index]
                index += 1
                if words[index] != "(":
                    index += 1
                while index < len(words) and words[index] == "(":
                    vias[net].append((via, int(words[index + 1]), int(words[index + 2])))
                    index = words.index(")", index) + 1
            elif keyword in ("RECT", "POLYGON"):
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                while index < len(words) and words[index] == "(":
                    index = words.index(")", index) + 1
            elif keyword in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN",
                             "ESTCAP"):
                index += 1
            elif keyword == "PROPERTY":
                while index < len(words) and words[index] != "+":
                    index += 1
            elif keyword != "FIXEDBUMP":
                raise CheckError(f"net {net}: cannot read + {keyword}")
    return vias


def read_wire(words, index, net, vias):
    """One wire's layer, width, options and points, adding its vias; returns the next index."""
    index += 2
    while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
        index += 3
    x = y = None
    while index < len(words) and words[index] not in ("NEW", "+"):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            if close - index not in (3, 4):
                raise CheckError(f"net {net}: cannot read point {' '.join(words[index:close + 1])}")
            x = x if words[index + 1] == "*" else int(words[index + 1])
            y = y if words[index + 2] == "*" else int(words[index + 2])
            if x is None or y is None:
                raise CheckError(f"net {net}: point with * before any point")
            index = close + 1
        elif word == "MASK":
            index += 2
        else:
            if x is None:
                raise CheckError(f"net {net}: via {word} before any point")
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if index + 1 < len(words) and words[index + 1] == "DO":
                columns, rows = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = int(words[index + 6]), int(words[index + 7])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    vias.append((word, x + column * step_x, y + row * step_y))
            index += 1
    return index


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def place(instance, size, origin, units, x, y):
    """Top coordinates in DBU of a point of the macro given in um."""
    name, place_x, place_y, orient = instance
    if orient not in FLIPS:
        raise CheckError(f"{name} is placed {orient}, which turns its {PIN_LAYER} pins")
    flip_x, flip_y = FLIPS[orient]
    local_x, local_y = x + origin[0], y + origin[1]
    if flip_x:
        local_x = size[0] - local_x
    if flip_y:
        local_y = size[1] - local_y
    return place_x + local_x * units, place_y + local_y * units


def distance_text(distance):
    if math.isinf(distance):
        return f"no {CUT_LAYER} of its net on the pin"
    return f"{distance:.3f} um from a {CUT_LAYER} of its net"


def check(args):
    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or not re.search(r"^END DESIGN\s*$", text[-100:], re.M):
        raise CheckError(f"{args.def_file}: no units, or cut short")
    units = int(units.group(1))

    instances = read_instances(section(text, "COMPONENTS", args.def_file), args.macro)
    if not instances:
        raise CheckError(f"no {args.macro} in {args.def_file}")
    via_layers = read_via_layers(section(text, "VIAS", args.def_file))
    special_vias = read_special_vias(section(text, "SPECIALNETS", args.def_file))

    size, origin, rects = read_macro(args.lef, args.macro, NETS)
    pins = {}
    for net in NETS:
        if not rects[net]:
            raise CheckError(f"{args.macro} has no {net} pin on {PIN_LAYER}")
        pins[net] = injection_points(rects[net], net)

    # V5 vias of each net
    cuts = {}
    for net in NETS:
        unknown = {via for via, x, y in special_vias[net] if via not in via_layers}
        if unknown:
            raise CheckError(f"net {net}: via {sorted(unknown)[0]} is not in the VIAS section")
        cuts[net] = [(x, y) for via, x, y in special_vias[net] if CUT_LAYER in via_layers[via]]
        if not cuts[net]:
            raise CheckError(f"net {net} has no {CUT_LAYER} via")

    # Nearest V5 of its net on the same pin, for every point
    worst = {net: None for net in NETS}
    far = []
    count = 0
    for instance in instances:
        for net in NETS:
            for (x0, x1, y0, y1), points in pins[net]:
                corners = [place(instance, size, origin, units, x, y)
                           for x, y in ((x0, y0), (x1, y1))]
                left, right = sorted(corner[0] for corner in corners)
                bottom, top = sorted(corner[1] for corner in corners)
                on_pin = [(x, y) for x, y in cuts[net]
                          if left <= x <= right and bottom <= y <= top]
                for label, point_y in points:
                    point = place(instance, size, origin, units, (x0 + x1) / 2, point_y)
                    distance = min((math.hypot(x - point[0], y - point[1]) for x, y in on_pin),
                                   default=math.inf) / units
                    found = (distance, instance[0], point[0] / units, point[1] / units, label)
                    count += 1
                    if worst[net] is None or distance > worst[net][0]:
                        worst[net] = found
                    if distance > args.limit:
                        far.append((net,) + found)

    pin_count = sum(len(pins[net]) for net in NETS)
    print(f"strap_check: {len(instances)} instances of {args.macro}, {pin_count} {PIN_LAYER} "
          f"supply pins each, {count} points")
    for net in NETS:
        distance, name, x, y, label = worst[net]
        print(f"strap_check: {net} worst, {name} pin at x {x:.3f} um, {label} at y {y:.3f} um, "
              f"{distance_text(distance)}")
    for net, distance, name, x, y, label in sorted(far, key=lambda entry: -entry[1])[:SHOWN]:
        print(f"strap_check: {name} {net} pin at x {x:.3f} um, {label} at y {y:.3f} um, "
              f"{distance_text(distance)}")
    if len(far) > SHOWN:
        print(f"strap_check: and {len(far) - SHOWN} more points")
    if far:
        return (f"FAIL, {len(far)} of {count} points farther than {args.limit} um "
                f"from a {CUT_LAYER} of their net")
    return f"PASS, every point within {args.limit} um of a {CUT_LAYER} of its net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="top layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs holding the slice")
    parser.add_argument("--macro", default="rat_slice")
    parser.add_argument("--limit", type=float, default=LIMIT, help="um")
    args = parser.parse_args()

    try:
        result = check(args)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"strap_check: FAIL, {error}")
        sys.exit(1)
    print(f"strap_check: {result}")
    sys.exit(1 if result.startswith("FAIL") else 0)


if __name__ == "__main__":
    main()
