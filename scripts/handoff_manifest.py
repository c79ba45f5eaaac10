#!/usr/bin/env python3
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")


def views(level):
    """(file, kind, corner, mode, source) of every view of a level."""
    rows = [(f"{level}.gds", "gds", "", "", f"build/{level}/6_final.gds"),
            (f"{level}.lef", "lef", "", "", f"build/{level}/6_final.odb, flow/abstract.tcl")]
    rows += [(f"{level}_{corner}.lib", "liberty", corner, "", f"build/{level}/6_final.odb, constraints/{level}.sdc")
             for corner in CORNERS]
    rows.append((f"{level}.v", "netlist", "", "", f"build/{level}/6_final.v"))
    rows += [(f"{level}_{corner}.spef", "spef", corner, "", f"build/{level}/6_final.odb, flow/handoff_spef.tcl")
             for corner in CORNERS]
    rows += [(f"{level}_{mode}.sdc", "sdc", "", mode, f"build/{level}/6_final.odb, constraints/{level}_{mode}.sdc")
             for mode in ("func", "shift")]
    return rows


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("error: no run name given and no commit found")
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode != 0
    return f"commit {head.stdout.strip()}" + (" with changes" if dirty else "")


def digest(path):
    hasher = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views.")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--runs", default="", help="LEVEL=RUN pairs, separated by spaces")
    args = parser.parse_args()

    runs = {}
    for pair in args.runs.split():
        level, _, run = pair.partition("=")
        if level not in args.levels or not run:
            sys.exit(f"error: run name {pair!r} is not LEVEL=RUN for one of {', '.join(args.levels)}")
        runs[level] = run
    fallback = commit() if len(runs) < len(args.levels) else ""

    rows = []
    missing = []
    for level in args.levels:
        for name, kind, corner, mode, source in views(level):
            path = args.handoff / level / name
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(str(path))
                continue
            rows.append([level, kind, corner, mode, f"{level}/{name}", runs.get(level, fallback), source,
                         path.stat().st_size, digest(path)])
    if missing:
        sys.exit(f"error: views missing or empty: {' '.join(missing)}")

    manifest = args.handoff / "manifest.csv"
    with open(manifest, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "kind", "corner", "mode", "file", "run", "source", "bytes", "md5"])
        writer.writerows(rows)
    print(f"{manifest}: {len(rows)} views of {', '.join(args.levels)}")


if __name__ == "__main__":
    main()
