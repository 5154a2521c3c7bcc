#!/usr/bin/env python3
# ============================================================================
# cases.py  Project checks run on bad inputs
# ============================================================================

import argparse
import json
import math
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SECTION = re.compile(r"^(END )?(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS|BLOCKAGES)\b")


class CaseError(Exception):
    pass


class Run:
    """A check's command line, its extra environment and, where the case
    works it out from its input, the lines that the check must print."""

    def __init__(self, command, env=None, expect=None):
        self.command = [str(part) for part in command]
        self.env = {name: str(value) for name, value in (env or {}).items()}
        self.expect = expect


class Case:
    def __init__(self, check, name, make, status, expect, inputs, timeout, open_finding):
        self.check = check
        self.name = name
        self.make = make
        self.status = status
        self.expect = expect
        self.inputs = inputs
        self.timeout = timeout
        self.open_finding = open_finding


CASES = []
ARGS = None


# A case makes its input in its own folder and returns the check's Run. The
# check must exit with status and print a whole line matching each pattern
# of expect, the first of which is shown as its verdict. A case with an
# open finding is one whose check is known to pass the bad input.
def case(check, name, expect=None, status=1, inputs=(), timeout=120, open_finding=""):
    def register(make):
        CASES.append(Case(check, name, make, status, expect, inputs, timeout, open_finding))
        return make
    return register


# ----------------------------------------------------------------------------
# Inputs and commands
# ----------------------------------------------------------------------------

def python(script, *args, **env):
    return Run([sys.executable, script, *args], env)


def layout(script, **env):
    command = shlex.split(os.environ.get("PNR", ""))
    if not command:
        raise CaseError("PNR names no layout tool command")
    return Run(command + [script], env)


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                return int(match.group(1))
            if SECTION.match(line):
                break
    raise CaseError(f"{path}: no UNITS DISTANCE MICRONS before the first section")


def edit(source, target, change, count=1):
    """Copies source to target, giving change each line with its DEF section;
    change returns the line to write instead, or None to keep the line. Fails
    unless exactly count lines were changed."""
    changed = 0
    section = ""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = SECTION.match(line)
            if match:
                section = "" if match.group(1) else match.group(2)
            if changed < count:
                new = change(line, section)
                if new is not None and new != line:
                    line = new
                    changed += 1
            writer.write(line)
    if changed != count:
        raise CaseError(f"{source}: {changed} of {count} lines to change were found")
    return target


def component(line):
    """Name, master and the text after them of a component line, else None."""
    match = re.match(r"^\s*- (\S+) (\S+) (.*)$", line)
    return match.groups() if match else None


