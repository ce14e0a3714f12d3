#!/usr/bin/env python3

import argparse
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot  # noqa: E402
import numpy  # noqa: E402

sys.path.insert(0, str(Path(__file__).parent))
from bump_sources import FIRST, PITCH  # noqa: E402

# each bump lands on M9 over a 16 um square
LANDING = 16.0

# a feed point is the via array where a 0.544 um M7 strap crosses a 0.288 um M6 strap
FEED_SIZE = 0.5

NETS = ("VDD", "VSS")
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


class CheckError(Exception):
    pass


def run(command, log, timeout, environment):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **environment))
        except subprocess.TimeoutExpired:
            raise CheckError(f"{' '.join(command)} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} could not start: {error}")
    if result.returncode != 0:
        errors = [line for line in Path(log).read_text(errors="replace").splitlines() if "ERROR" in line or "Error" in line]
        raise CheckError(f"{command[-1]} exited with {result.returncode}, see {log}" + (f": {errors[-1]}" if errors else ""))
    return Path(log).read_text(errors="replace")


def supply_voltage(liberty):
    try:
        with gzip.open(liberty, "rt") as text:
            for line in text:
                if match := re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line):
                    return float(match[1])
    except OSError as error:
        raise CheckError(f"cannot read the supply from {liberty}: {error}")
    raise CheckError(f"{liberty} names no VDD voltage")


def table_watts(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the power table: {error}")
    if not lines or lines[0] != HEADER:
        raise CheckError(f"{path} has no power table header")
    total = 0.0
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            total += float(fields[5])
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line: {line}")
    return total


def die_size(layout):
    with open(layout) as text:
        for line in text:
            if match := re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match[1])
            elif match := re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
                return (int(match[3]) - int(match[1])) / units, (int(match[4]) - int(match[2])) / units
    raise CheckError(f"{layout} has no DIEAREA")


