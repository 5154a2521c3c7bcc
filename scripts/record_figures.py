#!/usr/bin/env python3
# ============================================================================
# record_figures.py  Main sign-off figures of each level for runs/
# ============================================================================

import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--record", default="runs/signoff.csv")
parser.add_argument("reports", nargs="+", help="report.json of each level's whole sign-off run")
args = parser.parse_args()

# The record keeps the figures that it already names, level by level
with open(args.record) as handle:
    rows = list(csv.DictReader(handle))
names = {}
for row in rows:
    names.setdefault(row["name"], []).append(row["figure"])

figures = {}
for path in args.reports:
    report = json.load(open(path))
    if report.get("not_run"):
        sys.exit(f"record_figures: {path} is not a whole run ({len(report['not_run'])} checks not run)")
    figures[report["name"]] = report.get("figures", {})

out = []
for level, wanted in names.items():
    if level not in figures:
        out.extend(row for row in rows if row["name"] == level)
        continue
    for figure in wanted:
        if figure not in figures[level]:
            sys.exit(f"record_figures: {level} has no figure {figure}")
        out.append({"name": level, "figure": figure, "value": f"{figures[level][figure]:.6g}"})

with open(args.record, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(out)
print(f"record_figures: {len(out)} figures in {args.record}")
