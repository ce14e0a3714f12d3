#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLOCKS = ("clk_core", "clk_lite", "clk_time")
RESETS = ("rst_n", "rst_core_n", "rst_lite_n", "rst_time_n")
HELD_HIGH = ("scan_en", "test_mode")
SCAN_FLOP = re.compile(r"^SDFH")
TAIL = 128
PERIOD_NS = 10


class CheckError(Exception):
    pass


def run(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} could not start: {error}")
    if result.returncode != 0:
        raise CheckError(f"exit status {result.returncode}, see {log}")


def write_netlist(arguments, layout, netlist, macro_lefs):
    environment = dict(os.environ, LAYOUT_DEF=str(layout), NETLIST=str(netlist), MACRO_LEFS=" ".join(macro_lefs))
    command = shlex.split(arguments.openroad) + ["scripts/write_netlist.tcl"]
    try:
        run(command, netlist.with_suffix(".log"), 600, environment)
    except CheckError as error:
        raise CheckError(f"no netlist from {layout}: {error}")
    if not netlist.exists():
        raise CheckError(f"no netlist was written from {layout}")


# modules of a netlist: ports with direction and width, and instance counts by cell
def read_netlist(path):
    modules = {}
    text = path.read_text()
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match[1], match[3]
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                ports[port.strip()] = (direction, width)
        cells = {}
        for cell in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(", body, re.M):
            cells[cell] = cells.get(cell, 0) + 1
        modules[name] = {"ports": ports, "cells": cells}
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


# expected lengths by scan port from the flow's chain report
def read_chains(path):
    if not path.exists():
        raise CheckError(f"no chain report {path}")
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^chain (\d+): (\S+), (\d+) flip-flops, ", line)
        if not match:
            raise CheckError(f"{path}: unparsed line: {line}")
        chains[int(match[1])] = int(match[3])
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


# The kit's behavioural models, renamed for each threshold flavour that the netlists use.
# Their timing checks drive the flip-flops through delayed copies of the pins, so the
# specify blocks go and each copy is tied to its pin, which any simulator takes.
# Flip-flops and latches hand their state on 10 ps after it changes, so that a bit that
# one clock edge launches never reaches a lockup latch or a flip-flop on the same edge,
# however deep the clock tree before each. Clock gates keep no delay.
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*buf)\s*(\(\s*\w+\s*,\s*int_fwire_IQN?\s*\);)", re.M)


def plain_model(text):
    header = re.match(r"^module\s+\w+\s*\(([^)]*)\)", text)
    pins = header[1].replace(" ", "").split(",") if header else []
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", text, flags=re.S | re.M)
    text = SEQUENTIAL_OUTPUT.sub(r"\1 #0.010 \2", text)
    copies = [name for name in re.findall(r"\bdelayed_(\w+)", text) if name in pins]
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(copies))
    return re.sub(r"^endmodule", ties + "endmodule", text, flags=re.M)


