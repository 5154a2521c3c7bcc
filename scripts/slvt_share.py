#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of the cells at each level
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOR = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram_32x46", "fakeram7_64x256", "rat_slice")
SLICE = "rat_slice"
SLICES = 8
LIMIT = 0.32

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<word>\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{}.,;:=])
""", re.X | re.S)


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def verilog_masters(path):
    """Master of every instance in a flat netlist, by statement."""
    text = Path(path).read_text()
    statements = []
    current = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ReadError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "punct"):
            if not current:
                start = line
            current.append(value)
            if value == ";" or (value == "endmodule" and len(current) == 1):
                statements.append((start, current))
                current = []
        line += value.count("\n")
        position = match.end()
    if current:
        raise ReadError(f"{path}:{line}: text after the last statement")

    masters = []
    modules = 0
    for start, words in statements:
        head = words[0]
        if head == "module":
            modules += 1
        elif head in ("input", "output", "inout", "wire", "assign", "endmodule"):
            pass
        elif (len(words) >= 4 and re.fullmatch(r"[A-Za-z_]\w*", head)
              and words[1] not in "()[]{}.,;:=" and words[2] == "(" and words[-2] == ")"):
            masters.append(head)
        else:
            raise ReadError(f"{path}:{start}: unexpected statement {' '.join(words[:6])}")
    if modules != 1:
        raise ReadError(f"{path}: {modules} modules, expected one flat module")
    return masters


def def_masters(path):
    """Master of every component in a DEF."""
    masters = []
    declared = None
    inside = False
    entry = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == "END COMPONENTS":
                inside = False
                if entry:
                    raise ReadError(f"{path}:{number}: component not closed before END COMPONENTS")
                continue
            entry += " " + text
            if not text.endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(\s|;)", entry)
            if not match:
                raise ReadError(f"{path}:{number}: cannot read component {entry.strip()[:60]!r}")
            masters.append(match.group(2))
            entry = ""
    if declared is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if inside:
        raise ReadError(f"{path}: COMPONENTS section not ended")
    if declared != len(masters):
        raise ReadError(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


# Physical-only cells and macros are left out. A master that is neither an
# ASAP7 cell nor a known macro fails the run, as does any unread line.
def count_flavors(path, macros):
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such file")
    masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
    flavors = Counter()
    macro_count = Counter()
    physical = 0
    for master in masters:
        if master in macros:
            macro_count[master] += 1
            continue
        match = FLAVOR.match(master)
        if not match:
            raise ReadError(f"{path}: master {master} is neither an ASAP7 cell nor a known macro")
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        flavors[match.group(2)] += 1
    if not flavors:
        raise ReadError(f"{path}: no standard cell")
    return flavors, macro_count, physical


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def verdict(name, flavors, source, limit):
    cells = sum(flavors.values())
    share = flavors["SL"] / cells
    ok = share <= limit
    print(f"slvt {name:<6} {'pass' if ok else 'FAIL'}  {share:6.1%} SLVT of {cells:,} cells "
          f"(RVT {flavors['R']:,}, LVT {flavors['L']:,}, SLVT {flavors['SL']:,}), "
          f"limit {limit:.0%}, {source}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="SLVT share at the slice, the top and over the block")
    parser.add_argument("--slice", required=True, help="slice netlist or DEF")
    parser.add_argument("--top", required=True, help="top netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    failed = 0
    slice_flavors = top_flavors = None
    try:
        slice_flavors, _, physical = count_flavors(args.slice, MACROS)
        failed += not verdict("slice", slice_flavors, f"{args.slice}, {physical} physical-only cells left out",
                              args.limit)
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"slvt slice  FAIL  {error}")
        failed += 1

    try:
        top_flavors, top_macros, physical = count_flavors(args.top, MACROS)
        slices = top_macros[SLICE]
        failed += not verdict("top", top_flavors, f"own logic of {args.top}, {physical} physical-only cells left out",
                              args.limit)
        if slices != SLICES:
            print(f"slvt top    FAIL  {args.top} holds {slices} instances of {SLICE}, expected {SLICES}")
            failed += 1
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"slvt top    FAIL  {error}")
        failed += 1

    if slice_flavors and top_flavors:
        total = Counter(top_flavors)
        for flavor, count in slice_flavors.items():
            total[flavor] += SLICES * count
        failed += not verdict("all", total, f"top and {SLICES} x slice", args.limit)
    else:
        print("slvt all    FAIL  needs both levels")
        failed += 1

    print(f"slvt: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
