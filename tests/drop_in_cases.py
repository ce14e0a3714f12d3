#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

CASES = Path(__file__).parent / "cases" / "drop_in"
CHECK = [sys.executable, str(Path(__file__).parent.parent / "scripts" / "check_drop_in.py")]

# macro, pin to move, its pin pitch along the edge (x, y) in um
LEVELS = {"top": ("pcf_top", "s_axis_tdata[100]", (Decimal("0.274"), Decimal(0))),
          "tile": ("pcf_tile", "win_data[141]", (Decimal(0), Decimal("0.292")))}


def run(name, reference, candidate, macro, expect_pass, expect_line, extra=()):
    command = CHECK + ["--reference", str(reference), "--candidate", str(candidate), "--macro", macro, *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    last = output.strip().splitlines()[-1] if output.strip() else ""
    passed = result.returncode == 0 and last == "drop-in: PASS"
    failed = result.returncode != 0 and last == "drop-in: FAIL"
    lines = [line for line in output.splitlines() if expect_line in line]
    good = (passed if expect_pass else failed) and bool(lines)
    shown = lines[0] if lines else last
    print(f"drop-in-cases: {'ok  ' if good else 'FAIL'} {name}: exit {result.returncode}, {shown}")
    return good


def moved_copy(source, out, pin, dx, dy):
    subprocess.run([sys.executable, str(Path(__file__).parent / "moved_pin_lef.py"), "--pin", pin,
                    "--dx", str(dx), "--dy", str(dy), str(source), str(out)], check=True, stdout=subprocess.DEVNULL)
    return out


def edited_copy(source, out, pattern, replacement):
    text, count = re.subn(pattern, replacement, source.read_text(), flags=re.M)
    if not count:
        raise SystemExit(f"drop-in-cases: FAIL: {source} has no line matching {pattern}")
    out.write_text(text)
    return out


def resized(match):
    return f"SIZE {Decimal(match[1]) + Decimal('0.054')} BY {match[2]} ;"


def level_cases(level, lef, out):
    macro, pin, (dx, dy) = LEVELS[level]
    renamed = f"{pin[:pin.index('[')]}_renamed{pin[pin.index('['):]}"
    quoted = re.escape(pin)
    results = [
        run(f"{level} against itself", lef, lef, macro, True, "0 differ"),
        run(f"{level} with {pin} one pitch away", lef, moved_copy(lef, out / f"{level}_moved.lef", pin, dx, dy),
            macro, False, f"pin {pin}: ports differ"),
        run(f"{level} with {pin} renamed", lef,
            edited_copy(lef, out / f"{level}_renamed.lef", rf"^(\s*(PIN|END)) {quoted}$", rf"\1 {renamed}"),
            macro, False, f"pin {pin} is in the reference only"),
        run(f"{level} one site wider", lef,
            edited_copy(lef, out / f"{level}_resized.lef", r"^\s*SIZE (\S+) BY (\S+) ;$", resized),
            macro, False, "SIZE differs"),
        run(f"{level} with {pin} one pitch away, with a reason", lef, out / f"{level}_moved.lef", macro, True,
            "moved with reason", ["--allow-moved", f"{pin}=tried by the testbench"]),
        run(f"{level} with {pin} three pitches away, with a reason", lef,
            moved_copy(lef, out / f"{level}_moved_far.lef", pin, 3 * dx, 3 * dy), macro, False,
            "edge: order differs", ["--allow-moved", f"{pin}=tried by the testbench"]),
        run(f"{level} against itself, with a reason for an unmoved pin", lef, lef, macro, False,
            "has not moved", ["--allow-moved", f"{pin}=tried by the testbench"]),
    ]
    return results


def small_cases(out):
    small = CASES / "small.lef"
    truncated = out / "small_truncated.lef"
    truncated.write_text("".join(small.read_text().splitlines(keepends=True)[:30]))
    return [
        run("small against itself", small, small, "small", True, "0 differ"),
        run("small, rectangles reordered and written with zeros", small, CASES / "reordered.lef", "small", True,
            "0 differ"),
        run("small with a VDD strap one track away", small,
            moved_copy(small, out / "small_vdd_moved.lef", "VDD", Decimal("0.08"), 0), "small", False,
            "pin VDD: ports differ"),
        run("small with y[0] an inout", small,
            edited_copy(small, out / "small_inout.lef", r"(PIN y\[0\]\n\s*DIRECTION) OUTPUT", r"\1 INOUT"), "small",
            False, "pin y[0]: DIRECTION differs"),
        run("small with its default origin written", small,
            edited_copy(small, out / "small_origin.lef", r"^  CLASS BLOCK ;$", "  CLASS BLOCK ;\n  ORIGIN 0 0 ;"),
            "small", True, "0 differ"),
        run("small with R90 symmetry", small,
            edited_copy(small, out / "small_r90.lef", r"^  SYMMETRY X Y ;$", "  SYMMETRY X Y R90 ;"), "small",
            False, "SYMMETRY differs"),
        run("small, unknown statement in a pin", small, CASES / "unknown_pin_statement.lef", "small", False,
            "unknown statement ANTENNAGATEAREA"),
        run("small, unknown statement in a port", small, CASES / "unknown_port_statement.lef", "small", False,
            "unknown statement POLYGON"),
        run("small without pins", small, CASES / "no_pins.lef", "small", False, "has no pins"),
        run("small, macro not in the file", small, small, "large", False, "holds 0 macros named large"),
        run("small, candidate file missing", small, out / "missing.lef", "small", False, "cannot read"),
        run("small, candidate cut short", small, truncated, "small", False, "file ends inside the macro"),
        run("small, moved pin without a reason", small, small, "small", False, "gives no pin or no reason",
            ["--allow-moved", "a[0]="]),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-lef", type=Path)
    parser.add_argument("--tile-lef", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    results = small_cases(arguments.out)
    for level, lef in (("top", arguments.top_lef), ("tile", arguments.tile_lef)):
        if lef is None:
            print(f"drop-in-cases: {level} cases not run, no --{level}-lef given")
            continue
        if not lef.is_file():
            print(f"drop-in-cases: FAIL: no {lef}")
            return 1
        results += level_cases(level, lef, arguments.out)

    failed = results.count(False)
    print(f"drop-in-cases: {'FAIL' if failed else 'PASS'}: {len(results) - failed} of {len(results)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
