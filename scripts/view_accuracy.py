#!/usr/bin/env python3
# ============================================================================
# view_accuracy.py  Slice model against flat timing, endpoint by endpoint
# ============================================================================

import argparse
import csv
import math
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                slack = float(row["slack_ps"])
            except (TypeError, ValueError):
                slack = math.nan
            if not math.isfinite(slack):
                sys.exit(f"view_accuracy: FAIL, {path}: no slack for {row['endpoint']} ({row['slack_ps']})")
            slacks[row["endpoint"]] = slack
    if not slacks:
        sys.exit(f"view_accuracy: no endpoints in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--flat", required=True)
parser.add_argument("--limit", type=float, default=8.3,
                    help="largest pessimism in ps, 1% of the core clock's period")
parser.add_argument("--near", type=float, default=50.0,
                    help="flat slack in ps under which an endpoint counts as near")
args = parser.parse_args()

model = read(args.model)
flat = read(args.flat)
if set(model) != set(flat):
    sys.exit(f"view_accuracy: endpoints differ, {len(set(model) ^ set(flat))} in one list only")

faults = []
near = []
for end in sorted(model, key=lambda name: flat[name]):
    gap = model[end] - flat[end]
    if gap > 0.05:
        faults.append(f"{end}: model {model[end]:.1f} ps is optimistic against flat {flat[end]:.1f} ps")
    if flat[end] < args.near:
        near.append(gap)
    if -gap > args.limit:
        faults.append(f"{end}: model {model[end]:.1f} ps, flat {flat[end]:.1f} ps, "
                          f"{-gap:.1f} ps pessimistic")

gaps = [model[end] - flat[end] for end in model]
print(f"view_accuracy: {len(model)} endpoints, model minus flat from {min(gaps):.1f} "
      f"to {max(gaps):.1f} ps, median {statistics.median(gaps):.1f} ps; "
      f"{len(near)} under {args.near:.0f} ps flat (from {min(near, default=0):.1f} to "
      f"{max(near, default=0):.1f} ps), worst model {min(model.values()):.1f} ps, "
      f"worst flat {min(flat.values()):.1f} ps")
for fault in faults[:20]:
    print(f"view_accuracy: {fault}")
if faults:
    print(f"view_accuracy: FAIL, {len(faults)} endpoints")
    sys.exit(1)
print("view_accuracy: pass")
