#!/usr/bin/env python3
# ============================================================================
# ir_split.py  Static drop of a supply net split by layer and via level
# ============================================================================

import argparse
import collections
import csv
import heapq
import math
import re
import sys

# Sheet resistance (ohm a square) of each metal and resistance of one cut
# (ohm) of each via level, as the drop analysis takes them for ASAP7
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2,
       "V7": 8.2, "V8": 6.3, "V9": 6.3}
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_def(path, net):
    """Strap widths by layer and cut counts of the net's vias by place."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cuts = {}
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for block in (vias.group(1).split(";") if vias else []):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", block)
        if rowcol:
            cuts[name.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2))
        else:
            cuts[name.group(1)] = max(1, len(re.findall(r"RECT V\d", block)))

    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        sys.exit(f"ir_split: no special nets in {path}")
    widths = collections.defaultdict(collections.Counter)
    placed = {}
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or head.group(1) != net:
            continue
        for layer, width in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\([^)]*\)\s+\(", block):
            if int(width):
                widths[layer][int(width) / units] += 1
        for layer, x, y, via in re.findall(
                r"(?:ROUTED|NEW)\s+(M\d)\s+0\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block):
            if via in cuts:
                placed[(layer, round(int(x) / units, 3), round(int(y) / units, 3))] = cuts[via]
    # Straps that are the net's block pins count too
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for block in (pins.group(1).split(";") if pins else []):
        if not re.search(rf"\+ NET {re.escape(net)}\b", block):
            continue
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER (M\d) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
            widths[layer][min(abs(int(x1) - int(x0)), abs(int(y1) - int(y0))) / units] += 1
    return {layer: counter.most_common(1)[0][0] for layer, counter in widths.items()}, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--instance", default="", help="pin to trace, else the lowest")
    parser.add_argument("--sources", required=True, help="power table with the feed points")
    parser.add_argument("--box", type=float, nargs=4, help="outline of a block to trace, in um")
    parser.add_argument("--pin-layer", default="M5", help="layer of the block's supply pins")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest share by which the traced drop may differ from the analysis'")
    args = parser.parse_args()

    widths, vias = read_def(args.def_file, args.net)
    for layer in ("M5", "M6", "M7"):
        if layer not in widths:
            sys.exit(f"ir_split: no {layer} strap of {args.net} in {args.def_file}")

    # Worst pin of the net, or of the named instance, as the analysis gives it
    worst = None
    with open(f"{args.ir}/{args.net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            if args.instance and row["Instance"] != args.instance:
                continue
            volts = float(row["Voltage"])
            drop = args.supply - volts if args.net.startswith("VDD") else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst is None:
        sys.exit(f"ir_split: no pin of {args.instance or args.net} in the voltage file")

    # Segments with their resistance
    edges = collections.defaultdict(list)
    unknown = 0
    with open(f"{args.ir}/{args.net}.current.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            a = (row[0], round(float(row[1]), 3), round(float(row[2]), 3))
            b = (row[3], round(float(row[4]), 3), round(float(row[5]), 3))
            current = float(row[6])
            if a[0] == b[0]:
                length = math.hypot(a[1] - b[1], a[2] - b[2])
                kind = a[0]
                ohms = SHEET[a[0]] * length / widths.get(a[0], 0.018)
            else:
                low, high = sorted((a, b), key=lambda node: ORDER.index(node[0]))
                kind = "V" + low[0][1:]
                count = vias.get(low) or vias.get(high)
                if count is None:
                    unknown += 1
                    count = 1
                ohms = CUT[kind] / count
            edges[a].append((b, current, ohms, kind))
            edges[b].append((a, current, ohms, kind))

    # Feed points of the net
    sources = set()
    table = re.search(rf"sources\.{args.net}\s*=\s*\[(.*?)\n\]", open(args.sources).read(), re.S)
    for layer, x, y in re.findall(r'\["(M\d)",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', table.group(1) if table else ""):
        sources.add((layer, round(float(x), 3), round(float(y), 3)))
    sources &= set(edges)
    if not sources:
        sys.exit(f"ir_split: no feed point of {args.net} from {args.sources} is a node of the analysis")

    # Tree of least summed drop from the feed points. Along a path whose
    # segments all carry current the path's way, the drops add up to the
    # node's drop (Kirchhoff's voltage law), and any other path sums more,
    # so the least sum is the best estimate. The traced figure is shown
    # beside the analysis' own.
    best = {node: 0.0 for node in sources}
    back = {}
    heap = [(0.0, node) for node in sources]
    heapq.heapify(heap)
    order = []
    while heap:
        distance, node = heapq.heappop(heap)
        if distance > best.get(node, math.inf):
            continue
        order.append(node)
        for other, current, ohms, kind in edges[node]:
            step = distance + current * ohms
            if step < best.get(other, math.inf):
                best[other] = step
                back[other] = (node, current, ohms, kind)
                heapq.heappush(heap, (step, other))
    traced = best

    # Nodes of the worst pin's instance: inside its outline for a block
    box = args.box
    if box:
        x0, y0, x1, y1 = box
        inside = [node for node in traced if node[0] == args.pin_layer
                  and x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
    else:
        inside = [node for node in traced if node[0] == "M1"]
    if not inside:
        sys.exit("ir_split: no node of the worst pin's instance in the analysis")
    start = max(inside, key=traced.get)

    split = collections.Counter()
    walk = start
    while walk in back:
        parent, current, ohms, kind = back[walk]
        split[kind] += current * ohms
        walk = parent
    source = walk

    total = sum(split.values())
    print(f"ir_split: {args.net} worst instance {worst[1]}, drop {worst[0] * 1e3:.2f} mV by the analysis; "
          f"traced {total * 1e3:.2f} mV at {start[0]} ({start[1]}, {start[2]}) from the feed point at "
          f"({source[1]}, {source[2]}); {unknown} via segments without a cut count")
    for kind in ORDER + sorted(CUT):
        if split[kind]:
            print(f"ir_split: {kind:3s} {split[kind] * 1e3:7.2f} mV  {100 * split[kind] / total:5.1f}%")

    # The split stands only where the traced path gives the analysis' drop
    gap = abs(total - worst[0]) / worst[0] if worst[0] > 0 else math.inf
    if gap > args.tolerance:
        sys.exit(f"ir_split: FAIL, traced {total * 1e3:.2f} mV is {100 * gap:.1f}% from the analysis' "
                 f"{worst[0] * 1e3:.2f} mV, more than {100 * args.tolerance:.0f}%")
    print(f"ir_split: PASS, traced within {100 * gap:.1f}% of the analysis' drop")


main()
