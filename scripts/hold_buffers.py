#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

HOLD_BUFFER = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(L|R|SL)$")
LOCKUP = re.compile(r"^DLL\w*_ASAP7_75t_(L|R|SL)$")
CLASSES = ("scan", "functional", "shared", "port")


class CheckError(Exception):
    pass


# pin directions of every cell, from the LEFs
def read_directions(paths):
    directions = {}
    for path in paths:
        if not path.exists():
            raise CheckError(f"no LEF {path}")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not directions:
        raise CheckError("the LEFs give no pin directions")
    return directions


# components and the connections of each net, from the DEF
def read_layout(path):
    if not path.exists():
        raise CheckError(f"no layout {path}")
    masters = {}
    nets = {}
    section = None
    net = None
    collecting = False
    declared = {}
    with path.open() as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"{path}:{number}: unparsed component: {line.strip()}")
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    collecting = True
                    line = " ".join(words[2:])
                if net is None:
                    raise CheckError(f"{path}:{number}: connection outside a net: {line.strip()}")
                if collecting:
                    part = re.split(r"(?:^|\s)[+;]", line, maxsplit=1)
                    nets[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part[0])
                    if len(part) > 1:
                        collecting = False
    for name, items in (("COMPONENTS", masters), ("NETS", nets)):
        if name not in declared:
            raise CheckError(f"{path} has no {name} section")
        if declared[name] != len(items):
            raise CheckError(f"{path} declares {declared[name]} {name.lower()} and lists {len(items)}")
    return masters, nets


class Layout:
    def __init__(self, masters, nets, directions, blocks, output_ports):
        self.masters = masters
        self.directions = directions
        self.blocks = blocks
        self.output_ports = output_ports
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                kind = self.direction(inst, pin)
                if kind == "OUTPUT" or (inst == "PIN" and kind == "INPUT"):
                    self.drivers.setdefault(net, []).append((inst, pin))
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    # the level's input ports drive their nets, and its output ports load them
    def direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT" if pin not in self.output_ports else "OUTPUT_PORT"
        master = self.masters.get(inst)
        if master is None:
            raise CheckError(f"net pin {inst}/{pin} names no component")
        if (master, pin) not in self.directions:
            raise CheckError(f"{master} has no pin {pin} in the LEFs")
        return self.directions[(master, pin)]

    def is_repeater(self, inst):
        return inst != "PIN" and bool(REPEATER.match(self.masters[inst]))

    # the pins past any repeaters that a repeater's output reaches
    def sinks(self, inst):
        found = []
        open_nets = [self.net_of.get((inst, "Y"))]
        seen = set()
        while open_nets:
            net = open_nets.pop()
            if net is None:
                raise CheckError(f"{inst} drives no net")
            if net in seen:
                raise CheckError(f"the repeaters after {inst} form a loop on {net}")
            seen.add(net)
            for load in self.loads.get(net, []):
                if self.is_repeater(load[0]) and load[1] == "A":
                    open_nets.append(self.net_of.get((load[0], "Y")))
                else:
                    found.append(load)
        return found

    # the pin before any repeaters that feeds a repeater
    def source(self, inst):
        for depth in range(1000):
            net = self.net_of.get((inst, "A"))
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"the input of {inst} has {len(drivers)} drivers")
            driver = drivers[0]
            if not self.is_repeater(driver[0]):
                return driver
            inst = driver[0]
        raise CheckError(f"the repeaters before {inst} form a loop")

    def on_block(self, pin):
        return pin[0] != "PIN" and self.masters[pin[0]] in self.blocks

    def is_scan_load(self, pin):
        inst, name = pin
        if inst == "PIN":
            return name.startswith("scan_out")
        master = self.masters[inst]
        return (SCAN_FLOP.match(master) and name == "SI") or (LOCKUP.match(master) and name == "D")


# Each hold buffer is judged by the pins that its chain of repeaters ends on, and by the
# pin that feeds it. A hold buffer on a net into or out of a hardened block's pin is a
# port buffer, one whose loads are all scan inputs (SI, a lockup latch's D or a scan
# output port) a scan buffer, and one whose loads hold none a functional buffer. One that delays a scan input and functional loads
# together, where the repair buffered a whole net, is shared.
def classify(layout, inst):
    sinks = layout.sinks(inst)
    if not sinks:
        raise CheckError(f"{inst} reaches no load")
    source = layout.source(inst)
    if layout.on_block(source) or any(layout.on_block(pin) for pin in sinks):
        return "port"
    scan = [layout.is_scan_load(pin) for pin in sinks]
    if all(scan):
        return "scan"
    if not any(scan):
        return "functional"
    return "shared"


# the level's output ports, from the DEF's PINS section
def read_output_ports(path):
    ports = []
    section = False
    name = None
    for line in path.open():
        words = line.split()
        if not words:
            continue
        if words[0] == "PINS":
            section = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif section:
            if words[0] == "-":
                name = words[1]
            if "DIRECTION" in words and name:
                if words[words.index("DIRECTION") + 1] == "OUTPUT":
                    ports.append(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, type=Path, help="a level's DEF")
    parser.add_argument("--lefs", required=True, nargs="+", type=Path, help="technology, cell, macro and block LEFs")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of hardened blocks")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lefs)
    masters, nets = read_layout(arguments.layout)
    for block in arguments.blocks:
        if block not in masters.values():
            raise CheckError(f"no instance of the block {block} in {arguments.layout}")
    layout = Layout(masters, nets, directions, set(arguments.blocks), set(read_output_ports(arguments.layout)))

    counts = Counter()
    cells = Counter()
    for inst, master in masters.items():
        if not HOLD_BUFFER.match(inst):
            continue
        if not REPEATER.match(master):
            raise CheckError(f"{inst} is a {master}, not a buffer or delay cell")
        counts[classify(layout, inst)] += 1
        cells[master] += 1
    instances = sum(1 for master in masters.values() if not re.match(r"^(TAPCELL|FILLER|DECAP)", master))
    print(f"hold: {arguments.layout}: {sum(counts.values())} hold buffers of {instances} instances")
    for kind in CLASSES:
        print(f"hold: {kind:10} {counts[kind]:7}")
    for master, count in sorted(cells.items()):
        print(f"hold: cell {master} {count}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"hold: FAIL: {error}")
        sys.exit(1)
