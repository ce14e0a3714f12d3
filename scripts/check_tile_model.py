#!/usr/bin/env python3
"""The tile's timing view against the tile itself, on the paths through its ports.

For each mode (func, shift) and corner (slow, fast) the top is timed twice in OpenSTA:
once with the tile's view in every copy, as the top's sign-off times it, and once flat,
with the tile's netlist and parasitics in every copy. The view session reads the
project's constraints, which name as the port budgets' reference the top register
nearest the mean clock arrival, and writes them out as read; the flat session reads
that file, so that both time the top's ports against the same register and each
difference is the view's alone. For every group of the tile's ports (window,
instruction, control, scan, verdict), each way, the worst setup and hold slack of the
two sessions are compared. The view may read no more slack than flat timing, but for
the tolerance. The shift mode reads the functional view unless a folder of the tile's
shift views is given.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# corner and sign-off's parasitics for it
CORNERS = (("slow", "SS"), ("fast", "FF"))
MODES = ("func", "shift")
GROUPS = (("window", "inputs"), ("instruction", "inputs"), ("control", "inputs"), ("scan", "inputs"),
          ("verdict", "outputs"), ("scan", "outputs"))
CHECKS = {"max": "setup", "min": "hold"}
LINE = re.compile(r"^BOUNDARY (\w+) (inputs|outputs) (max|min) (?:(none)|(-?[0-9.]+) (\S+) (\S+))$", re.M)
WAYS = {"inputs": "into the tile", "outputs": "out of the tile"}


class CheckError(Exception):
    pass


def tile_view(arguments, mode, corner):
    if mode == "shift" and arguments.shift_views:
        return arguments.shift_views / f"pcf_tile_shift_{corner}.lib"
    return arguments.tile_views / f"pcf_tile_{corner}.lib"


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


def boundary(text, log):
    found = {}
    for group, direction, check, none, slack, start, end in LINE.findall(text):
        found[(group, direction, check)] = None if none else (float(slack), start, end)
    missing = [f"{group} {direction} {check}" for group, direction in GROUPS for check in CHECKS
               if (group, direction, check) not in found]
    if missing:
        raise CheckError(f"{log} has no boundary report of {', '.join(missing)}")
    return found


def time_one(arguments, mode, corner, rc):
    """Both sessions of one mode and corner; returns (view, flat) boundary reports."""
    out = arguments.out
    sta = shlex.split(arguments.sta)
    sdc = arguments.func_sdc if mode == "func" else arguments.shift_sdc
    written = out / f"view_{mode}_{corner}.sdc"
    common = {"THREADS": str(arguments.threads), "CLOCK_GATE_LIBERTY_DIR": str(arguments.clock_gate_liberty_dir)}
    log = out / f"view_{mode}_{corner}.log"
    text = run(sta + ["scripts/tile_model_timing.tcl"], log,
               dict(common, CORNER=corner, TILE_LIB=str(tile_view(arguments, mode, corner)),
                    TOP_NETLIST=str(arguments.top_netlist), TOP_SPEF=str(arguments.top_spef_dir / f"{rc}.spef"),
                    SDC=str(sdc), WRITTEN_SDC=str(written)), arguments.timeout)
    if f"VIEW_SDC_WRITTEN {written}" not in text or not written.is_file():
        raise CheckError(f"{log} wrote no constraints for the flat session")
    view = boundary(text, log)

    log = out / f"flat_{mode}_{corner}.log"
    report_dir = out / f"flat_{mode}_{corner}"
    report_dir.mkdir(exist_ok=True)
    text = run(sta + ["scripts/flat_timing.tcl"], log,
               dict(common, MODE=mode, CORNER=corner, SDC=str(written), PROPAGATED="1", BOUNDARY="1",
                    TILE_SPEF=str(arguments.tile_spef_dir / f"{rc}.spef"),
                    TOP_SPEF=str(arguments.top_spef_dir / f"{rc}.spef"), REPORT_DIR=str(report_dir),
                    TILE_NETLIST=str(arguments.tile_netlist), TOP_NETLIST=str(arguments.top_netlist)),
               arguments.timeout)
    if problems := re.findall(r"^FLAT_PROBLEM (.*)$", text, re.M):
        raise CheckError(f"flat timing, {mode} at {corner}: {problems[0]}")
    return view, boundary(text, log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-views", required=True, type=Path, help="folder of the tile's Liberty by corner")
    parser.add_argument("--shift-views", type=Path, help="folder of the tile's shift-mode Liberty by corner")
    parser.add_argument("--tile-netlist", required=True, type=Path)
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--tile-spef-dir", required=True, type=Path)
    parser.add_argument("--top-spef-dir", required=True, type=Path)
    parser.add_argument("--func-sdc", required=True, type=Path)
    parser.add_argument("--shift-sdc", required=True, type=Path)
    parser.add_argument("--clock-gate-liberty-dir", required=True, type=Path)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--threads", required=True, type=int)
    parser.add_argument("--parallel", type=int, default=2, help="modes and corners timed at once")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--tolerance-ps", required=True, type=float,
                        help="most that the view may read above flat timing")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "table.txt").unlink(missing_ok=True)

    inputs = [arguments.tile_netlist, arguments.top_netlist, arguments.func_sdc, arguments.shift_sdc]
    for corner, rc in CORNERS:
        inputs += [arguments.tile_views / f"pcf_tile_{corner}.lib", arguments.tile_spef_dir / f"{rc}.spef",
                   arguments.top_spef_dir / f"{rc}.spef"]
        if arguments.shift_views:
            inputs.append(tile_view(arguments, "shift", corner))
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        raise CheckError(f"missing: {', '.join(missing)}")

    jobs = [(mode, corner, rc) for mode in MODES for corner, rc in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        futures = {(mode, corner): pool.submit(time_one, arguments, mode, corner, rc) for mode, corner, rc in jobs}
        results = {key: future.result() for key, future in futures.items()}

    titles = ["mode", "ports", "way", "check", "corner", "view ps", "flat ps", "view - flat ps"]
    rows = []
    ends = []
    failures = []
    for mode in MODES:
        for group, direction in GROUPS:
            timed = False
            for corner, _ in CORNERS:
                for check in CHECKS:
                    view = results[(mode, corner)][0][(group, direction, check)]
                    flat = results[(mode, corner)][1][(group, direction, check)]
                    label = f"{mode} {group} {WAYS[direction]}, {CHECKS[check]} at {corner}"
                    if view is None and flat is None:
                        rows.append([mode, group, WAYS[direction], CHECKS[check], corner, "none", "none", "-"])
                        continue
                    if view is None or flat is None:
                        failures.append(f"{label}: only {'flat timing' if view is None else 'the view'} finds a path")
                        rows.append([mode, group, WAYS[direction], CHECKS[check], corner,
                                     "none" if view is None else f"{view[0]:.1f}",
                                     "none" if flat is None else f"{flat[0]:.1f}", "-"])
                        continue
                    timed = True
                    difference = view[0] - flat[0]
                    rows.append([mode, group, WAYS[direction], CHECKS[check], corner, f"{view[0]:.1f}", f"{flat[0]:.1f}",
                                 f"{difference:+.1f}"])
                    ends.append(f"{label}: view {view[1]} -> {view[2]}; flat {flat[1]} -> {flat[2]}")
                    if difference > arguments.tolerance_ps:
                        failures.append(f"{label}: the view reads {difference:.1f} ps above flat timing")
            if mode == "func" and not timed:
                failures.append(f"no timed path {WAYS[direction]} through the {group} ports in the functional mode")
    widths = [max(len(titles[column]), *(len(row[column]) for row in rows)) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""] + ends
    if arguments.shift_views:
        lines += ["", f"shift mode timed with the tile's shift views in {arguments.shift_views}"]
    (out / "table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"tile-model: {line}" for line in lines))

    if failures:
        raise CheckError(f"{len(failures)} of {len(rows)} rows: " + "; ".join(failures))
    print(f"tile-model: PASS: {len(rows)} rows, the view within {arguments.tolerance_ps} ps of flat timing or below it")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"tile-model: FAIL: {error}")
        sys.exit(1)
