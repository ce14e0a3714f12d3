#!/usr/bin/env python3

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

VIEWS = {"gds": "layout", "lef": "abstract", "lib": "liberty", "v": "netlist", "spef": "parasitics", "sdc": "constraints"}
# LEVEL[_MODE]_CORNER.lib for Liberty, whose mode is func unless named; LEVEL.MODE[.CORNER].sdc
NAME = re.compile(r"^(?P<level>[a-z0-9]+_[a-z0-9]+)(?:_(?P<view_mode>shift))?(?:_(?P<corner>slow|typical|fast))?"
                  r"(?:\.(?P<mode>[a-z]+))?(?:\.(?P<sdc_corner>slow|fast))?\.(?P<kind>gds|lef|lib|v|spef|sdc)$")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# The top's GDS must hold the block's own layout, placed once for each copy.
def check_copies(gds, block, copies):
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(block)
    if cell is None:
        raise HandoffError(f"{gds} has no cell {block}")
    if cell.is_empty() or cell.bbox().empty():
        raise HandoffError(f"{block} is empty in {gds}")
    placed = sum(1 for parent in cell.each_parent_inst() for _ in range(parent.inst().size()))
    if placed != copies:
        raise HandoffError(f"{gds} places {block} {placed} times, not {copies}")
    return placed


def check_constraints(path):
    text = path.read_text()
    if re.search(r"^\s*source\s", text, re.M):
        raise HandoffError(f"{path} sources another file")
    if not re.search(r"^create_clock\s", text, re.M):
        raise HandoffError(f"{path} creates no clock")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--rc-corners", required=True, help="the sign-off corners that one extraction serves")
    parser.add_argument("--block", required=True, help="the hardened block placed in the top")
    parser.add_argument("--copies", required=True, type=int)
    parser.add_argument("--top-gds", required=True, type=Path)
    parser.add_argument("--release", required=True, help="the release and what its top's layout is")
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    built_from = commit + ("+dirty" if changed else "")

    rows = []
    for path in arguments.files:
        match = NAME.match(path.name)
        if not match:
            raise HandoffError(f"{path.name} is not named as a hand-off view")
        if not path.is_file() or path.stat().st_size == 0:
            raise HandoffError(f"{path} is missing or empty")
        kind = match["kind"]
        if kind == "sdc":
            check_constraints(path)
        if kind == "lib" and not match["corner"]:
            raise HandoffError(f"{path.name} names no corner")
        if match["view_mode"] and kind != "lib":
            raise HandoffError(f"{path.name} names a mode where only Liberty may")
        if kind == "sdc" and not match["mode"]:
            raise HandoffError(f"{path.name} names no mode")
        if match["sdc_corner"] and kind != "sdc":
            raise HandoffError(f"{path.name} names a constraints corner on a file that is no SDC")
        if kind == "spef":
            corner = arguments.rc_corners.replace(" ", ",")
        else:
            corner = match["corner"] or match["mode"] or "-"
            if match["sdc_corner"]:
                corner = f"{match['mode']} {match['sdc_corner']}"
            if match["view_mode"]:
                corner = f"{corner} {match['view_mode']}"
        rows.append([path.name, str(path.stat().st_size), sha256(path), match["level"], VIEWS[kind], corner, built_from])

    if arguments.top_gds.name not in {row[0] for row in rows}:
        raise HandoffError(f"{arguments.top_gds} is not among the files")
    check_copies(arguments.top_gds, arguments.block, arguments.copies)

    lines = [f"# release {arguments.release}",
             f"# hand-off views built from commit {commit}"
             + (f", with {len(changed)} files changed or untracked" if changed else ", clean tree"),
             f"# {arguments.top_gds.name} places the layout of {arguments.block} {arguments.copies} times",
             "\t".join(["file", "bytes", "sha256", "level", "view", "corner_or_mode", "commit"])]
    lines += ["\t".join(row) for row in rows]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files from {built_from}, manifest {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except HandoffError as error:
        print(f"handoff: FAIL: {error}")
        sys.exit(1)
