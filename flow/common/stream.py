#!/usr/bin/env python3
# ============================================================================
# stream.py  GDS of a routed level from DEF and cell layouts
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"stream: no file {path}")

    # Layer map and DEF options from the kit's technology, with the LEF
    # paths given in full, because relative ones count from the DEF's
    # folder and a miss only warns and drops the vias.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells that come from LEF abstracts are emptied and then taken from
    # the layouts, which overwrite them by name.
    masters = macro_names(args.lef[1:])
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()

    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, overwrite)

    # A used master without a layout stays an empty cell, which only the
    # listed black boxes may be.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    empty = sorted(name for name in used
                   if layout.cell(layout.cell_by_name(name)).is_empty())
    unexpected = [name for name in empty
                  if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    if unexpected:
        sys.exit("stream: no layout for " + ", ".join(unexpected))

    # Without the date in its header, the same layout streams to the same
    # bytes, which the sign-off's level check compares.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream: {args.out}, top cell {top.name}, {len(used)} masters, "
          f"black boxes {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
