#!/usr/bin/env python3
# ============================================================================
# eco_moves.py  Cells that an ECO added, changed or moved
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}


class ReadError(Exception):
    pass


class Cell:
    __slots__ = ("master", "place", "physical")

    def __init__(self, name, master, place):
        self.master = master
        self.place = place
        self.physical = bool(PHYSICAL.match(name) or PHYSICAL.match(master))


def unescape(name):
    """The same name whichever characters its writer escaped."""
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.cells = {}
        self.pins = {}
        self.net_count = 0
        self.supply = None
        self.read()

    def fail(self, number, text):
        raise ReadError(f"{self.path}:{number}: {text}")

    def read(self):
        try:
            with open(self.path) as handle:
                self.read_sections(handle)
        except OSError as error:
            raise ReadError(f"cannot open {self.path}: {error.strerror}")
        except UnicodeDecodeError:
            raise ReadError(f"{self.path} is not a text file")

    def read_sections(self, handle):
        declared = {}
        ended = False
        lines = enumerate(handle, 1)
        for number, line in lines:
            text = line.strip()
            match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;$", text)
            if match:
                section = match.group(1)
                if section in declared:
                    self.fail(number, f"a second {section} section")
                if self.units is None:
                    self.fail(number, f"{section} before UNITS DISTANCE MICRONS")
                declared[section] = int(match.group(2))
                if section == "COMPONENTS":
                    self.read_components(lines)
                else:
                    self.read_nets(lines)
                continue
            if re.match(r"^SPECIALNETS\s+\d+\s*;$", text):
                self.read_supply(number, text, lines)
                continue
            match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", text)
            if match:
                self.units = int(match.group(1))
                if self.units == 0:
                    self.fail(number, "zero database units per micron")
                continue
            match = re.match(r"^DESIGN\s+(\S+)\s*;$", text)
            if match:
                self.design = match.group(1)
                continue
            if text == "END DESIGN":
                ended = True
        for section in ("COMPONENTS", "NETS"):
            if section not in declared:
                raise ReadError(f"{self.path}: no {section} section")
        if self.supply is None:
            raise ReadError(f"{self.path}: no SPECIALNETS section")
        if self.design is None:
            raise ReadError(f"{self.path}: no DESIGN statement")
        if not ended:
            raise ReadError(f"{self.path}: no END DESIGN, the file is cut short")
        if declared["COMPONENTS"] != len(self.cells):
            raise ReadError(f"{self.path}: COMPONENTS declares {declared['COMPONENTS']}, {len(self.cells)} read")
        if declared["NETS"] != self.net_count:
            raise ReadError(f"{self.path}: NETS declares {declared['NETS']}, {self.net_count} read")
        for cell in self.pins:
            if cell not in self.cells:
                raise ReadError(f"{self.path}: the nets name cell {cell}, which COMPONENTS lacks")

    # The supply nets and their wires, kept line for line
    def read_supply(self, number, text, lines):
        if self.supply is not None:
            self.fail(number, "a second SPECIALNETS section")
        self.supply = [text]
        for number, line in lines:
            text = line.strip()
            self.supply.append(text)
            if text == "END SPECIALNETS":
                return
        raise ReadError(f"{self.path}: SPECIALNETS section not ended")

    def read_components(self, lines):
        tokens = []
        start = number = 0
        for number, line in lines:
            if line.strip() == "END COMPONENTS":
                if tokens:
                    self.fail(start, "component not closed before END COMPONENTS")
                return
            if not tokens:
                start = number
            tokens += line.split()
            if tokens and tokens[-1] == ";":
                self.add_component(start, tokens)
                tokens = []
        self.fail(number, "COMPONENTS section not ended")

    def add_component(self, number, tokens):
        if len(tokens) < 4 or tokens[0] != "-" or tokens.count(";") != 1:
            self.fail(number, f"cannot read component {' '.join(tokens[:6])}")
        name = unescape(tokens[1])
        master = tokens[2]
        place = None
        index = 3
        while tokens[index] != ";":
            if tokens[index] != "+" or index + 1 >= len(tokens):
                self.fail(number, f"cannot read component {name} at '{tokens[index]}'")
            key = tokens[index + 1]
            index += 2
            if key in PLACEMENTS:
                values = tokens[index:index + 5]
                if (len(values) != 5 or values[0] != "(" or values[3] != ")"
                        or values[4] not in ORIENTATIONS
                        or not re.fullmatch(r"-?\d+", values[1]) or not re.fullmatch(r"-?\d+", values[2])):
                    self.fail(number, f"cannot read the place of component {name}")
                place = (int(values[1]) / self.units, int(values[2]) / self.units, values[4])
                index += 5
            elif key == "UNPLACED":
                pass
            elif key in COMPONENT_KEYS:
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                self.fail(number, f"component {name} has an unknown attribute + {key}")
        if name in self.cells:
            self.fail(number, f"component {name} given twice")
        self.cells[name] = Cell(name, master, place)

    def read_nets(self, lines):
        inside = False
        connecting = False
        group = None
        number = 0
        for number, line in lines:
            if not inside:
                text = line.strip()
                if text == "END NETS":
                    return
                if not text:
                    continue
                tokens = text.split()
                if len(tokens) < 2 or tokens[0] != "-":
                    self.fail(number, f"cannot read net statement {text[:60]!r}")
                net = unescape(tokens[1])
                tokens = tokens[2:]
                inside = True
                connecting = True
                self.net_count += 1
            elif connecting:
                tokens = line.split()
            else:
                if line.rstrip().endswith(";"):
                    inside = False
                continue

            # Connections ( CELL PIN ), up to the first + or the closing ;
            for position, token in enumerate(tokens):
                if group is not None:
                    if token == ")":
                        self.connect(number, net, group)
                        group = None
                    else:
                        group.append(token)
                elif token == "(":
                    group = []
                elif token == "MUSTJOIN":
                    continue
                elif token == "+":
                    connecting = False
                    break
                elif token == ";" and position == len(tokens) - 1:
                    connecting = False
                    break
                else:
                    self.fail(number, f"cannot read the connections of net {net} at '{token}'")
            if group is not None and not connecting:
                self.fail(number, f"net {net} has an unclosed connection")
            if not connecting and tokens and tokens[-1] == ";":
                inside = False
        self.fail(number, "NETS section not ended")

    def connect(self, number, net, group):
        if group[2:] and group[2:] != ["+", "SYNTHESIZED"] or len(group) < 2:
            self.fail(number, f"cannot read connection ( {' '.join(group)} ) of net {net}")
        cell, pin = group[0], unescape(group[1])
        if cell == "PIN":
            return
        if cell == "*":
            self.fail(number, f"net {net} connects every cell's pin {pin}, which this script does not follow")
        pins = self.pins.setdefault(unescape(cell), {})
        if pin in pins and pins[pin] != net:
            self.fail(number, f"pin {cell}/{pin} is on nets {pins[pin]} and {net}")
        pins[pin] = net


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def distance(before, after):
    """Manhattan distance in um, None where either has no place."""
    if before is None or after is None:
        return None
    return abs(after[0] - before[0]) + abs(after[1] - before[1])


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def place_text(place):
    if place is None:
        return "unplaced"
    return f"{place[0]:.3f},{place[1]:.3f},{place[2]}"


