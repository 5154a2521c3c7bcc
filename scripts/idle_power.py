#!/usr/bin/env python3
# ============================================================================
# idle_power.py  Idle against full-load standard-cell power
# ============================================================================
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 15.0
SLICES = [f"u_slice{index}" for index in range(8)]
WINDOWS = ("full", "idle")
FIELDS = ("cells_mw", "sequential_mw", "combinational_mw", "clock_mw", "macro_mw", "slice_nets_mw",
          "registers", "block_outputs", "inputs", "nets_simulated", "duration_ps", "origins")
LINE = re.compile(r"^power (\S+) (\S+) (\S+) (.*)$")


class Failure(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power of the workload")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--slice-design", default="build/rat_slice/place.odb")
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--top-design", default="build/rat_top/place.odb")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--clock-tree-built", action="store_true")
    parser.add_argument("--levels", default="rat_slice,rat_top")
    parser.add_argument("--activity", default="", help="folder of an earlier activity run, reused as it is")
    parser.add_argument("--power-logs", default="",
                        help="folder of earlier power runs (LEVEL.WINDOW.log), judged without running the layout tool")
    return parser.parse_args()


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise Failure(f"{' '.join(command)} exited with {result.returncode}, see {log}:\n    "
                      + "\n    ".join(tail))


