#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)$")
DIRECTIONS = {("INPUT",), ("OUTPUT",), ("OUTPUT", "TRISTATE"), ("INOUT",), ("FEEDTHRU",)}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SHAPES = {"ABUTMENT", "RING", "FEEDTHRU"}
EDGES = ("west", "east", "south", "north")


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        try:
            text = path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in re.findall(r'"[^"]*"|[^\s"]+|"', line):
                if word.startswith("#"):
                    break
                self.words.append((word, number))
        self.index = 0

    def error(self, message):
        line = self.words[min(self.index, len(self.words)) - 1][1] if self.words else 0
        return LefError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.index >= len(self.words):
            raise self.error("file ends inside the macro")
        self.index += 1
        return self.words[self.index - 1][0]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def number(self, word):
        if not NUMBER.match(word):
            raise self.error(f"{word} is not a number")
        return Decimal(word)


def read_macro(path, name):
    reader = Reader(path)
    starts = [i for i in range(len(reader.words) - 1)
              if reader.words[i][0] == "MACRO" and reader.words[i + 1][0] == name]
    if len(starts) != 1:
        raise LefError(f"{path} holds {len(starts)} macros named {name}")
    reader.index = starts[0] + 2
    macro = {"ORIGIN": (Decimal(0), Decimal(0))}
    written = set()
    pins = {}
    while (word := reader.next()) != "END":
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in pins:
                raise reader.error(f"pin {pin_name} is written twice")
            pins[pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            while reader.next() != "END":
                reader.statement()
        elif word == "FOREIGN":
            reader.statement()
        elif word in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY"):
            if word in written:
                raise reader.error(f"{word} is written twice")
            written.add(word)
            values = reader.statement()
            text = " ".join(values)
            if word == "SIZE":
                if len(values) != 3 or values[1] != "BY":
                    raise reader.error(f"unparsed SIZE {text}")
                macro[word] = (reader.number(values[0]), reader.number(values[2]))
            elif word == "ORIGIN":
                if len(values) != 2:
                    raise reader.error(f"unparsed ORIGIN {text}")
                macro[word] = tuple(reader.number(value) for value in values)
            elif word == "SYMMETRY":
                if not values or not set(values) <= {"X", "Y", "R90"}:
                    raise reader.error(f"unparsed SYMMETRY {text}")
                macro[word] = tuple(sorted(set(values)))
            else:
                if not values:
                    raise reader.error("empty CLASS")
                macro[word] = tuple(values)
        else:
            raise reader.error(f"unknown statement {word} in macro {name}")
    if reader.next() != name:
        raise reader.error(f"macro {name} ends with another name")
    if "SIZE" not in macro:
        raise LefError(f"{path}: macro {name} has no SIZE")
    if not pins:
        raise LefError(f"{path}: macro {name} has no pins")
    return macro, pins


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while (word := reader.next()) != "END":
        if word == "PORT":
            pin["ports"].append(read_port(reader, name))
        elif word in ("DIRECTION", "USE", "SHAPE"):
            if pin[word] is not None:
                raise reader.error(f"{word} of pin {name} is written twice")
            values = tuple(reader.statement())
            if (word == "DIRECTION" and values not in DIRECTIONS
                    or word == "USE" and (len(values) != 1 or values[0] not in USES)
                    or word == "SHAPE" and (len(values) != 1 or values[0] not in SHAPES)):
                raise reader.error(f"unparsed {word} {' '.join(values)} in pin {name}")
            pin[word] = " ".join(values)
        else:
            raise reader.error(f"unknown statement {word} in pin {name}")
    if reader.next() != name:
        raise reader.error(f"pin {name} ends with another name")
    if not pin["ports"]:
        raise reader.error(f"pin {name} has no port")
    pin["ports"] = tuple(sorted(pin["ports"]))
    return pin


def read_port(reader, name):
    layers = {}
    layer = None
    while (word := reader.next()) != "END":
        values = reader.statement()
        if word == "LAYER":
            if len(values) != 1:
                raise reader.error(f"unparsed LAYER {' '.join(values)} in pin {name}")
            layer = values[0]
            layers.setdefault(layer, [])
        elif word == "RECT":
            if layer is None or len(values) != 4:
                raise reader.error(f"unparsed RECT {' '.join(values)} in pin {name}")
            x1, y1, x2, y2 = (reader.number(value) for value in values)
            layers[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise reader.error(f"unknown statement {word} in a port of pin {name}")
    if not any(layers.values()):
        raise reader.error(f"a port of pin {name} has no rectangle")
    return tuple(sorted((layer, tuple(sorted(rects))) for layer, rects in layers.items() if rects))


def text_of(ports):
    return "; ".join(", ".join(f"{layer} RECT {' '.join(map(str, rect))}" for layer, rects in port for rect in rects)
                     for port in ports)


def count_of(ports):
    return sum(len(rects) for port in ports for _, rects in port)


def edge_order(macro, pins):
    width, height = macro["SIZE"]
    left, bottom = -macro["ORIGIN"][0], -macro["ORIGIN"][1]
    right, top = left + width, bottom + height
    found = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        rects = [rect for port in pin["ports"] for _, layer_rects in port for rect in layer_rects]
        touching = {"west": [r for r in rects if r[0] <= left], "east": [r for r in rects if r[2] >= right],
                    "south": [r for r in rects if r[1] <= bottom], "north": [r for r in rects if r[3] >= top]}
        for edge, edge_rects in touching.items():
            if not edge_rects:
                continue
            low, high = (1, 3) if edge in ("west", "east") else (0, 2)
            position = (min(r[low] for r in edge_rects) + max(r[high] for r in edge_rects)) / 2
            found[edge].append((position, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--candidate", type=Path, required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--allow-moved", action="append", default=[], metavar="PIN=REASON")
    arguments = parser.parse_args()
    print(f"drop-in: {arguments.macro} in {arguments.candidate} against {arguments.reference}")

    differences = []
    allowed = {}
    for entry in arguments.allow_moved:
        pin, _, reason = entry.partition("=")
        if pin and reason.strip():
            allowed[pin] = reason.strip()
        else:
            differences.append(f"--allow-moved {entry} gives no pin or no reason")
    read = []
    for path in (arguments.reference, arguments.candidate):
        try:
            read.append(read_macro(path, arguments.macro))
        except LefError as error:
            print(f"drop-in: {error}")
    if len(read) != 2:
        print("drop-in: FAIL")
        return 1
    (reference, reference_pins), (candidate, candidate_pins) = read

    # macro
    for key in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY"):
        if reference.get(key) != candidate.get(key):
            show = " BY ".join if key == "SIZE" else " ".join
            values = [show(map(str, side[key])) if key in side else "none" for side in (reference, candidate)]
            differences.append(f"{key} differs: reference {values[0]}, candidate {values[1]}")

    # pin names
    for name in sorted(reference_pins.keys() - candidate_pins.keys()):
        differences.append(f"pin {name} is in the reference only")
    for name in sorted(candidate_pins.keys() - reference_pins.keys()):
        differences.append(f"pin {name} is in the candidate only")
    for name in sorted(allowed.keys() - reference_pins.keys()):
        differences.append(f"--allow-moved names {name}, which the reference does not hold")

    # each pin
    common = sorted(reference_pins.keys() & candidate_pins.keys())
    equal = moved = differing = 0
    for name in common:
        old, new = reference_pins[name], candidate_pins[name]
        problems = [f"pin {name}: {key} differs: reference {old[key]}, candidate {new[key]}"
                    for key in ("DIRECTION", "USE", "SHAPE") if old[key] != new[key]]
        if old["ports"] != new["ports"]:
            shapes = f"reference {text_of(old['ports'])}, candidate {text_of(new['ports'])}"
            if len(shapes) > 400:
                shapes = f"reference {count_of(old['ports'])} rectangles, candidate {count_of(new['ports'])}"
            if name in allowed:
                moved += 1
                print(f"drop-in: pin {name}: moved with reason: {allowed[name]}: {shapes}")
            else:
                problems.append(f"pin {name}: ports differ: {shapes}")
        elif name in allowed:
            problems.append(f"pin {name}: --allow-moved is given but the pin has not moved")
        differences += problems
        differing += bool(problems)
        equal += old == new

    # order along each edge, moved pins included
    reference_order = edge_order(reference, {name: reference_pins[name] for name in common})
    candidate_order = edge_order(candidate, {name: candidate_pins[name] for name in common})
    for edge in EDGES:
        old, new = reference_order[edge], candidate_order[edge]
        if old == new:
            continue
        first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        differences.append(f"{edge} edge: order differs from place {first + 1} of {len(old)} "
                           f"(reference {' '.join(old[first:first + 3]) or 'none'}, "
                           f"candidate {' '.join(new[first:first + 3]) or 'none'}; "
                           f"{len(new)} pins on the edge in the candidate)")

    for difference in differences:
        print(f"drop-in: {difference}")
    print("drop-in: OBS and FOREIGN not compared")
    edges = ", ".join(f"{edge} {len(reference_order[edge])}" for edge in EDGES if reference_order[edge])
    print(f"drop-in: {len(common)} pins compared, {equal} equal, {moved} moved with reason, {differing} differ; "
          f"along the edges in the reference: {edges}")
    print(f"drop-in: {'FAIL' if differences else 'PASS'}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
