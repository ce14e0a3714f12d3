#!/usr/bin/env python3
"""Writes a run-time copy of one of the kit's sequential Liberty files in which the
integrated clock gates (ICG*) pass the clock on their CLK to GCLK arc unconditionally.

The kit conditions that arc with `when : "(ENA) + (!ENA * SE)"`. With the scan enable
or the enable held at 1 by case analysis, as in the shift mode, OpenSTA then passes no
rising edge through the gate, and every register behind it goes unclocked: its paths
are left untimed, and the port budgets' reference register is picked among the other
registers alone. The gate passes the clock whenever ENA or SE is 1, so the condition
carries no timing information, and without it the shift mode times every register.
The timing sessions of the project's checks and of the hand-off read these copies; the
layout flow reads the kit's files.
"""

import argparse
import re
import sys
from pathlib import Path

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?(\w+)"?\s*;')


def convert(lines):
    """Returns the lines without the clock arc's condition and the cells changed."""
    out = []
    changed = set()
    cell = pin = None
    depth = 0
    timing_depth = None
    related = None
    for line in lines:
        if match := CELL.match(line):
            cell, pin = match.group(1), None
        elif match := PIN.match(line):
            pin = match.group(1)
        if TIMING.match(line):
            timing_depth, related = depth, None
        if timing_depth is not None and (match := RELATED.match(line)):
            related = match.group(1)
        keep = True
        if (cell and cell.startswith("ICG") and pin == "GCLK" and timing_depth is not None
                and related == "CLK" and CONDITION.match(line)):
            keep = False
            changed.add(cell)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if keep:
            out.append(line)
    return out, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("source", type=Path, help="the kit's sequential Liberty file")
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    try:
        lines = arguments.source.read_text().splitlines(keepends=True)
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"clock-gate-liberty: FAIL: {arguments.source} can't be read as text: {error}")
    gates = {match.group(1) for line in lines if (match := CELL.match(line)) and match.group(1).startswith("ICG")}
    out, changed = convert(lines)
    if not gates:
        sys.exit(f"clock-gate-liberty: FAIL: {arguments.source} holds no clock gate")
    if changed != gates:
        missing = ", ".join(sorted(gates - changed))
        sys.exit(f"clock-gate-liberty: FAIL: no conditioned CLK to GCLK arc in {missing} of {arguments.source}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(out))
    print(f"clock-gate-liberty: {arguments.out}: {len(changed)} clock gates pass the clock unconditionally")


if __name__ == "__main__":
    main()
