#!/usr/bin/env python3
# ============================================================================
# slice_power_entry.py  Top's slice power entry against the slice's run
# ============================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--entry", required=True, help="sign-off table with macro_mw.rat_slice")
parser.add_argument("--report", required=True, help="report.json of the slice's whole sign-off run")
parser.add_argument("--tolerance", type=float, default=0.005, help="relative")
args = parser.parse_args()

try:
    text = open(args.entry).read()
except OSError as error:
    sys.exit(f"slice_power: FAIL, {error}")
match = re.search(r"^\s*macro_mw\.rat_slice\s*=\s*([0-9.eE+-]+)\s*$", text, re.M)
if not match:
    sys.exit(f"slice_power: FAIL, no macro_mw.rat_slice in {args.entry}")
entry = float(match.group(1))

try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    sys.exit(f"slice_power: FAIL, {error}")
figure = report.get("figures", {}).get("power_mw")
if report.get("top") != "rat_slice" or figure is None:
    sys.exit(f"slice_power: FAIL, {args.report} holds no power figure of rat_slice")

gap = abs(entry - figure) / figure
print(f"slice_power: top loads each slice with {entry:.4f} mW, the slice's run gives {figure:.4f} mW")
if entry <= 0 or gap > args.tolerance:
    sys.exit(f"slice_power: FAIL, the entry is {100 * gap:.2f}% off")
print("slice_power: pass")
