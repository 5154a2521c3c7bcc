#!/usr/bin/env python3
# ============================================================================
# check_slack.py  Flow slack against the pending list
# ============================================================================
"""Fails when a timing summary of the flow shows negative setup or hold
slack that signoff/pending does not list for that level and mode."""

import fnmatch
import pathlib
import re
import sys

PENDING = pathlib.Path("signoff/pending")
SLICE_LINE = re.compile(
    r"^timing \S+ (?P<mode>\w+): setup WNS (?P<setup>-?[\d.]+) ps, "
    r"TNS -?[\d.]+ ps, hold WNS (?P<hold>-?[\d.]+) ps")
TOP_LINE = re.compile(
    r"^timing (?P<mode>\w+) wns=(?P<setup>-?[\d.]+)\S* .*hold=(?P<hold>-?[\d.]+)")


def pending_keys():
    if not PENDING.exists():
        return []
    keys = []
    for line in PENDING.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) or fnmatch.fnmatchcase(pattern, key)
               for pattern in keys)


def main(paths):
    keys = pending_keys()
    misses = 0
    for name in paths:
        path = pathlib.Path(name)
        level = path.parent.name
        if not path.exists():
            print(f"slack {name}: missing report")
            misses += 1
            continue
        found = 0
        for line in path.read_text().splitlines():
            match = SLICE_LINE.match(line) or TOP_LINE.match(line)
            if not match:
                continue
            found += 1
            mode = match["mode"]
            for kind in ("setup", "hold"):
                slack = float(match[kind])
                key = f"{level}:slack:{kind}/{mode}/SS"
                if slack >= 0:
                    state = "met"
                elif listed(key, keys):
                    state = "pending"
                else:
                    state = "NOT LISTED"
                    misses += 1
                print(f"slack {level} {mode} {kind}: {slack:.1f} ps {state}")
        if found == 0:
            print(f"slack {name}: no timing summary line")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
