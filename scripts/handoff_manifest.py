#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Checksums and sizes of a hand-off revision
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder of the revision")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="every file that the revision must hold")
    args = parser.parse_args()

    root = Path(args.root)
    out = Path(args.out)
    expected = {Path(name).resolve() for name in args.files}
    faults = []

    # Every listed file is inside the folder, present and not empty
    for path in sorted(expected):
        if root.resolve() not in path.parents:
            faults.append(f"{path} is outside {root}")
        elif not path.is_file():
            faults.append(f"{path.relative_to(root.resolve())} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{path.relative_to(root.resolve())} is empty")

    # Nothing else is in the folder, so that a stale file is never handed off
    for path in sorted(root.rglob("*")):
        if path.is_file() and path.resolve() not in expected and path.resolve() != out.resolve():
            faults.append(f"{path.relative_to(root)} is not a listed view")

    if faults:
        for fault in faults:
            print(f"handoff_manifest: {fault}")
        print(f"handoff_manifest: {args.revision} FAILED, {len(faults)} faults")
        return 1

    rows = []
    total = 0
    for path in sorted(expected):
        size = path.stat().st_size
        total += size
        rows.append(f"{sha256(path)}  {size:>12}  {path.relative_to(root.resolve())}")

    with open(out, "w") as file:
        file.write(f"# Hand-off files of revision {args.revision}: sha256, bytes, path\n")
        file.write("\n".join(rows) + "\n")
    print(f"handoff_manifest: {args.revision}, {len(rows)} files, {total} bytes, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
