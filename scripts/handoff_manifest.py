#!/usr/bin/env python3
"""List the hand-off views with their level, corner, mode, run and commit, from a clean checkout only."""
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# The sources of every delivered view; a change to any of them not yet committed refuses the hand-off
SOURCES = ("rtl", "flow", "constraints", "scripts")
MANIFEST = "MANIFEST.csv"


def fail(message):
    print(f"handoff_manifest: FAIL: {message}")
    sys.exit(1)


def expected():
    rows = []
    for level in ("vqm_slice", "vqm_top"):
        rows += [(f"{level}/{level}.gds", level, "layout", "all", "all"),
                 (f"{level}/{level}.lef", level, "abstract", "all", "all"),
                 (f"{level}/{level}.v", level, "netlist", "all", "all"),
                 (f"{level}/{level}.phys.v", level, "netlist with physical cells and supplies", "all", "all"),
                 (f"{level}/{level}.spef", level, "parasitics", "all", "all")]
        rows += [(f"{level}/{level}_{corner}.lib", level, "timing model", tag, "func")
                 for corner, tag in CORNERS.items()]
    rows += [(f"vqm_top/vqm_top.{mode}.sdc", "vqm_top", "constraints", "all", mode) for mode in ("func", "shift")]
    return rows


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def clean_commit():
    """The checkout's commit, or a refusal naming every uncommitted or untracked file under SOURCES."""
    changed = [line[3:] for line in git("status", "--porcelain", "--", *SOURCES).splitlines()]
    if changed:
        shown = ", ".join(changed[:8]) + (f" and {len(changed) - 8} more" if len(changed) > 8 else "")
        fail(f"the checkout has uncommitted changes in {', '.join(SOURCES)}: {shown}; "
             "commit them so that the manifest's commit can rebuild every view")
    return git("rev-parse", "HEAD").strip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", help="the hand-off folder")
    parser.add_argument("--slice-run")
    parser.add_argument("--top-run")
    parser.add_argument("--checkout-only", action="store_true", help="only refuse a checkout with uncommitted sources")
    args = parser.parse_args()
    if args.checkout_only:
        print(f"handoff_manifest: checkout clean at {clean_commit()}")
        return
    runs = {"vqm_slice": args.slice_run, "vqm_top": args.top_run}
    if not args.dir or not all(runs.values()):
        fail("name the folder and the runs (HANDOFF_RUN, or HANDOFF_SLICE_RUN and HANDOFF_TOP_RUN)")
    folder = Path(args.dir)

    # Contents against the list
    listed = {row[0] for row in expected()}
    present = {path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file()} - {MANIFEST}
    unlisted = sorted(present - listed)
    if unlisted:
        fail(f"{folder} holds files the manifest does not list: {', '.join(unlisted)}")
    missing = sorted(name for name in listed if not (folder / name).is_file() or (folder / name).stat().st_size == 0)
    if missing:
        fail(f"missing or empty {', '.join(missing)}")

    revision = clean_commit()
    rows = [[name, level, view, corner, mode, runs[level], revision, (folder / name).stat().st_size,
             digest(folder / name)] for name, level, view, corner, mode in expected()]
    with open(folder / MANIFEST, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "view", "corner", "mode", "run", "commit", "bytes", "sha256"])
        writer.writerows(rows)
    print(f"handoff_manifest: {len(rows)} files listed in {folder / MANIFEST} at {revision}")


if __name__ == "__main__":
    main()
