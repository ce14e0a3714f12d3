#!/usr/bin/env python3
"""Sorts the worst setup paths (100 unless --count gives another number) that flow/path_classes.tcl wrote into classes, and gives
for each class the number of paths, the worst and median slack, and the median and worst
clock skew, where skew is the capture register's early clock arrival less the launching
register's late arrival at the slow corner (before the reconvergence credit), so that a
negative skew stands against setup. Each path takes the first class whose rule it meets.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path


def port(name):
    return "/" not in name


def scan(start, end):
    return start.startswith("scan_lockup_") or end.endswith("/SI")


def has(name, *parts):
    return any(part in name for part in parts)


def same_lane_a(start, end):
    first = re.match(r"g_lane\[(\d+)\]\.u_lane\.a_register", start)
    second = re.match(r"g_lane\[(\d+)\]\.u_lane\.a_register", end)
    return bool(first and second and first[1] == second[1])


RULES = {
    "pcf_tile": [
        ("scan links", scan),
        ("lane A register loop", same_lane_a),
        ("port paths", lambda s, e: port(s) or port(e)),
        ("window loads", lambda s, e: has(s, "u_window", "window_") or has(e, "u_window", "window_")),
        ("instruction decode to lane", lambda s, e: has(s, "u_decode.", "stage_") and e.startswith("g_lane")),
        ("lane datapath", lambda s, e: s.startswith("g_lane") and e.startswith("g_lane")),
    ],
    "pcf_top": [
        ("scan links", scan),
        ("port paths", lambda s, e: port(s) or port(e)),
        ("instruction broadcast over the spine",
         lambda s, e: has(s + e, "insn", "u_program_store", "u_sequencer")),
        ("window loads over the spine", lambda s, e: has(s + e, "u_spine", "/win_", "u_window_queue")),
        ("verdict chain", lambda s, e: has(s + e, "chain", "/vrd_", "u_verdicts")),
        ("hub and compactor", lambda s, e: has(s + e, "u_compactor", "u_meta_queue", "u_payload", "u_egress",
                                               "u_ingress", "u_regs", "u_time", "u_lite")),
    ],
}


def read(path):
    paths = []
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("END "):
        raise SystemExit(f"path-classes: FAIL: {path} does not end with its count")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != "PATH":
            raise SystemExit(f"path-classes: FAIL: {path}:{number}: unparsed line: {line}")
        slack = float(fields[1])
        launch = float(fields[4]) if fields[4] else None
        capture = float(fields[5]) if fields[5] else None
        skew = capture - launch if launch is not None and capture is not None else None
        paths.append((slack, fields[2], fields[3], skew))
    if len(paths) != int(lines[-1].split()[1]):
        raise SystemExit(f"path-classes: FAIL: {path} holds {len(paths)} paths, not {lines[-1].split()[1]}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--count", type=int, default=100, help="the worst paths taken, over all path groups")
    parser.add_argument("paths", type=Path)
    arguments = parser.parse_args()
    classes = {name: [] for name, _ in RULES[arguments.level]}
    classes["other"] = []
    for slack, start, end, skew in sorted(read(arguments.paths))[:arguments.count]:
        name = next((name for name, rule in RULES[arguments.level] if rule(start, end)), "other")
        classes[name].append((slack, start, end, skew))
    print(f"{'class':38} {'paths':>5} {'worst':>8} {'median':>8} {'skew med':>9} {'skew min':>9}  worst path")
    for name, members in classes.items():
        if not members:
            continue
        slacks = sorted(member[0] for member in members)
        skews = [member[3] for member in members if member[3] is not None]
        worst = min(members)
        print(f"{name:38} {len(members):5d} {slacks[0]:8.1f} {statistics.median(slacks):8.1f} "
              f"{statistics.median(skews) if skews else float('nan'):9.1f} {min(skews) if skews else float('nan'):9.1f}"
              f"  {worst[1]} -> {worst[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
