#!/usr/bin/env python3
"""List the hand-off views with their level, corner, mode, run, commit and RTL commit, from a clean checkout only."""
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# The sources of every delivered view; a change to any of them not yet committed refuses the hand-off
SOURCES = ("rtl", "flow", "constraints", "scripts")
MANIFEST = "MANIFEST.csv"
# Written beside 1_2_yosys.v by the synthesis of every database since the record was added
RTL_RECORD = "rtl_commit.txt"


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
        model = "timing model" if level == "vqm_slice" else "timing model (not for sign-off)"
        rows += [(f"{level}/{level}_{corner}.lib", level, model, tag, "func") for corner, tag in CORNERS.items()]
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


def full_commit(name):
    result = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", "--quiet", f"{name}^{{commit}}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{name} is not a commit of this repository")
    return result.stdout.strip()


def rtl_commit(level, results, by_hand):
    """(commit, how it is known) of the RTL a level's database was synthesized from."""
    record = Path(results) / RTL_RECORD if results else None
    if record is None or not record.is_file():
        if by_hand:
            return full_commit(by_hand), "by hand"
        variable = {"vqm_slice": "HANDOFF_SLICE_RTL_COMMIT", "vqm_top": "HANDOFF_TOP_RTL_COMMIT"}[level]
        fail(f"{level}: no {RTL_RECORD} beside the database in {results}; a database synthesized before the "
             f"record was added has none, and its RTL commit must be named by hand ({variable})")
    match = re.fullmatch(r"commit ([0-9a-f]{40})\nrtl (clean|modified)\n?", record.read_text())
    if match is None:
        fail(f"cannot read {record}")
    if match.group(2) != "clean":
        fail(f"{level}: {record} says rtl/ had uncommitted changes at synthesis, so no commit rebuilds its views")
    commit = full_commit(match.group(1))
    if by_hand and full_commit(by_hand) != commit:
        fail(f"{level}: the RTL commit given by hand, {by_hand}, is not the one in {record}, {commit}")
    return commit, "synthesis"


def shown(folder):
    """A source folder as the checkout names it, so that the manifest says which databases were handed off"""
    if not folder:
        fail("name the folders of the databases and of the slice's views")
    path = Path(os.path.abspath(folder))
    try:
        return path.relative_to(ROOT).as_posix()
    except ValueError:
        return path.as_posix()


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
    parser.add_argument("--slice-results", help="the folder of the slice's database, with its RTL record")
    parser.add_argument("--top-results", help="the folder of the top's database, with its RTL record")
    parser.add_argument("--slice-views", help="the folder of the slice's abstract and timing models")
    parser.add_argument("--slice-rtl", help="the slice's RTL commit, for a database without a record")
    parser.add_argument("--top-rtl", help="the top's RTL commit, for a database without a record")
    parser.add_argument("--checkout-only", action="store_true",
                        help="only refuse a checkout with uncommitted sources or a database without its RTL commit")
    args = parser.parse_args()
    if args.checkout_only:
        rtl = {"vqm_slice": rtl_commit("vqm_slice", args.slice_results, args.slice_rtl),
               "vqm_top": rtl_commit("vqm_top", args.top_results, args.top_rtl)}
        for level, (commit, source) in rtl.items():
            print(f"handoff_manifest: {level} RTL at {commit} ({source})")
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

    rtl = {"vqm_slice": rtl_commit("vqm_slice", args.slice_results, args.slice_rtl),
           "vqm_top": rtl_commit("vqm_top", args.top_results, args.top_rtl)}
    revision = clean_commit()
    sources = {"vqm_slice": shown(args.slice_results), "vqm_top": shown(args.top_results)}
    rows = [[name, level, view, corner, mode, runs[level],
             shown(args.slice_views) if level == "vqm_slice" and view in ("abstract", "timing model") else sources[level],
             revision, *rtl[level], (folder / name).stat().st_size, digest(folder / name)]
            for name, level, view, corner, mode in expected()]
    with open(folder / MANIFEST, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "view", "corner", "mode", "run", "source", "commit", "rtl_commit", "rtl_record",
                         "bytes", "sha256"])
        writer.writerows(rows)
    print(f"handoff_manifest: {len(rows)} files listed in {folder / MANIFEST} at {revision}, RTL "
          + ", ".join(f"{level} {commit} ({source})" for level, (commit, source) in rtl.items()))


if __name__ == "__main__":
    main()
