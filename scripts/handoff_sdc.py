#!/usr/bin/env python3
"""Writes one hand-off SDC file and proves that, read alone, it times the level as the
project's constraints do at the slow and the fast corner, or at the one corner given.

flow/handoff_sdc.tcl runs in OpenSTA in three steps: write (the project's constraints
at both corners, or at the one given, and the file), reference (the project's
constraints at one corner) and check (the written file alone at one corner). The worst
setup and hold slack of each check session must lie within the tolerance of the
reference session at the same corner; else the file is deleted and the step fails.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("slow", "fast")
SLACK = re.compile(r"^SDC_SLACK (reference|check) (slow|fast) setup (-?[0-9.]+) hold (-?[0-9.]+)$", re.M)


class Failure(Exception):
    pass


def session(arguments, step, corner, log):
    environment = dict(os.environ, LEVEL=arguments.level, MODE=arguments.mode, STEP=step, CORNER=corner or "",
                       PROJECT_SDC=str(arguments.project_sdc),
                       NETLIST=str(arguments.netlist), SPEF=str(arguments.spef), SDC=str(arguments.out),
                       THREADS=str(arguments.threads), TILE_VIEWS=str(arguments.tile_views),
                       CLOCK_GATE_LIBERTY_DIR=str(arguments.clock_gate_liberty_dir),
                       WRITE_CORNERS=" ".join(arguments.corners))
    command = shlex.split(arguments.sta) + ["flow/handoff_sdc.tcl"]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{step} {corner or ''} timed out after {arguments.timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise Failure(f"{step} {corner or ''} failed (exit {result.returncode}), see {log}")
    if step == "write":
        if f"SDC_WRITTEN {arguments.out}" not in text or not arguments.out.is_file():
            raise Failure(f"write wrote no {arguments.out}, see {log}")
        return None
    found = [match for match in SLACK.findall(text) if match[0] == step and match[1] == corner]
    if len(found) != 1:
        raise Failure(f"{step} at {corner} reports no single slack line, see {log}")
    return float(found[0][2]), float(found[0][3])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--project-sdc", required=True, type=Path, help="the project's constraints of the mode")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--tile-views", required=True, type=Path)
    parser.add_argument("--clock-gate-liberty-dir", required=True, type=Path)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log-dir", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--given", type=Path, help="check this file in place of writing one (for trying the check)")
    parser.add_argument("--corner", choices=CORNERS, help="write and check the file at this corner alone")
    arguments = parser.parse_args()
    arguments.corners = [arguments.corner] if arguments.corner else list(CORNERS)
    arguments.log_dir.mkdir(parents=True, exist_ok=True)
    name = arguments.out.name
    stem = f"handoff_sdc_{arguments.level}_{arguments.mode}" + (f"_{arguments.corner}" if arguments.corner else "")
    try:
        for path in (arguments.netlist, arguments.spef, arguments.project_sdc):
            if not path.is_file():
                raise Failure(f"missing {path}")
        arguments.out.unlink(missing_ok=True)
        if arguments.given:
            arguments.out.write_bytes(arguments.given.read_bytes())
        else:
            session(arguments, "write", None, arguments.log_dir / f"{stem}_write.log")
        jobs = [(step, corner) for corner in arguments.corners for step in ("reference", "check")]
        with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
            futures = {job: pool.submit(session, arguments, job[0], job[1],
                                        arguments.log_dir / f"{stem}_{job[0]}_{job[1]}.log") for job in jobs}
            results = {job: future.result() for job, future in futures.items()}
        lines = [f"{name}: corner, check, project's constraints ps, written file alone ps, difference ps"]
        misses = []
        for corner in arguments.corners:
            for index, check in enumerate(("setup", "hold")):
                reference = results[("reference", corner)][index]
                alone = results[("check", corner)][index]
                difference = alone - reference
                lines.append(f"{name}: {corner} {check} {reference:.2f} {alone:.2f} {difference:+.2f}")
                if abs(difference) > arguments.tolerance_ps:
                    misses.append(f"{check} at {corner} differs by {difference:+.2f} ps")
        print("\n".join(lines))
        (arguments.log_dir / f"{stem}_compare.txt").write_text("\n".join(lines) + "\n")
        if misses:
            raise Failure("read alone, the file does not time as the project's constraints: " + "; ".join(misses))
    except Failure as failure:
        arguments.out.unlink(missing_ok=True)
        print(f"handoff-sdc: FAIL: {name}: {failure}")
        sys.exit(1)
    print(f"handoff-sdc: {name}: PASS within {arguments.tolerance_ps} ps")


if __name__ == "__main__":
    main()