def write_cell_models(kit_dir, cells, path):
    blocks = {}
    primitives = []
    for source in sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")) + [Path(kit_dir) / "empty.v"]:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            if match[1] not in [name for name, _ in primitives]:
                primitives.append((match[1], match[0]))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            blocks.setdefault(match[1], match[0])
    models = ["`timescale 1ns/1ps"]
    models += [body for _, body in primitives]
    for cell in sorted(cells):
        flavour = re.match(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$", cell)
        if not flavour:
            continue
        kit_name = f"{flavour[1]}_ASAP7_75t_R"
        if kit_name not in blocks:
            raise CheckError(f"the kit has no model of {cell}")
        models.append(re.sub(rf"^module\s+{kit_name}\b", f"module {cell}", plain_model(blocks[kit_name]), flags=re.M))
    path.write_text("\n\n".join(models) + "\n")


def write_bench(top, ports, chains, path):
    scan_width = int(re.match(r"\[(\d+):0\]", ports["scan_in"][1])[1]) + 1
    order = sorted(chains)
    cycles = max(chains.values()) + TAIL
    connections = []
    for name, (direction, width) in ports.items():
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in RESETS or name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            raise CheckError(f"port {name} of {top} is {direction}, which the bench does not drive")
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {len(order)};
  localparam int CYCLES = {cycles};
  localparam int PORT [CHAINS] = '{{{", ".join(str(port) for port in order)}}};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(chains[port]) for port in order)}}};

  logic clock = 1'b1;
  logic [{scan_width - 1}:0] scan_in = 'x;
  wire [{scan_width - 1}:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int first_known [CHAINS];
  int matched [CHAINS];
  int wrong [CHAINS];
  int failures = 0;

  {top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  always #{PERIOD_NS / 2} clock = ~clock;

  initial begin
    logic [31:0] state;
    logic value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (PORT[chain] * 32'h85ebca6b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      first_known[chain] = -1;
    end

    // The flip-flops start unknown, so each output stays unknown until the first
    // pattern bit has passed every flip-flop of its chain.
    @(negedge clock);
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[PORT[chain]] = pattern[chain][edge_count - 1];
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = scan_out[PORT[chain]];
        if (first_known[chain] < 0 && !$isunknown(value))
          first_known[chain] = edge_count;
        if (edge_count >= LENGTH[chain]) begin
          if (value === (pattern[chain][edge_count - LENGTH[chain]] ^ LENGTH[chain][0]))
            matched[chain]++;
          else
            wrong[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d first_known %0d matched %0d wrong %0d inverted %0d",
               PORT[chain], LENGTH[chain], first_known[chain], matched[chain], wrong[chain], LENGTH[chain][0]);
      if (first_known[chain] != LENGTH[chain] || wrong[chain] != 0 || matched[chain] < {TAIL})
        failures++;
    end
    if (failures != 0) begin
      $display("SCAN FAIL %0d chains", failures);
      $error("scan shift: %0d chains missed", failures);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
"""
    path.write_text(bench)
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="pcf_tile or pcf_top")
    parser.add_argument("--layout", required=True, type=Path, help="the level's placed or final DEF")
    parser.add_argument("--chains", required=True, type=Path, help="the level's chain report")
    parser.add_argument("--tile-layout", type=Path, help="the tile's DEF, simulated inside the top")
    parser.add_argument("--tile-chains", type=Path, help="the tile's chain report")
    parser.add_argument("--tile-lef", default="", help="the tile's LEF, for the top's layout")
    parser.add_argument("--macro-lefs", default="", help="SRAM LEFs, for the top's layout")
    parser.add_argument("--macro-models", default="", help="SRAM simulation models")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--openroad", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--simulate", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # netlists
    netlists = []
    if arguments.top == "pcf_top":
        if not arguments.tile_layout or not arguments.tile_chains:
            raise CheckError("the top needs the tile's layout and chain report")
        tile_netlist = arguments.out / "pcf_tile.v"
        write_netlist(arguments, arguments.tile_layout, tile_netlist, [])
        netlists.append(tile_netlist)
        macro_lefs = arguments.macro_lefs.split() + [arguments.tile_lef]
    else:
        macro_lefs = []
    netlist = arguments.out / f"{arguments.top}.v"
    write_netlist(arguments, arguments.layout, netlist, macro_lefs)
    netlists.insert(0, netlist)
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        raise CheckError(f"{netlist} has no module {arguments.top}")

    # expected chains: the top's own from its report, each tile chain at 4t to 4t + 3
    chains = read_chains(arguments.chains)
    scan_flops = {name: sum(count for cell, count in module["cells"].items() if SCAN_FLOP.match(cell))
                  for name, module in modules.items()}
    own = sum(chains.values())
    if own != scan_flops[arguments.top]:
        raise CheckError(f"the chain report lists {own} flip-flops, {arguments.top} has {scan_flops[arguments.top]} scan flip-flops")
    if arguments.top == "pcf_top":
        tile_chains = read_chains(arguments.tile_chains)
        if sum(tile_chains.values()) != scan_flops["pcf_tile"]:
            raise CheckError(f"the tile's chain report lists {sum(tile_chains.values())} flip-flops, "
                             f"pcf_tile has {scan_flops['pcf_tile']} scan flip-flops")
        tiles = modules[arguments.top]["cells"].get("pcf_tile", 0)
        per_tile = len(tile_chains)
        for tile in range(tiles):
            for chain, length in tile_chains.items():
                port = tile * per_tile + chain
                if port in chains:
                    raise CheckError(f"scan port {port} is both a tile chain and one of the top's own")
                chains[port] = length
    width = re.match(r"\[(\d+):0\]", modules[arguments.top]["ports"].get("scan_out", ("", "[-1:0]"))[1])
    ports = set(range(int(width[1]) + 1)) if width else set()
    if not ports or set(chains) != ports:
        raise CheckError(f"the chains run on scan ports {sorted(chains)}, {arguments.top} has {len(ports)} scan outputs")
    print(f"scan: {arguments.top}, {len(chains)} chains of {min(chains.values())} to {max(chains.values())} flip-flops")

    # models and bench
    cells = set()
    for module in modules.values():
        cells.update(module["cells"])
    cell_models = arguments.out / "cells.v"
    write_cell_models(arguments.kit_models, cells, cell_models)
    bench = arguments.out / "scan_shift_tb.sv"
    cycles = write_bench(arguments.top, modules[arguments.top]["ports"], chains, bench)
    print(f"scan: {cycles} shift cycles")

    # simulation; the bench's own lines are read whatever its exit, so that a miss is shown
    log = arguments.out / "simulation.log"
    files = [str(bench)] + [str(path) for path in netlists] + [str(cell_models)] + arguments.macro_models.split()
    command = shlex.split(arguments.simulate) + files
    try:
        run(command, log, arguments.timeout)
        problem = None
    except CheckError as error:
        problem = f"the simulation failed: {error}"

    seen = {}
    verdict = None
    for line in log.read_text(errors="replace").splitlines() if log.exists() else []:
        if match := re.match(r"^SCAN chain (\d+) length (\d+) first_known (-?\d+) matched (\d+) wrong (\d+) inverted (\d)$", line):
            seen[int(match[1])] = match
        elif match := re.match(r"^SCAN (PASS|FAIL)\b", line):
            verdict = match[1]
    failed = []
    for port in sorted(chains):
        if port not in seen:
            failed.append(port)
            continue
        match = seen[port]
        length, first, matched, wrong = int(match[2]), int(match[3]), int(match[4]), int(match[5])
        state = "ok" if first == length and wrong == 0 and matched >= TAIL else "MISS"
        print(f"scan: chain {port}: {length} flip-flops, first bit out after {first} cycles, "
              f"{matched} bits matched, {wrong} wrong, {'inverted' if length % 2 else 'not inverted'}, {state}")
        if state != "ok":
            failed.append(port)
    if problem:
        raise CheckError(problem)
    if verdict is None:
        raise CheckError(f"the bench gave no verdict, see {log}")
    if failed or verdict != "PASS":
        raise CheckError(f"{len(failed)} chains missed or were not reported: {' '.join(str(port) for port in failed)}")
    print(f"scan: PASS, {len(chains)} chains")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan: FAIL: {error}")
        sys.exit(1)