# bumps at FIRST + PITCH * i each way, VDD where i + j is even, as the package places them
def write_bumps(width, height, supply, folder):
    files = {}
    for net in NETS:
        path = folder / f"bumps_{net}.vsrc"
        lines = []
        for j in range(int(height // PITCH)):
            for i in range(int(width // PITCH)):
                if ((i + j) % 2 == 0) == (net == "VDD"):
                    lines.append(f"{FIRST + PITCH * i:.3f}, {FIRST + PITCH * j:.3f}, {LANDING:.3f}, "
                                 f"{supply if net == 'VDD' else 0.0:.4f}")
        if not lines:
            raise CheckError(f"no {net} bump lands on a die of {width} by {height} um")
        path.write_text("\n".join(lines) + "\n")
        files[net] = path
    return files


def read_voltages(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("Instance,Terminal,Layer,X location,Y location,Voltage"):
        raise CheckError(f"{path} is no voltage file")
    for line in lines[1:]:
        fields = line.rsplit(",", 5)
        try:
            rows.append((fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line: {line}")
    if not rows:
        raise CheckError(f"{path} holds no pin voltage")
    return rows


def drop(net, voltage, supply):
    return supply - voltage if net == "VDD" else voltage


# pictures: the worst drop at the supply pins in each square of the grid, coloured from
# none to the limit that applies, with the scale in mV and in percent of the supply
MAP_STEP = {"pcf_top": 1.0, "pcf_tile": 0.5}


def draw_map(path, points, width, height, step, supply, marks, title, caption):
    columns = max(1, int(round(width / step)))
    rows = max(1, int(round(height / step)))
    grid = numpy.full((rows, columns), numpy.nan)
    for x, y, value in points:
        column = min(max(int(x / step), 0), columns - 1)
        row = min(max(int(y / step), 0), rows - 1)
        if numpy.isnan(grid[row, column]) or value > grid[row, column]:
            grid[row, column] = value
    top_mv = max(1e3 * value for value, _ in marks)
    figure_height = 8.0
    figure_width = max(4.4, min(7.0, 0.8 * figure_height * width / height + 2.2))
    figure, axes = pyplot.subplots(figsize=(figure_width, figure_height), dpi=80, layout="constrained")
    colours = matplotlib.colormaps["viridis"].copy()
    colours.set_bad("#d0d0d0")
    colours.set_over("magenta")
    image = axes.imshow(1e3 * grid, origin="lower", extent=(0, width, 0, height), cmap=colours, vmin=0.0,
                        vmax=top_mv, interpolation="nearest")
    axes.set_xlabel("x (um)", fontsize=8)
    axes.set_ylabel("y (um)", fontsize=8)
    axes.tick_params(labelsize=7)
    worst = numpy.nanmax(grid)
    lines = [caption, f"worst {1e3 * worst:.2f} mV ({100 * worst / supply:.2f}%); magenta: above the scale; red: "
             + ", ".join(f"{label} ({1e3 * value:.1f} mV)" for value, label in marks)]
    wrapped = [piece for line in lines for piece in textwrap.wrap(line, int(15 * figure_width))]
    figure.suptitle("\n".join([title] + wrapped), x=0.02, ha="left", fontsize=7)
    bar = figure.colorbar(image, ax=axes, fraction=0.08, pad=0.02, extend="max")
    bar.set_label("drop (mV)", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    percent = bar.ax.secondary_yaxis("left", functions=(lambda mv: mv / (10 * supply), lambda pct: pct * 10 * supply))
    percent.set_ylabel(f"% of {supply} V", fontsize=8)
    percent.tick_params(labelsize=7)
    for value, _ in marks:
        bar.ax.axhline(1e3 * value, color="red", linewidth=1.5)
    figure.savefig(path, dpi=80)
    pyplot.close(figure)
    return worst


def draw_copies(path, copies, order, supply, limit_pct, title, caption):
    figure, axes = pyplot.subplots(figsize=(7.0, 3.6), dpi=80, layout="constrained")
    positions = numpy.arange(len(order))
    for offset, net, shades in ((-0.2, "VDD", ("#1f4e79", "#7fb2e5")), (0.2, "VSS", ("#7a3b00", "#f0a860"))):
        pins = numpy.array([1e3 * copies[name][net][0] for name in order])
        own = numpy.array([1e3 * copies[name][net][1] for name in order])
        axes.bar(positions + offset, pins, 0.38, color=shades[0], label=f"{net}: top's drop at the pins")
        axes.bar(positions + offset, own, 0.38, bottom=pins, color=shades[1], label=f"{net}: tile's own drop")
    limit_mv = limit_pct * 10 * supply
    axes.axhline(limit_mv, color="red", linewidth=1.2)
    axes.text(len(order) - 0.5, limit_mv, f"limit {limit_pct:g}% ({limit_mv:.1f} mV)", color="red", fontsize=7,
              ha="right", va="bottom")
    axes.set_xticks(positions, order, fontsize=7)
    axes.set_ylabel("drop (mV)", fontsize=8)
    axes.set_ylim(0, 1.12 * limit_mv)
    axes.tick_params(labelsize=7)
    percent = axes.secondary_yaxis("right", functions=(lambda mv: mv / (10 * supply), lambda pct: pct * 10 * supply))
    percent.set_ylabel(f"% of {supply} V", fontsize=8)
    percent.tick_params(labelsize=7)
    axes.legend(fontsize=6, loc="upper left", ncols=2)
    axes.set_title(f"{title}\n{caption}", fontsize=7, loc="left")
    figure.savefig(path, dpi=80)
    pyplot.close(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-layout", required=True, type=Path)
    parser.add_argument("--tile-layout", required=True, type=Path)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--macro-lefs", required=True)
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--limits", required=True, type=Path, help="the top's limits, with the SRAMs' stated power")
    parser.add_argument("--tile-limits", required=True, type=Path, help="the tile's limits, with its share of the drop")
    parser.add_argument("--top-power", required=True, type=Path, help="sign-off power table of the top")
    parser.add_argument("--tile-power", required=True, type=Path, help="sign-off power table of the tile")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--supply-liberty", required=True, help="Liberty of the power corner, for its supply")
    parser.add_argument("--scale", type=float, required=True, help="load over the workload's power")
    parser.add_argument("--limit-pct", type=float, required=True, help="highest drop per rail, % of the supply")
    parser.add_argument("--activity", type=float, required=True, help="input toggle rate of the stand-in power")
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--pictures", required=True, help="path prefix of the pictures")
    parser.add_argument("--run", required=True, help="the sign-off runs that the power tables come from")
    parser.add_argument("--commit", required=True, help="the commit of those runs' layouts")
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    openroad = shlex.split(arguments.openroad)

    for path in (arguments.top_layout, arguments.tile_layout, Path(arguments.tile_lef)):
        if not path.exists():
            raise CheckError(f"no {path}")

    # every session reads the same copies, whatever the flow writes meanwhile
    layouts = {"pcf_tile": out / "layout_pcf_tile.def", "pcf_top": out / "layout_pcf_top.def"}
    layouts["pcf_tile"].write_bytes(arguments.tile_layout.read_bytes())
    layouts["pcf_top"].write_bytes(arguments.top_layout.read_bytes())
    supply = supply_voltage(arguments.supply_liberty)
    macro_lefs = " ".join(arguments.macro_lefs.split() + [arguments.tile_lef])

    # Power tables: the sign-off runs' own, taken with the run's verdict on its bench and
    # power before a new run empties its folder, else a stand-in that can never pass.
    tables = {}
    estimated = []
    doubts = []
    for level, given, sdc, lefs, libs in (("pcf_tile", arguments.tile_power, arguments.tile_sdc, "", ""),
                                          ("pcf_top", arguments.top_power, arguments.top_sdc, macro_lefs,
                                           arguments.macro_libs)):
        if given.exists():
            tables[level] = out / f"power_{level}.tsv"
            report = given.parent.parent / "report.json"
            try:
                tables[level].write_bytes(given.read_bytes())
                checks = json.loads(report.read_text())["checks"]
                states = {name: checks.get(name, {}).get("status", "missing") for name in ("bench", "power")}
            except (OSError, ValueError, KeyError, AttributeError) as error:
                states = {"report": f"unreadable ({error})"}
            if any(state != "pass" for state in states.values()):
                doubts.append(f"{level}'s sign-off run gives " + ", ".join(f"{name} {state}" for name, state in states.items()))
            print(f"ir: {level} power from {given}, " + ", ".join(f"{name} {state}" for name, state in states.items()))
            continue
        estimated.append(level)
        tables[level] = out / f"estimate_{level}.tsv"
        layout = layouts[level]
        print(f"ir: no sign-off power table {given}, so {level} runs on a stand-in at an input activity of {arguments.activity}")
        run(openroad + ["scripts/ir_power_estimate.tcl"], out / f"estimate_{level}.log", 3600,
            {"LAYOUT_DEF": str(layout), "MACRO_LEFS": lefs, "MACRO_LIBS": libs, "SDC": sdc,
             "THREADS": arguments.threads, "ACTIVITY": str(arguments.activity), "TABLE": str(tables[level])})
    tile_watts = table_watts(tables["pcf_tile"])
    try:
        stated = tomllib.loads(arguments.limits.read_text())["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"no SRAM power in {arguments.limits}: {error}")
    macro_watts = " ".join(f"{name} {float(mw) / 1e3}" for name, mw in stated.items())

    # each level's share of the drop, stated at workload power
    shares = {}
    for level, path in (("pcf_top", arguments.limits), ("pcf_tile", arguments.tile_limits)):
        try:
            shares[level] = float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"no drop limit in {path}: {error}")

    # the top from the bumps, then each tile copy from where the top feeds it
    die_width, die_height = die_size(layouts["pcf_top"])
    bumps = write_bumps(die_width, die_height, supply, out)
    log = run(openroad + ["scripts/ir_top.tcl"], out / "top.log", 3600,
              {"LAYOUT_DEF": str(layouts["pcf_top"]), "MACRO_LEFS": macro_lefs, "TABLE": str(tables["pcf_top"]),
               "TILE_WATTS": str(tile_watts), "MACRO_WATTS": macro_watts, "SCALE": str(arguments.scale),
               "SUPPLY": str(supply), "VSRC_VDD": str(bumps["VDD"]), "VSRC_VSS": str(bumps["VSS"]),
               "OUT_DIR": str(out)})
    if not (match := re.search(r"^IR_TOP power (\S+) instances (\d+) tiles (\d+)$", log, re.M)):
        raise CheckError(f"the top's analysis gave no power, see {out / 'top.log'}")
    top_watts = float(match[1])
    copies = {}
    for name, net, orient, count, x0, y0, width, height in re.findall(
            r"^IR_FEEDS (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$", log, re.M):
        copies.setdefault(name, {"orient": orient, "origin": (float(x0), float(y0)), "size": (float(width), float(height)),
                                 "feeds": {}})["feeds"][net] = int(count)
    if len(copies) != 8 or any(len(copy["feeds"]) != 2 for copy in copies.values()):
        raise CheckError(f"the top's analysis found {len(copies)} tile copies with feed points on both rails, not 8")
    if sorted(re.findall(r"^IR_DONE (\S+)$", log, re.M)) != sorted(NETS):
        raise CheckError(f"the top's analysis did not finish both rails, see {out / 'top.log'}")

    log = run(openroad + ["scripts/ir_tile.tcl"], out / "tile.log", 3600,
              {"LAYOUT_DEF": str(layouts["pcf_tile"]), "TABLE": str(tables["pcf_tile"]), "SCALE": str(arguments.scale),
               "SUPPLY": str(supply), "FEEDS": str(out / "feeds.txt"), "FEED_SIZE": str(FEED_SIZE),
               "OUT_DIR": str(out)})
    done = set(re.findall(r"^IR_DONE (\S+ \S+) \d+$", log, re.M))
    if done != {f"{name} {net}" for name in copies for net in NETS}:
        raise CheckError(f"the tile's analysis did not finish every copy and rail, see {out / 'tile.log'}")

    # drop by copy and rail: the top's at the copy's pins plus the tile's own from there
    limit = arguments.limit_pct / 100 * supply
    rows = []
    failures = []
    points = {net: [] for net in NETS}
    srams = {fields[0] for fields in (line.split("\t") for line in tables["pcf_top"].read_text().splitlines()[1:])
             if fields[1] in stated}
    top_own = {"top cells": {}, "top SRAMs": {}}
    for net in NETS:
        voltages = read_voltages(out / f"top_{net}.csv")
        at_pins = {name: drop(net, voltage, supply) for name, _, _, voltage in voltages if name in copies}
        if at_pins.keys() != copies.keys():
            raise CheckError(f"the top's voltages on {net} miss tile copies")
        for name, x, y, voltage in voltages:
            if name in copies:
                continue
            value = drop(net, voltage, supply)
            group = "top SRAMs" if name.replace("\\", "") in srams else "top cells"
            top_own[group][net] = max(top_own[group].get(net, 0.0), value)
            points[net].append((x, y, value))
        if len(top_own["top SRAMs"]) != NETS.index(net) + 1:
            raise CheckError(f"the top's voltages on {net} name none of the SRAMs of the power table")
        for name, copy in copies.items():
            tile = [(x, y, drop(net, voltage, supply)) for _, x, y, voltage in read_voltages(out / f"tile_{name}_{net}.csv")]
            own = max(value for _, _, value in tile)
            copy[net] = (at_pins[name], own)
            copy.setdefault("own_points", {})[net] = tile
            x0, y0 = copy["origin"]
            width = copy["size"][0]
            for x, y, value in tile:
                die_x = x0 + x if copy["orient"] == "R0" else x0 + width - x
                points[net].append((die_x, y0 + y, at_pins[name] + value))
    for name in sorted(copies, key=lambda name: (copies[name]["origin"][1], copies[name]["origin"][0])):
        copy = copies[name]
        cells = [name, copy["orient"], f"{copy['feeds']['VDD']}/{copy['feeds']['VSS']}"]
        for net in NETS:
            at_pins, own = copy[net]
            total = at_pins + own
            cells += [f"{1e3 * at_pins:.2f}", f"{1e3 * own:.2f}", f"{1e3 * total:.2f}", f"{100 * total / supply:.2f}"]
            if total > limit:
                failures.append(f"{name} {net} at {100 * total / supply:.2f}%")
        rows.append(cells)
    for group, worst in top_own.items():
        cells = [group, "", ""]
        for net in NETS:
            cells += ["", "", f"{1e3 * worst[net]:.2f}", f"{100 * worst[net] / supply:.2f}"]
            if worst[net] > limit:
                failures.append(f"{group} {net} at {100 * worst[net] / supply:.2f}%")
        rows.append(cells)

    # table and pictures
    if not estimated:
        source = "the sign-off power tables"
    elif len(estimated) == len(tables):
        source = f"a stand-in power at an input activity of {arguments.activity}, not the workload"
    else:
        source = (f"the sign-off power, with a stand-in at an input activity of {arguments.activity} "
                  f"for {' and '.join(estimated)}")
    titles = ["copy", "orient", "feeds", "VDD pins mV", "VDD own mV", "VDD mV", "VDD %",
              "VSS pins mV", "VSS own mV", "VSS mV", "VSS %"]
    widths = [max(len(titles[column]), *(len(row[column]) for row in rows)) for column in range(len(titles))]
    lines = [
        "# written by scripts/ir_copies.py (make check-ir); do not edit",
        f"# power of the sign-off runs {arguments.run}, layouts of {arguments.commit}",
        f"# static drop at {arguments.scale} times {source}, against {arguments.limit_pct}% of {supply} V per rail",
        f"# top {arguments.top_layout} ({1e3 * top_watts:.2f} mW analysed, bumps on a {PITCH:.0f} um checkerboard)",
        f"# tile {arguments.tile_layout} ({1e3 * arguments.scale * tile_watts:.2f} mW analysed per copy)",
        *(f"# caution: {doubt}" for doubt in doubts),
        "# pins: the top's drop at the copy's supply pins; own: the tile's drop from the feed points that its",
        "# position and orientation give; feeds: VDD/VSS vias from the top's M7 straps onto the copy;",
        "# top cells and top SRAMs: the worst of the top's own standard cells and SRAMs at their supply pins",
        "",
        "  ".join(title.rjust(width) for title, width in zip(titles, widths)),
    ]
    lines += ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    arguments.table.write_text("\n".join(lines) + "\n")
    print("\n".join(f"ir: {line}" for line in lines[lines.index("") + 1:]))

    # The shares are stated at workload power, and the drop is linear in the load.
    top_share = shares["pcf_top"] * arguments.scale
    tile_share = shares["pcf_tile"] * arguments.scale
    label = f"power of {arguments.run}, layouts of {arguments.commit}; drawn by scripts/ir_copies.py (make check-ir)"
    pictures = []
    for net in NETS:
        path = Path(f"{arguments.pictures}{net}.png")
        worst = draw_map(path, points[net], die_width, die_height, MAP_STEP["pcf_top"], supply,
                         [(limit, f"limit {arguments.limit_pct:g}%"),
                          (top_share / 100 * supply, f"top's share {top_share:g}%")],
                         f"pcf_top {net}: static drop at {arguments.scale:g} x peak power",
                         f"{label}; tile copies: top's drop at their pins plus their own; grey: no cell")
        pictures.append(f"{path} (top, worst {1e3 * worst:.2f} mV)")

        name = max(copies, key=lambda name: copies[name][net][1])
        path = Path(f"{arguments.pictures}tile-{net}.png")
        worst = draw_map(path, copies[name]["own_points"][net], *copies[name]["size"], MAP_STEP["pcf_tile"], supply,
                         [(tile_share / 100 * supply, f"tile's share {tile_share:g}%")],
                         f"pcf_tile {net}: own drop at {arguments.scale:g} x peak, {name}",
                         f"{label}; fed where the top's M7 straps land on {name} ({copies[name]['orient']}), "
                         f"in the tile's own coordinates; grey: no cell")
        pictures.append(f"{path} (tile's own drop in {name}, worst {1e3 * worst:.2f} mV)")

    order = sorted(copies, key=lambda name: (copies[name]["origin"][0], copies[name]["origin"][1]))
    path = Path(f"{arguments.pictures}copies.png")
    draw_copies(path, copies, order, supply, arguments.limit_pct,
                f"Tile copies: static drop at {arguments.scale:g} x peak power", label)
    pictures.append(f"{path} (each copy's drop, from the table)")
    with arguments.table.open("a") as table:
        table.write("\n# pictures, coloured from no drop to the limit that applies, with the shares at "
                    f"{arguments.scale:g} times workload power marked:\n" + "".join(f"#   {line}\n" for line in pictures))
    print(f"ir: table {arguments.table}, pictures " + ", ".join(pictures))

    if failures:
        raise CheckError(f"above {arguments.limit_pct}%: {', '.join(failures)}")
    if estimated:
        raise CheckError(f"no sign-off power table for {' and '.join(estimated)}; the figures rest on a stand-in power")
    if doubts:
        raise CheckError(f"the power tables do not rest on a passing workload: {'; '.join(doubts)}")
    print("ir: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"ir: FAIL: {error}")
        sys.exit(1)
