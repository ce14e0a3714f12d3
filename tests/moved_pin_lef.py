#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=Decimal, default=Decimal(0))
    parser.add_argument("--dy", type=Decimal, default=Decimal(0))
    parser.add_argument("source", type=Path)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()

    lines = arguments.source.read_text().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif words[:2] == ["END", arguments.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            if len(words) != 6 or words[5] != ";":
                sys.exit(f"moved-pin: FAIL: unparsed line {index + 1}: {line.strip()}")
            x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
            shifted = (x1 + arguments.dx, y1 + arguments.dy, x2 + arguments.dx, y2 + arguments.dy)
            indent = re.match(r"\s*", line).group()
            lines[index] = f"{indent}RECT  {' '.join(map(str, shifted))} ;\n"
            moved += 1
    if not moved:
        sys.exit(f"moved-pin: FAIL: {arguments.source} has no rectangle of pin {arguments.pin}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(lines))
    print(f"moved-pin: {arguments.out}: {moved} rectangles of {arguments.pin} moved by {arguments.dx} {arguments.dy}")


if __name__ == "__main__":
    main()