def masters(cells, layout):
    counts = Counter(layout.cells[name].master for name in cells)
    listed = ", ".join(f"{master} {count}" for master, count in counts.most_common(6))
    more = len(counts) - 6
    return f" ({listed}{f', {more} more masters' if more > 0 else ''})" if counts else ""


def compare(base, eco):
    changes = {"added": [], "removed": [], "resized": [], "moved": [], "rewired": []}
    physical = Counter()

    for name in sorted(eco.cells.keys() - base.cells.keys()):
        if eco.cells[name].physical:
            physical["added"] += 1
        else:
            changes["added"].append(name)
    for name in sorted(base.cells.keys() - eco.cells.keys()):
        if base.cells[name].physical:
            physical["removed"] += 1
        else:
            changes["removed"].append(name)

    for name in sorted(base.cells.keys() & eco.cells.keys()):
        before, after = base.cells[name], eco.cells[name]
        resized = before.master != after.master
        moved = before.place != after.place
        if before.physical or after.physical:
            physical["resized"] += resized
            physical["moved"] += moved
            continue
        if resized:
            changes["resized"].append(name)
        if moved:
            changes["moved"].append(name)
        if not resized and not moved and base.pins.get(name, {}) != eco.pins.get(name, {}):
            changes["rewired"].append(name)
    return changes, physical


