#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py  Timing arcs on every port of a block view
# ============================================================================

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"]*")
  | (?P<open>\{)
  | (?P<close>\})
  | (?P<end>;)
  | (?P<text>[^\s{};"]+)
""", re.X | re.S)

CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}
CLOCK_ONLY = {"min_pulse_width", "minimum_period"} | CLOCK_TREE


class ReadError(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def parse(text):
    """Groups of a Liberty file as a tree; attributes are kept as text."""
    root = Group("file", "")
    stack = [root]
    words = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            continue
        if kind == "open":
            head = " ".join(words)
            found = re.match(r"^(\w+)\s*\((.*)\)$", head)
            if not found:
                raise ReadError(f"unparsed group head '{head}'")
            group = Group(found.group(1), found.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
            words = []
        elif kind == "close":
            if words:
                raise ReadError(f"unterminated statement '{' '.join(words)}' in {stack[-1].kind}")
            if len(stack) == 1:
                raise ReadError("unbalanced '}'")
            stack.pop()
        elif kind == "end":
            statement = " ".join(words)
            found = re.match(r"^(\w+)\s*:\s*(.*)$", statement)
            if found:
                stack[-1].attributes[found.group(1)] = found.group(2).strip().strip('"')
            words = []
        else:
            words.append(value)
    if len(stack) != 1:
        raise ReadError(f"{len(stack) - 1} groups left open at the end")
    return root


def ports(cell):
    """(name, direction, is_clock, timing types) for every pin, bus bits included."""
    found = []
    for group in cell.groups:
        if group.kind == "bus":
            direction = group.attributes.get("direction", "")
            shared = [inner for inner in group.groups if inner.kind == "timing"]
            for pin in group.groups:
                if pin.kind == "pin":
                    found.append(describe(pin, direction, shared))
        elif group.kind == "pin":
            found.append(describe(group, "", []))
    return found


def describe(pin, direction, shared):
    timings = [inner for inner in pin.groups if inner.kind == "timing"] + shared
    types = [timing.attributes.get("timing_type", "combinational") for timing in timings]
    return (pin.name, pin.attributes.get("direction", direction),
            pin.attributes.get("clock", "false") == "true", types)


def matches(name, pattern):
    """A name against a pattern in which only * is special."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--allow", action="append", default=[],
                        help="a port that may have no arc, once a port; * matches any text")
    parser.add_argument("--report", help="file for the port table")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    failed = False
    lines = []
    for path in args.liberty:
        try:
            with open(path) as file:
                root = parse(file.read())
        except (OSError, ReadError) as error:
            print(f"liberty_arcs: {path}: {error}")
            failed = True
            continue
        cells = [group for library in root.groups for group in library.groups
                 if group.kind == "cell" and group.name == args.cell]
        if len(cells) != 1:
            print(f"liberty_arcs: {path}: {len(cells)} cells named {args.cell}")
            failed = True
            continue

        found = ports(cells[0])
        missing = []
        allowed = []
        kinds = Counter()
        for name, direction, is_clock, types in found:
            if is_clock:
                has_arc = bool(CLOCK_TREE & set(types))
            else:
                has_arc = any(kind not in CLOCK_ONLY for kind in types)
            if direction not in ("input", "output"):
                missing.append(f"{name} (direction '{direction}')")
            elif has_arc:
                kinds[direction + (" clock" if is_clock else "")] += 1
            elif any(matches(name, pattern) for pattern in args.allow):
                allowed.append(name)
            else:
                missing.append(name)
            lines.append(f"{path}\t{name}\t{direction}\t{' '.join(sorted(set(types))) or '-'}")

        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        print(f"liberty_arcs: {path}: {len(found)} ports, with arcs {counts}; "
              f"{len(allowed)} allowed without, {len(missing)} missing")
        if allowed:
            print(f"liberty_arcs:   allowed without arcs: {' '.join(allowed)}")
        if missing:
            print(f"liberty_arcs:   no arc: {' '.join(missing[:40])}"
                  + (" ..." if len(missing) > 40 else ""))
            failed = True
        if not found:
            failed = True

    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    print(f"liberty_arcs: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
