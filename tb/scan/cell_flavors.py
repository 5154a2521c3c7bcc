#!/usr/bin/env python3
# ============================================================================
# cell_flavors.py  LVT and SLVT cell models from the kit's RVT models
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b", re.M)


# The kit models the RVT cells alone. The flavors share their logic, so each
# RVT module is written again under the _L and _SL names, and the primitives
# stay in the kit's files, which are read in place.
def flavor_copies(text, skip):
    """Return (name, body) for each RVT module of a kit file."""
    blocks = []
    for match in MODULE.finditer(text):
        end = text.find("endmodule", match.start())
        if end < 0:
            raise ValueError(f"module {match.group(1)} has no endmodule")
        name = match.group(1)
        if re.fullmatch(skip, name):
            continue
        blocks.append((name, text[match.start():end + len("endmodule")]))
    return blocks


def main():
    parser = argparse.ArgumentParser(description="LVT and SLVT copies of the kit's RVT cell models")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--skip", default=r"ICG\w*",
                        help="base names to leave out (regular expression)")
    parser.add_argument("models", nargs="+", type=Path)
    args = parser.parse_args()

    lines = ["`timescale 1ns/10ps"]
    count = 0
    for path in args.models:
        blocks = flavor_copies(path.read_text(), args.skip)
        if not blocks:
            print(f"cell_flavors: no RVT module in {path}", file=sys.stderr)
            return 1
        for name, body in blocks:
            for flavor in ("L", "SL"):
                renamed = body.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavor}", 1)
                lines += ["`celldefine", renamed, "`endcelldefine", ""]
                count += 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"cell_flavors: {count} modules written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