def write_report(path, base, eco, changes):
    with open(path, "w") as out:
        out.write("change\tcell\tbase_master\teco_master\tbase_place\teco_place\tmove_um\tpins\n")
        for change, names in changes.items():
            for name in names:
                before = base.cells.get(name)
                after = eco.cells.get(name)
                move = distance(before.place, after.place) if change == "moved" else None
                pins = ""
                if change == "rewired":
                    old, new = base.pins.get(name, {}), eco.pins.get(name, {})
                    pins = " ".join(f"{pin}:{old.get(pin, '-')}>{new.get(pin, '-')}"
                                    for pin in sorted(old.keys() | new.keys()) if old.get(pin) != new.get(pin))
                out.write("\t".join([
                    change, name,
                    before.master if before else "", after.master if after else "",
                    place_text(before.place) if before else "", place_text(after.place) if after else "",
                    "" if move is None else f"{move:.3f}", pins]) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"eco_moves: FAIL {message}")
        sys.exit(1)


def main():
    parser = Parser(description="Cells that an ECO added, removed, resized, moved or rewired at one level")
    parser.add_argument("--base", required=True, help="final DEF of the base revision")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO revision")
    parser.add_argument("--max-changed", type=int, required=True,
                        help="most cells that may be added, resized or moved")
    parser.add_argument("--max-move-um", type=float, required=True, help="longest move, Manhattan")
    parser.add_argument("--report", help="TSV of every change to a cell other than fill, decap or tap")
    args = parser.parse_args()

    try:
        base = Layout(args.base)
        eco = Layout(args.eco)
    except ReadError as error:
        print(f"eco_moves: FAIL {error}")
        return 1
    if base.design != eco.design:
        print(f"eco_moves: FAIL {args.base} holds {base.design} and {args.eco} holds {eco.design}")
        return 1

    changes, physical = compare(base, eco)
    moves = {name: distance(base.cells[name].place, eco.cells[name].place) for name in changes["moved"]}
    unplaced = sorted(name for name, move in moves.items() if move is None)
    far = sorted((name for name, move in moves.items() if move is not None and move > args.max_move_um),
                 key=lambda name: -moves[name])
    largest = max((move for move in moves.values() if move is not None), default=0.0)
    changed = len(changes["added"]) + len(set(changes["resized"]) | set(changes["moved"]))
    both = len(set(changes["resized"]) & set(changes["moved"]))

    print(f"eco_moves: {base.design}, base {args.base} ({len(base.cells)} cells, {base.net_count} nets), "
          f"ECO {args.eco} ({len(eco.cells)} cells, {eco.net_count} nets)")
    print(f"eco_moves: added {len(changes['added'])}{masters(changes['added'], eco)}")
    print(f"eco_moves: removed {len(changes['removed'])}{masters(changes['removed'], base)}")
    print(f"eco_moves: resized {len(changes['resized'])}{masters(changes['resized'], eco)}")
    print(f"eco_moves: moved {len(changes['moved'])}, largest move {largest:.3f} um (Manhattan, |dx| + |dy|)"
          + (f", {len(unplaced)} without a place" if unplaced else ""))
    print(f"eco_moves: rewired {len(changes['rewired'])} (same master and place, a pin on another net)")
    print(f"eco_moves: fill, decap and tap cells, not counted: added {physical['added']}, "
          f"removed {physical['removed']}, resized {physical['resized']}, moved {physical['moved']}")
    print(f"eco_moves: changed {plural(changed, 'cell')} (added, resized or moved"
          + (f", {both} both resized and moved" if both else "") + f"), at most {args.max_changed}")

    grid_kept = base.supply == eco.supply
    print(f"eco_moves: grid, {len(eco.supply) - 2} lines of SPECIALNETS, "
          + ("the same as the base's" if grid_kept else "not the same as the base's"))

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        write_report(args.report, base, eco, changes)
        print(f"eco_moves: changes listed in {args.report}")

    misses = []
    if changed > args.max_changed:
        misses.append(f"{plural(changed, 'cell')} changed, more than {args.max_changed}")
    if far:
        listed = ", ".join(f"{name} {moves[name]:.3f} um" for name in far[:3])
        misses.append(f"{plural(len(far), 'move')} over {args.max_move_um:g} um ({listed})")
    if not grid_kept:
        misses.append("the grid differs from the base's")
    if unplaced:
        misses.append(f"{plural(len(unplaced), 'cell')} without a place ({', '.join(unplaced[:3])})")
    if misses:
        print(f"eco_moves: FAIL {'; '.join(misses)}")
        return 1
    print("eco_moves: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
