#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# corner, its check, and sign-off's parasitics for it
CORNERS = (("slow", "max", "SS"), ("fast", "min", "FF"))
DIRECTIONS = (("inputs", "top to tile inputs"), ("outputs", "tile outputs to top"))
CHECKS = {"max": "setup", "min": "hold"}
LINE = re.compile(r"^BOUNDARY (inputs|outputs) (max|min) (?:(none)|(-?[0-9.]+) (\S+) (\S+))$", re.M)


class CheckError(Exception):
    pass


def run(command, log, environment, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **environment))
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[-1]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} could not start: {error}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        raise CheckError(f"{command[-1]} exited with {result.returncode}, see {log}" + (f": {errors[0]}" if errors else ""))
    return text


def boundary(text, check, log):
    found = {}
    for direction, side, none, slack, start, end in LINE.findall(text):
        if side != check:
            raise CheckError(f"{log} reports {side} where {check} was asked")
        if none:
            raise CheckError(f"{log} finds no constrained path through the tile's {direction}")
        found[direction] = (float(slack), start, end)
    for direction, _ in DIRECTIONS:
        if direction not in found:
            raise CheckError(f"{log} has no report of the paths through the tile's {direction}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-views", required=True, type=Path, help="folder of the tile's Liberty by corner")
    parser.add_argument("--tile-netlist", required=True, type=Path)
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--tile-spef-dir", required=True, type=Path)
    parser.add_argument("--top-spef-dir", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--tolerance-ps", required=True, type=float,
                        help="most that the view may read above flat timing")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    sta = shlex.split(arguments.sta)

    inputs = [arguments.tile_netlist, arguments.top_netlist, arguments.sdc]
    for corner, _, rc in CORNERS:
        inputs += [arguments.tile_views / f"pcf_tile_{corner}.lib", arguments.tile_spef_dir / f"{rc}.spef",
                   arguments.top_spef_dir / f"{rc}.spef"]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        raise CheckError(f"missing: {', '.join(missing)}")

    results = {}
    for corner, check, rc in CORNERS:
        log = out / f"view_{corner}.log"
        text = run(sta + ["scripts/tile_model_timing.tcl"], log,
                   {"CORNER": corner, "THREADS": arguments.threads, "TILE_LIB": str(arguments.tile_views / f"pcf_tile_{corner}.lib"),
                    "TOP_NETLIST": str(arguments.top_netlist), "TOP_SPEF": str(arguments.top_spef_dir / f"{rc}.spef"),
                    "SDC": str(arguments.sdc)}, 3600)
        results[("view", corner)] = boundary(text, check, log)

        log = out / f"flat_{corner}.log"
        text = run(sta + ["scripts/flat_timing.tcl"], log,
                   {"MODE": "func", "CORNER": corner, "SDC": str(arguments.sdc), "PROPAGATED": "1", "BOUNDARY": "1",
                    "TILE_SPEF": str(arguments.tile_spef_dir / f"{rc}.spef"),
                    "TOP_SPEF": str(arguments.top_spef_dir / f"{rc}.spef"), "REPORT_DIR": str(out),
                    "THREADS": arguments.threads, "TILE_NETLIST": str(arguments.tile_netlist),
                    "TOP_NETLIST": str(arguments.top_netlist)}, 3600)
        if problems := re.findall(r"^FLAT_PROBLEM (.*)$", text, re.M):
            raise CheckError(f"flat timing at {corner}: {problems[0]}")
        results[("flat", corner)] = boundary(text, check, log)

    titles = ["paths", "check", "corner", "view ps", "flat ps", "view - flat ps"]
    rows = []
    ends = []
    failures = []
    for direction, label in DIRECTIONS:
        for corner, check, _ in CORNERS:
            view = results[("view", corner)][direction]
            flat = results[("flat", corner)][direction]
            difference = view[0] - flat[0]
            rows.append([label, CHECKS[check], corner, f"{view[0]:.1f}", f"{flat[0]:.1f}", f"{difference:+.1f}"])
            ends.append(f"{label}, {CHECKS[check]} at {corner}: view {view[1]} -> {view[2]}; flat {flat[1]} -> {flat[2]}")
            if difference > arguments.tolerance_ps:
                failures.append(f"{label} {CHECKS[check]} at {corner}: the view reads {difference:.1f} ps above flat timing")
    widths = [max(len(titles[column]), *(len(row[column]) for row in rows)) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines += [rule, ""] + ends
    (out / "table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"tile-model: {line}" for line in lines))

    if failures:
        raise CheckError(f"the view is optimistic by more than {arguments.tolerance_ps} ps: {'; '.join(failures)}")
    print("tile-model: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"tile-model: FAIL: {error}")
        sys.exit(1)
