#!/usr/bin/env python3
"""Writes a copy of a block's Liberty timing view made optimistic, to try the check of
the view against flat timing: every setup and hold constraint and every clock-to-output
delay is made PS picoseconds smaller. Setup into the block and out of it, and hold into
it, then read PS more slack than the block gives.
"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"),
          "hold_rising": ("rise_constraint", "fall_constraint"),
          "rising_edge": ("cell_rise", "cell_fall")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--ps", type=float, required=True)
    parser.add_argument("source", type=Path)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    text = arguments.source.read_text()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"optimistic-view: FAIL: {arguments.source} is not in picoseconds")

    out = []
    changed = {kind: 0 for kind in TABLES}
    depth = 0
    timing_depth = table_depth = None
    kind = None
    in_values = False
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if re.match(r"timing\s*\(\s*\)", stripped):
            timing_depth, kind = depth, None
        elif timing_depth is not None and (match := re.match(r"timing_type\s*:\s*(\w+)", stripped)):
            kind = match.group(1)
        elif (timing_depth is not None and kind in TABLES
              and re.match(rf"({'|'.join(TABLES[kind])})\s*\(", stripped)):
            table_depth = depth
            changed[kind] += 1
        if table_depth is not None and (in_values or stripped.startswith("values")):
            in_values = not stripped.endswith(");")
            head, _, rest = line.partition("(") if stripped.startswith("values") else ("", "", line)
            rest = NUMBER.sub(lambda number: f"{float(number.group()) - arguments.ps:g}", rest)
            line = f"{head}({rest}" if head else rest
        depth += line.count("{") - line.count("}")
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, kind = None, None
        out.append(line)

    if not all(changed.values()):
        sys.exit(f"optimistic-view: FAIL: {arguments.source} has no table of {[k for k, v in changed.items() if not v]}")
    arguments.out.write_text("".join(out))
    print(f"optimistic-view: {arguments.out}: {arguments.ps:g} ps off " +
          ", ".join(f"{count} {kind} tables" for kind, count in changed.items()))


if __name__ == "__main__":
    main()