def shift_place(line, dx, dy):
    match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    if not match:
        return None
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    return f"{line[:match.start()]}{match.group(1)} ( {x} {y} ){line[match.end():]}"


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    quoted = False
    for index in range(text.index("{", start), len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CaseError("unbalanced braces")


def make_input(*command):
    """Runs a script that makes a case's input, and fails the case with the
    script's last line if it fails."""
    made = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    if made.returncode != 0:
        lines = (made.stdout + made.stderr).strip().splitlines() or ["no output"]
        raise CaseError(f"{command[1]} exited with {made.returncode}: {lines[-1]}")


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


# ----------------------------------------------------------------------------
# ECO cells and moves
# ----------------------------------------------------------------------------

# Each case gives a copy of the base slice's final DEF to the script as the
# ECO's, against the DEF itself, with the slice's limits of eco/checks.mk.
def eco_moves(build, eco, expect):
    return Run([sys.executable, "scripts/eco_moves.py", "--base", build / "rat_slice/final.def", "--eco", eco,
                "--max-changed", ARGS.eco_cells, "--max-move-um", f"{ARGS.eco_move_um:g}"], expect=expect)


# The DEF against itself: no change, so the script must pass
@case("eco_moves", "same", status=0, inputs=["rat_slice/final.def"])
def eco_same(build, work):
    return eco_moves(build, build / "rat_slice/final.def", r"^eco_moves: PASS$")


# One logic cell placed twice the move limit east: one move over the limit
@case("eco_moves", "moved", inputs=["rat_slice/final.def"])
def eco_moved(build, work):
    source = build / "rat_slice/final.def"
    step = round(2 * ARGS.eco_move_um * def_units(source))

    def change(line, section):
        fields = component(line) if section == "COMPONENTS" else None
        if fields and not PHYSICAL.match(fields[0]) and not PHYSICAL.match(fields[1]):
            return shift_place(line, step, 0)
        return None

    edit(source, work / "moved.def", change)
    return eco_moves(build, work / "moved.def",
                     rf"^eco_moves: FAIL 1 move over {ARGS.eco_move_um:g} um \(\S+ {2 * ARGS.eco_move_um:.3f} um\)$")


# 50 more RVT logic cells than the limit swapped to their LVT twin: that
# many cells changed
@case("eco_moves", "resized", inputs=["rat_slice/final.def"])
def eco_resized(build, work):
    swaps = ARGS.eco_cells + 50

    def change(line, section):
        fields = component(line) if section == "COMPONENTS" else None
        if fields and not PHYSICAL.match(fields[1]) and fields[1].endswith("_ASAP7_75t_R"):
            return line.replace(f" {fields[1]} ", f" {fields[1][:-1]}L ", 1)
        return None

    edit(build / "rat_slice/final.def", work / "resized.def", change, count=swaps)
    return eco_moves(build, work / "resized.def",
                     rf"^eco_moves: FAIL {swaps} cells changed, more than {ARGS.eco_cells}$")


# The first component's place written with a bracket: the script must stop
# on the line that it cannot read
@case("eco_moves", "garbled", inputs=["rat_slice/final.def"])
def eco_garbled(build, work):
    def change(line, section):
        if section == "COMPONENTS" and component(line) and "PLACED ( " in line:
            return line.replace("PLACED ( ", "PLACED [ ", 1)
        return None

    edit(build / "rat_slice/final.def", work / "garbled.def", change)
    return eco_moves(build, work / "garbled.def",
                     r"^eco_moves: FAIL \S+:\d+: cannot read the place of component \S+$")


# The DEF cut short at END NETS: the NETS section is not ended
@case("eco_moves", "cut", inputs=["rat_slice/final.def"])
def eco_cut(build, work):
    with open(build / "rat_slice/final.def") as reader, open(work / "cut.def", "w") as writer:
        for line in reader:
            if line.startswith("END NETS"):
                break
            writer.write(line)
        else:
            raise CaseError("no END NETS in the slice's final DEF")
    return eco_moves(build, work / "cut.def", r"^eco_moves: FAIL \S+:\d+: NETS section not ended$")


# One supply wire twice as wide: the grid differs from the base's
@case("eco_moves", "grid", inputs=["rat_slice/final.def"])
def eco_grid(build, work):
    def change(line, section):
        match = re.search(r"(ROUTED|NEW) (M\d+) ([1-9]\d*) ", line) if section == "SPECIALNETS" else None
        if match:
            layer, width = match.group(2), 2 * int(match.group(3))
            return f"{line[:match.start()]}{match.group(1)} {layer} {width} {line[match.end():]}"
        return None

    edit(build / "rat_slice/final.def", work / "grid.def", change)
    return eco_moves(build, work / "grid.def", r"^eco_moves: FAIL the grid differs from the base's$")


# An ECO DEF that does not exist: the script cannot open it
@case("eco_moves", "missing", inputs=["rat_slice/final.def"])
def eco_missing(build, work):
    return eco_moves(build, work / "none.def",
                     r"^eco_moves: FAIL cannot open \S+none\.def: No such file or directory$")


# ----------------------------------------------------------------------------
# Scan chain record
# ----------------------------------------------------------------------------

# The top's chain record with the flop at chain 34, position 167 renamed.
# The script compares the record with the netlist's chains before it starts
# the simulation, so it must stop there, at that chain and position.
@case("scan_sim", "renamed",
      expect=(r"^scan_sim: record chain 34: \d+ flops, netlist \d+, first differs at position 167$",
              r"^scan_sim: FAIL: chain record \S+ differs from the netlist$"),
      inputs=["rat_top/final.v", "rat_slice/final.v", "rat_top/scan_chains.tsv"], timeout=600)
def scan_renamed(build, work):
    def change(line, section):
        fields = line.rstrip("\n").split("\t")
        if fields[:2] == ["34", "167"]:
            return f"34\t167\t{fields[2]}_renamed\n"
        return None

    edit(build / "rat_top/scan_chains.tsv", work / "scan_chains.tsv", change)
    return Run(["tools/scan_sim.sh", "top", build / "rat_top/final.v", build / "rat_slice/final.v",
                work / "scan_chains.tsv"], {"SCAN_WORK": work / "renamed"})


# ----------------------------------------------------------------------------
# Slice model accuracy
# ----------------------------------------------------------------------------

VIEW_HEADER = "endpoint\tslack_ps\tslice_pin\n"
VIEW_ENDPOINTS = [
    ("u_merge.data_q[0]$_SDFF_PP0_/D", 137.5, "u_slice0/res_prior_tag[0]"),
    ("u_merge.data_q[102]$_SDFF_PP0_/D", 139.5, "u_slice0/res_dst_tag[16]"),
    ("u_merge.data_q[198]$_SDFF_PP0_/D", 41.2, "u_slice1/res_dst_tag[3]"),
    ("u_merge.data_q[457]$_SDFF_PP0_/D", 12.4, "u_slice5/res_prior_tag[7]"),
]


def view_tables(work, offsets):
    """Model and flat tables of the endpoints above, the model below flat by
    the offset of each endpoint in ps."""
    flat = "".join(f"{end}\t{slack}\t\n" for end, slack, _ in VIEW_ENDPOINTS)
    model = "".join(f"{end}\t{slack - offset:.1f}\t{pin}\n"
                    for (end, slack, pin), offset in zip(VIEW_ENDPOINTS, offsets))
    return (write(work / "model.tsv", VIEW_HEADER + model), write(work / "flat.tsv", VIEW_HEADER + flat))


# The slice's final netlist with one SRAM clock gate on a cell that has no
# model (design review, finding 39): the simulator must stop at it
@case("scan_sim", "unmodelled",
      expect=r"^scan_sim: FAIL: simulator exit \d+, see \S+$",
      inputs=["rat_slice/final.v"], timeout=600)
def scan_unmodelled(build, work):
    done = []

    def change(line, section):
        if not done and line.lstrip().startswith("ICGx4_ASAP7_75t_SL "):
            done.append(line)
            return line.replace("ICGx4_ASAP7_75t_SL ", "ICGx4_ASAP7_75t_NOMODEL ", 1)
        return None

    edit(build / "rat_slice/final.v", work / "final.v", change)
    return Run(["tools/scan_sim.sh", "slice", work / "final.v"], {"SCAN_WORK": work / "run"})


# One endpoint's model slack 3 ps above flat: the model is optimistic there
@case("view_accuracy", "optimistic",
      expect=(r"^view_accuracy: u_merge\.data_q\[457\]\S+: model 15\.4 ps is optimistic against flat 12\.4 ps$",
              r"^view_accuracy: FAIL, 1 endpoints$"))
def view_optimistic(build, work):
    model, flat = view_tables(work, [2.0, 4.5, 6.1, -3.0])
    return python("scripts/view_accuracy.py", "--model", model, "--flat", flat)


# One endpoint's model 9.5 ps below flat, over the 8.3 ps of pessimism
@case("view_accuracy", "pessimistic",
      expect=(r"^view_accuracy: \S+: model 31\.7 ps, flat 41\.2 ps, 9\.5 ps pessimistic$",
              r"^view_accuracy: FAIL, 1 endpoints$"))
def view_pessimistic(build, work):
    model, flat = view_tables(work, [2.0, 4.5, 9.5, 3.1])
    return python("scripts/view_accuracy.py", "--model", model, "--flat", flat)


# One endpoint's model slack not a number, as from a path that the model
# run did not time: the script must not pass a table that it cannot judge
@case("view_accuracy", "unread", expect=r"^view_accuracy: FAIL, \S+: no slack for \S+ \(nan\)$")
def view_unread(build, work):
    model, flat = view_tables(work, [2.0, 4.5, math.nan, 3.1])
    return python("scripts/view_accuracy.py", "--model", model, "--flat", flat)


# ----------------------------------------------------------------------------
# Slices' power entry at the top
# ----------------------------------------------------------------------------

# The top's entry against a slice run that gives 2% more: 1.96% off, over
# the 0.5% tolerance
@case("slice_power_entry", "off", expect=r"^slice_power: FAIL, the entry is 1\.96% off$")
def power_entry_off(build, work):
    entry = "signoff/rat_top.slices.toml"
    match = re.search(r"^\s*macro_mw\.rat_slice\s*=\s*([0-9.eE+-]+)\s*$", Path(entry).read_text(), re.M)
    if not match:
        raise CaseError(f"no macro_mw.rat_slice in {entry}")
    report = {"top": "rat_slice", "figures": {"power_mw": round(1.02 * float(match.group(1)), 6)}}
    path = write(work / "report.json", json.dumps(report, indent=2) + "\n")
    return python("scripts/slice_power_entry.py", "--entry", entry, "--report", path)


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The top's final DEF with its westmost VDD strap on M7 moved 0.54 um east.
# CI compares the script's table with the sign-off table, which must then
# differ at line 7, the strap's first point.
@case("feed_points", "moved", expect=r"differ: (byte|char) \d+, line 7$", inputs=["rat_top/final.def"])
def feed_moved(build, work):
    source = build / "rat_top/final.def"
    step = round(0.54 * def_units(source))
    stripe = re.compile(r"(ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    westmost = None
    net = ""
    with open(source) as handle:
        section = ""
        for line in handle:
            match = SECTION.match(line)
            if match:
                section = "" if match.group(1) else match.group(2)
            if section != "SPECIALNETS":
                continue
            if line.lstrip().startswith("- "):
                net = line.split()[1]
            match = stripe.search(line)
            if net == "VDD" and match and match.group(5) in (match.group(3), "*"):
                x = int(match.group(3))
                westmost = x if westmost is None else min(westmost, x)
    if westmost is None:
        raise CaseError(f"{source}: no vertical VDD strap on M7")

    net = ""

    def change(line, section):
        nonlocal net
        if section != "SPECIALNETS":
            return None
        if line.lstrip().startswith("- "):
            net = line.split()[1]
        match = stripe.search(line)
        if net == "VDD" and match and int(match.group(3)) == westmost and match.group(5) in (match.group(3), "*"):
            x1 = "*" if match.group(5) == "*" else westmost + step
            moved = (f"{match.group(1)} M7 {match.group(2)} + SHAPE STRIPE ( {westmost + step} {match.group(4)} ) "
                     f"( {x1} {match.group(6)} )")
            return line[:match.start()] + moved + line[match.end():]
        return None

    edit(source, work / "final.def", change)
    def_file, table = shlex.quote(str(work / "final.def")), shlex.quote(str(work / "feed_points.toml"))
    return Run(["bash", "-c", f"{shlex.quote(sys.executable)} scripts/feed_points.py --def {def_file} "
                f"--out {table} && cmp {table} signoff/rat_top.power.toml"])


# The slice's final DEF given as the top's: the slice has no M7, so neither
# net has a strap to feed
@case("feed_points", "slice", expect=r"^feed_points: no M7 straps for VDD, VSS$", inputs=["rat_slice/final.def"])
def feed_slice(build, work):
    return python("scripts/feed_points.py", "--def", build / "rat_slice/final.def", "--out", work / "slice.toml")


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The slice's final netlist with enough RVT cells swapped to SLVT for a
# share of 33%, one point over the limit
@case("slvt_share", "over", expect=(r"^slvt slice +FAIL +33\.0% SLVT of ", r"^slvt: \d+ failed$"),
      inputs=["rat_slice/final.v", "rat_top/final.v"])
def slvt_over(build, work):
    source = build / "rat_slice/final.v"
    instance = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s)")
    flavors = {"R": 0, "L": 0, "SL": 0}
    with open(source) as handle:
        for line in handle:
            match = instance.match(line)
            if match and not PHYSICAL.match(match.group(2)):
                flavors[match.group(3)] += 1
    swaps = math.ceil(0.33 * sum(flavors.values())) - flavors["SL"]
    if swaps <= 0 or swaps > flavors["R"]:
        raise CaseError(f"{source}: {flavors} leaves no way to 33% SLVT by swapping RVT cells")

    def change(line, section):
        match = instance.match(line)
        if match and match.group(3) == "R" and not PHYSICAL.match(match.group(2)):
            return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{line[match.end(3):]}"
        return None

    edit(source, work / "slice.v", change, count=swaps)
    return python("scripts/slvt_share.py", "--slice", work / "slice.v", "--top", build / "rat_top/final.v")


# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

POWER_WINDOWS = {"full": (188158, 1022158), "idle": (1049680, 1967080)}


def power_line(level, window, scope, cells_mw, registers, outputs, inputs):
    length = POWER_WINDOWS[window][1] - POWER_WINDOWS[window][0]
    return (f"power {level} {window} {scope} cells_mw={cells_mw:.4f} sequential_mw={0.4 * cells_mw:.4f} "
            f"combinational_mw={0.4 * cells_mw:.4f} clock_mw={0.2 * cells_mw:.4f} macro_mw=0.0000 "
            f"slice_nets_mw=0.0000 registers={registers}/{registers} block_outputs={outputs}/{outputs} "
            f"inputs={inputs}/{inputs} nets_simulated=3000/20000 duration_ps={length} "
            f"origins=user:3000,propagated:17000\n")


# Power figures written out as the layout tool's power runs print them, in
# which the idle window keeps 2.1 of 7 mW in each slice and 6 of 40 mW at
# the top: 23.8% of full load for the whole block, over the 15% limit
@case("idle_power", "high",
      expect=r"^idle power whole \(top and 8 slices\): full 96\.000 mW, idle 22\.800 mW, "
             r"idle/full 23\.8% against 15%; FAIL$")
def idle_high(build, work):
    activity = work / "activity"
    write(activity / "windows.tsv", "window\tstart_ps\tend_ps\n"
          + "".join(f"{window}\t{start}\t{end}\n" for window, (start, end) in POWER_WINDOWS.items()))
    logs = work / "logs"
    for window, slice_mw, top_mw in (("full", 7.0, 40.0), ("idle", 2.1, 6.0)):
        write(logs / f"rat_slice.{window}.log",
              "".join(power_line("rat_slice", window, f"u_slice{index}", slice_mw, 2723, 560, 483)
                      for index in range(8)))
        write(logs / f"rat_top.{window}.log", power_line("rat_top", window, "dut", top_mw, 4116, 3453, 569))
    return python("scripts/idle_power.py", "--out", work / "out", "--activity", activity, "--power-logs", logs)


# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------

# The placed top with u_slice1 4.32 um further south: the channel under
# u_slice0 grows to 10.8 um, over the 10 um limit
@case("utilization", "channel",
      expect=(r"^util channels +FAIL  6 channels between slices of .*\b10\.800\b.* um, limit 10\.0 um$",
              r"^util: \d+ failed$"),
      inputs=["rat_top/place.def", "rat_slice/rat_slice.lef"])
def util_channel(build, work):
    source = build / "rat_top/place.def"
    step = round(4.32 * def_units(source))

    def change(line, section):
        fields = component(line) if section == "COMPONENTS" else None
        if fields and fields[0] == "u_slice1":
            return shift_place(line, 0, -step)
        return None

    edit(source, work / "place.def", change)
    return layout("scripts/utilization.tcl", UTIL_LAYOUT=work / "place.def")


# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

# The placed slice with the history SRAM turned from FN to N: the macros
# check must name its orientation
@case("check_floorplan", "history",
      expect=(r"^check macros +FAIL  .*, the history SRAM is R0\b", r"^check: \d+ failed$"),
      inputs=["rat_slice/place.def", "synth/rat_slice/netlist.v"])
def floorplan_history(build, work):
    def change(line, section):
        fields = component(line) if section == "COMPONENTS" else None
        if fields and fields[1] == "fakeram7_64x256" and line.rstrip().endswith(") FN ;"):
            return line.rstrip()[:-len("FN ;")] + "N ;\n"
        return None

    edit(build / "rat_slice/place.def", work / "place.def", change)
    return layout("flow/check_floorplan.tcl", CHECK_LAYOUT=work / "place.def")


# The placed top with u_slice4 turned from FN to N: the slices check must
# name it
@case("check_top", "slice4",
      expect=(r"^check slices +FAIL  .*, u_slice4 is R0\b", r"^check: 1 failed$"),
      inputs=["rat_top/place.def", "rat_slice/rat_slice.lef"])
def top_slice4(build, work):
    def change(line, section):
        fields = component(line) if section == "COMPONENTS" else None
        if fields and fields[0] == "u_slice4" and line.rstrip().endswith(") FN ;"):
            return line.rstrip()[:-len("FN ;")] + "N ;\n"
        return None

    edit(build / "rat_top/place.def", work / "place.def", change)
    return layout("flow/top/check.tcl", CHECK_LAYOUT=work / "place.def")


# ----------------------------------------------------------------------------
# Hand-off manifest
# ----------------------------------------------------------------------------

# A revision folder in which a listed netlist is missing and an old GDS
# that no list names is left over: two faults
@case("handoff_manifest", "stale",
      expect=(r"^handoff_manifest: base FAILED, 2 faults$",
              r"^handoff_manifest: rat_slice/rat_slice\.v is missing$",
              r"^handoff_manifest: rat_slice/rat_slice_old\.gds is not a listed view$"))
def manifest_stale(build, work):
    root = work / "base"
    write(root / "rat_slice/rat_slice.lef", "VERSION 5.8 ;\nEND LIBRARY\n")
    write(root / "rat_slice/rat_slice_old.gds", "not a view\n")
    return python("scripts/handoff_manifest.py", "--root", root, "--revision", "base", "--out", root / "manifest.txt",
                  root / "rat_slice/rat_slice.lef", root / "rat_slice/rat_slice.v")


# ----------------------------------------------------------------------------
# Liberty arcs
# ----------------------------------------------------------------------------

# The slice's slow view with the timing groups of output free_count[8]
# taken out: the port has no arc
@case("liberty_arcs", "untimed",
      expect=(r"^liberty_arcs:   no arc: free_count\[8\]$", r"^liberty_arcs: FAIL$"),
      inputs=["rat_slice/rat_slice_slow.lib"])
def liberty_untimed(build, work):
    text = (build / "rat_slice/rat_slice_slow.lib").read_text()
    start = text.find('pin("free_count[8]")')
    if start < 0:
        raise CaseError("no pin free_count[8] in the slice's slow view")
    end = group_end(text, start)
    body = text[start:end]
    kept = []
    position = 0
    for match in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", body):
        if match.start() < position:
            continue
        kept.append(body[position:match.start()])
        position = group_end(body, match.start())
    if not kept:
        raise CaseError("free_count[8] has no timing group")
    kept.append(body[position:])
    path = write(work / "rat_slice_slow.lib", text[:start] + "".join(kept) + text[end:])
    return python("scripts/liberty_arcs.py", "--cell", "rat_slice",
                  *[f"--allow={port}" for port in ARGS.slice_untimed.split()], path)


# ----------------------------------------------------------------------------
# Drop attribution
# ----------------------------------------------------------------------------

# A grid of one M7, one M6 and one M5 strap of VDD, fed at the foot of the
# M7 strap, with a block pin at the top of the M5 strap. The segment
# currents are those of a 0.1 mA load, and the analysis' drop at the pin is
# their sum, 3.267 mV.
DROP_DEF = """\
VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 2 ;
    - via5_6 + VIARULE M6_M5 + CUTSIZE 32 32 + LAYERS M5 V5 M6 + ROWCOL 2 10 ;
    - via6_7 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + ROWCOL 4 7 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW M6 288 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 )
      NEW M5 120 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 )
      NEW M6 0 + SHAPE STRIPE ( 10000 10000 ) via6_7
      NEW M5 0 + SHAPE STRIPE ( 5000 10000 ) via5_6 ;
END SPECIALNETS
END DESIGN
"""
DROP_SEGMENTS = [
    ("M7", 10.0, 2.0, "M7", 10.0, 10.0),
    ("M7", 10.0, 10.0, "M6", 10.0, 10.0),
    ("M6", 10.0, 10.0, "M6", 5.0, 10.0),
    ("M6", 5.0, 10.0, "M5", 5.0, 10.0),
    ("M5", 5.0, 10.0, "M5", 5.0, 15.0),
]
DROP_MV = 3.267


def drop_inputs(work, amperes, feed):
    ir = work / "ir"
    write(ir / "VDD.current.csv", "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
          "Node1 Y location,Current\n"
          + "".join(f"{a},{xa:.4f},{ya:.4f},{b},{xb:.4f},{yb:.4f},{amperes:.3e}\n"
                    for a, xa, ya, b, xb, yb in DROP_SEGMENTS))
    write(ir / "VDD.voltage.csv", "Instance,Terminal,Layer,X location,Y location,Voltage\n"
          f"u_block,VDD,M5,5.0000,15.0000,{0.7 - DROP_MV / 1000:.6f}\n")
    sources = write(work / "power.toml", f'[power]\nsources.VDD = [\n    ["M7", {feed[0]:.3f}, {feed[1]:.3f}],\n]\n')
    return python("scripts/ir_split.py", "--ir", ir, "--def", write(work / "grid.def", DROP_DEF),
                  "--sources", sources, "--box", 0, 0, 20, 20, "--pin-layer", "M5")


# The feed point 1 um off the M7 strap's foot, where the analysis has no
# node: the script must refuse to trace
@case("ir_split", "feed",
      expect=r"^ir_split: no feed point of VDD from \S+ is a node of the analysis$")
def drop_feed(build, work):
    return drop_inputs(work, 1e-4, (10.0, 3.0))


# Segment currents ten times those of the analysis' own drop, as from
# another run: the traced 32.67 mV cannot be the analysis' 3.27 mV, and the
# script must reject the pair
@case("ir_split", "currents",
      expect=r"^ir_split: FAIL, traced 32\.67 mV is 900\.0% from the analysis' 3\.27 mV, more than 5%$")
def drop_currents(build, work):
    return drop_inputs(work, 1e-3, (10.0, 2.0))


# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The routed slice with the hub of bank 0's SRAM clock gates moved
# 60 um east, away from the gates that its wires reach: the lead of those
# SRAMs leaves its bounds at the slow corner, and the check must say so
@case("clock_lead", "hub",
      expect=(r"^clock_lead: slow, u_ckpt_store\.u_bank\d_ram\d\.u_sram/clk .* FAIL, outside ",
              r"^clock_lead: slow FAIL, \d+ SRAM clocks outside the bounds$"),
      inputs=["rat_slice/final.def"], timeout=600)
def lead_hub(build, work):
    def change(line, section):
        fields = component(line) if section == "COMPONENTS" else None
        if fields and fields[0] == "sram_hub_0":
            return shift_place(line, 60000, 0)
        return None

    edit(build / "rat_slice/final.def", work / "final.def", change)
    return layout("flow/slice/clock_lead.tcl", LEAD_LAYOUT=work / "final.def", LEAD_CORNER="slow")


# ----------------------------------------------------------------------------
# Slice straps at the top
# ----------------------------------------------------------------------------

# The top's final DEF with the slices' M6 straps placed by the same rule for
# a slice one row period (2.16 um) taller, as straps.py makes it: pin points
# of both nets then lie over 0.6 um from a V5 of their net
@case("strap_check", "taller",
      expect=r"^strap_check: FAIL, \d+ of \d+ points farther than 0\.6 um from a V5 of their net$",
      inputs=["rat_top/final.def", "rat_slice/rat_slice.lef"])
def straps_taller(build, work):
    lef = build / "rat_slice/rat_slice.lef"
    make_input(sys.executable, "tests/cases/straps.py", "--def", build / "rat_top/final.def", "--lef", lef,
               "--out", work / "final.def")
    return python("scripts/strap_check.py", "--def", work / "final.def", "--lef", lef)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def check_case(item, build, work):
    """Exit status, verdict line and whether the case gave its answer."""
    for name in item.inputs:
        if not (build / name).is_file():
            raise CaseError(f"no {build / name}")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    run = item.make(build, work)
    expect = run.expect or item.expect
    patterns = [expect] if isinstance(expect, str) else list(expect)

    log = work.with_suffix(".log")
    with open(log, "w") as handle:
        process = subprocess.Popen(run.command, stdout=handle, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, **run.env), start_new_session=True)
        try:
            status = process.wait(timeout=item.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise CaseError(f"no answer in {item.timeout} s, see {log}")

    output = log.read_text(errors="replace").splitlines()
    lines = [next((line for line in output if re.search(pattern, line)), None) for pattern in patterns]
    last = next((line for line in reversed(output) if line.strip()), "no output")
    answered = status == item.status and all(lines)
    verdict = lines[0] if answered else last
    missing = [pattern for pattern, line in zip(patterns, lines) if line is None]
    return status, verdict, answered, missing


def main():
    global ARGS
    parser = argparse.ArgumentParser(description="Runs the project's checks on bad inputs")
    parser.add_argument("--build", default="build", help="folder of the built layouts")
    parser.add_argument("--work", default="build/cases", help="folder for the cases' inputs and logs")
    parser.add_argument("--eco-cells", type=int, required=True, help="cells that the slice's ECO may change")
    parser.add_argument("--eco-move-um", type=float, required=True, help="longest move of the ECO")
    parser.add_argument("--slice-untimed", default="", help="slice ports that may have no arc")
    parser.add_argument("--only", default="", help="checks to run, by name, comma-separated")
    ARGS = parser.parse_args()

    build = Path(ARGS.build)
    work = Path(ARGS.work)
    chosen = [item for item in CASES if not ARGS.only or item.check in ARGS.only.split(",")]
    unknown = set(filter(None, ARGS.only.split(","))) - {item.check for item in CASES}
    if unknown or not chosen:
        print(f"cases: FAIL, no check named {', '.join(sorted(unknown)) or ARGS.only}")
        return 1

    started = time.monotonic()
    passed = failed = opened = 0
    for item in chosen:
        name = f"{item.check} {item.name}"
        try:
            status, verdict, answered, missing = check_case(item, build, work / item.check / item.name)
        except (CaseError, OSError) as error:
            print(f"cases: {name}: FAIL, {error}")
            failed += 1
            continue
        if item.open_finding and not answered:
            print(f"cases: {name}: OPEN, exit {status}, {verdict}; {item.open_finding}")
            opened += 1
        elif item.open_finding:
            print(f"cases: {name}: FAIL, exit {status}, {verdict}; the check now answers, so its open "
                  "finding must be taken out of this case")
            failed += 1
        elif answered:
            print(f"cases: {name}: exit {status}, {verdict}")
            passed += 1
        else:
            print(f"cases: {name}: FAIL, exit {status}, {verdict}; expected exit {item.status} and "
                  + ", ".join(f"/{pattern}/" for pattern in missing or [""]))
            failed += 1

    print(f"cases: {passed} passed, {failed} failed, {opened} open, {time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
