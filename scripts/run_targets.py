#!/usr/bin/env python3
"""Runs make targets in phases and names each that failed.

Each --phase is JOBS:TARGET,TARGET,...; a phase starts once the one before it has ended,
and runs up to JOBS of its targets at once, in the order given. Every target runs, also
after another failed. Each target's output goes to LOG_DIR/TARGET.log; the summary gives
each target's result and time. The exit status is 0 only when every target passed.
"""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run(make, target, log_dir):
    log = log_dir / f"{target}.log"
    start = time.monotonic()
    print(f"run-targets: {target} started, log {log}", flush=True)
    with open(log, "w") as output:
        try:
            status = subprocess.run(make + [target], stdout=output, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            output.write(f"run-targets: make could not start: {error}\n")
            status = 127
    seconds = round(time.monotonic() - start)
    result = "passed" if status == 0 else f"FAILED (exit {status})"
    print(f"run-targets: {target} {result} in {seconds} s", flush=True)
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        print("\n".join(f"  {line}" for line in tail), flush=True)
    return target, status, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--phase", action="append", required=True, help="JOBS:TARGET,TARGET,...")
    parser.add_argument("--log-dir", required=True, type=Path)
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    arguments = parser.parse_args()
    arguments.log_dir.mkdir(parents=True, exist_ok=True)
    make = arguments.make.split() + ["--no-print-directory"]

    phases = []
    for phase in arguments.phase:
        jobs, _, names = phase.partition(":")
        targets = [name for name in names.split(",") if name]
        if not jobs.isdigit() or int(jobs) < 1 or not targets:
            sys.exit(f"run-targets: FAIL: phase '{phase}' is not JOBS:TARGET,...")
        phases.append((int(jobs), targets))

    results = []
    for jobs, targets in phases:
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results += list(pool.map(lambda target: run(make, target, arguments.log_dir), targets))

    lines = [f"{target} {'passed' if status == 0 else 'FAILED'} {seconds} s" for target, status, seconds in results]
    (arguments.log_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    failed = [target for target, status, _ in results if status != 0]
    print("run-targets: summary\n" + "\n".join(f"  {line}" for line in lines))
    if failed:
        print(f"run-targets: FAIL: {len(failed)} of {len(results)} failed: {' '.join(failed)}")
        sys.exit(1)
    print(f"run-targets: PASS: all {len(results)} passed")


if __name__ == "__main__":
    main()