def read_windows(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    windows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["window", "start_ps", "end_ps"]:
        raise Failure(f"{path}: no header")
    for line in lines[1:]:
        match = re.fullmatch(r"(full|idle)\t(\d+)\t(\d+)", line)
        if not match:
            raise Failure(f"{path}: line not understood: {line}")
        windows[match[1]] = int(match[3]) - int(match[2])
    for window in WINDOWS:
        if window not in windows or windows[window] <= 0:
            raise Failure(f"{path}: no {window} window")
    return windows


def parse_power(log, level, window, scopes, length_ps):
    """Returns {scope: figures} from one layout tool run's power lines."""
    found = {}
    for line in Path(log).read_text().splitlines():
        if not line.startswith("power "):
            continue
        match = LINE.match(line)
        if not match or match[1] != level or match[2] != window:
            raise Failure(f"{log}: line not understood: {line}")
        scope = match[3]
        figures = {}
        for item in match[4].split():
            name, _, value = item.partition("=")
            if name not in FIELDS or not value:
                raise Failure(f"{log}: field not understood: {item}")
            figures[name] = value
        if set(figures) != set(FIELDS):
            raise Failure(f"{log}: {scope} lacks {sorted(set(FIELDS) - set(figures))}")
        for name in ("registers", "block_outputs", "inputs", "nets_simulated"):
            done, total = (int(part) for part in figures[name].split("/"))
            figures[name] = (done, total)
            if name != "nets_simulated" and done != total:
                raise Failure(f"{log}: {scope}: only {done} of {total} {name} took simulated activity")
        if figures["registers"][1] == 0:
            raise Failure(f"{log}: {scope}: no registers")
        for name in FIELDS[:6]:
            figures[name] = float(figures[name])
        if abs(float(figures["duration_ps"]) - length_ps) > 1:
            raise Failure(f"{log}: {scope}: activity covers {figures['duration_ps']} ps, "
                          f"the {window} window {length_ps} ps")
        found[scope] = figures
    if sorted(found) != sorted(scopes):
        raise Failure(f"{log}: power of {sorted(found)}, expected {sorted(scopes)}")
    return found


def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = shlex.split(os.environ.get("PNR", ""))
    if not layout and not args.power_logs:
        raise Failure("PNR names no layout tool command")
    levels = args.levels.split(",")
    for level in levels:
        if level not in ("rat_slice", "rat_top"):
            raise Failure(f"unknown level {level}")

    # Activity of the two windows
    if args.power_logs and not args.activity:
        raise Failure("--power-logs needs --activity, the run that the logs were measured on")
    if args.activity:
        activity = Path(args.activity)
        print(f"idle power: activity reused from {activity}")
    else:
        activity = out / "activity"
        tool = os.environ.get("ACTIVITY", "tools/activity.sh")
        run([tool, str(activity)], out / "activity.log")
        print(f"idle power: {Path(out / 'activity.log').read_text().strip().splitlines()[-1]}")
    windows = read_windows(activity / "windows.tsv")

    # One layout tool run a level and window
    inputs = {
        "rat_slice": (args.slice_design, args.slice_spef, [f"rat_tb/dut/{name}" for name in SLICES]),
        "rat_top": (args.top_design, args.top_spef, ["rat_tb/dut"]),
    }
    power = {}
    missing = []
    for level in levels:
        design, spef, scopes = inputs[level]
        if args.power_logs:
            for window in WINDOWS:
                log = Path(args.power_logs) / f"{level}.{window}.log"
                if not log.is_file():
                    raise Failure(f"no {log}")
                power[(level, window)] = parse_power(log, level, window,
                                                     [scope.split("/")[-1] for scope in scopes],
                                                     windows[window])
            continue
        if not Path(design).is_file():
            missing.append(f"{level}: no {design}")
            continue
        if spef and not Path(spef).is_file():
            raise Failure(f"{level}: no {spef}")
        for window in WINDOWS:
            env = dict(os.environ,
                       POWER_LEVEL=level, POWER_DESIGN=design, POWER_SPEF=spef,
                       POWER_SAIF=str(activity / f"{window}.saif"), POWER_WINDOW=window,
                       POWER_SCOPES=" ".join(scopes), POWER_REPORTS=str(out / "reports"),
                       CLOCK_TREE_BUILT="1" if args.clock_tree_built else "0")
            log = out / f"{level}.{window}.log"
            run(layout + ["flow/power/power.tcl"], log, env)
            power[(level, window)] = parse_power(log, level, window,
                                                 [scope.split("/")[-1] for scope in scopes],
                                                 windows[window])

    # Each level, with the slices summed over their own activity
    clocks = "propagated clocks" if args.clock_tree_built else "ideal clocks, no clock tree"
    totals = {}
    for level in levels:
        if (level, "full") not in power:
            continue
        sums = {window: sum(figures["cells_mw"] + figures["slice_nets_mw"]
                            for figures in power[(level, window)].values())
                for window in WINDOWS}
        driven = {window: sum(figures["slice_nets_mw"] for figures in power[(level, window)].values())
                  for window in WINDOWS}
        if sums["full"] <= 0:
            raise Failure(f"{level}: no full-load power")
        totals[level] = sums
        first = next(iter(power[(level, "full")].values()))
        simulated, nets = first["nets_simulated"]
        copies = len(power[(level, "full")])
        spread = ""
        if driven["full"] > 0:
            spread = (f", of which the nets that the slices drive {driven['full']:.3f} and"
                      f" {driven['idle']:.3f} mW")
        if copies > 1:
            full = [figures["cells_mw"] for figures in power[(level, "full")].values()]
            idle = [figures["cells_mw"] for figures in power[(level, "idle")].values()]
            first_copy = power[(level, "full")][SLICES[0]]["cells_mw"], power[(level, "idle")][SLICES[0]]["cells_mw"]
            spread += (f", {copies} copies each with its own activity"
                      f" (full {min(full):.3f} to {max(full):.3f} mW, idle {min(idle):.3f} to {max(idle):.3f} mW;"
                      f" {SLICES[0]} {first_copy[0]:.3f} and {first_copy[1]:.3f} mW,"
                      f" {100 * first_copy[1] / first_copy[0]:.1f}%)")
        print(f"idle power {level}: full {sums['full']:.3f} mW, idle {sums['idle']:.3f} mW, "
              f"idle/full {100 * sums['idle'] / sums['full']:.1f}%{spread}; "
              f"registers {first['registers'][0]}/{first['registers'][1]}, "
              f"nets with simulated activity {simulated}/{nets} ({100 * simulated / nets:.1f}%), "
              f"the rest propagated; {clocks}")

    for line in missing:
        print(f"idle power {line}, not measured")

    if set(totals) != {"rat_slice", "rat_top"}:
        print(f"idle power whole: not measured (levels measured: {', '.join(totals) or 'none'}); FAIL")
        return 1
    full = totals["rat_slice"]["full"] + totals["rat_top"]["full"]
    idle = totals["rat_slice"]["idle"] + totals["rat_top"]["idle"]
    share = 100 * idle / full
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"idle power whole (top and 8 slices): full {full:.3f} mW, idle {idle:.3f} mW, "
          f"idle/full {share:.1f}% against {LIMIT_PCT:.0f}%; {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"idle power: FAIL: {failure}")
        sys.exit(1)
