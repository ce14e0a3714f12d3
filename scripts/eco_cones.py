#!/usr/bin/env python3
"""Functional ECO plan: which endpoints of a routed netlist change under a new synthesis,
and which cells of the new netlist must be copied in to change them.

Both netlists are simulated on the same random values at their common boundary (the
outputs of registers, latches and macros, and the input ports, matched by name). An
endpoint (a register's data pin, a clock gate's enable, a macro input or an output port)
whose value differs anywhere is changed. Its fan-in cone in the new netlist is copied,
stopping at the boundary and at any net whose values equal those of a net of the routed
netlist, which is then used in its place. The old cone cells that nothing else reads are
removed. The equivalence proof of the result stands behind this sampling.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys
import zlib
from collections import defaultdict

import numpy as np

WORDS = 512
CHUNKS = 8
MIN_SHARE = 0.005


class PlanError(Exception):
    pass


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_at(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                pin_body = re.sub(r"\b(internal_power|timing)\s*\(\s*[^)]*\)\s*\{", lambda m: "", pin_body)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise PlanError("unbalanced liberty group")


def parse_function(expression):
    """a Liberty function as a tree of ("var", pin), ("const", 0 or 1), ("not", x) and
    ("and" | "or" | "xor", [terms])"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise PlanError(f"bad function {expression}")
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            value = ("var", token)
        else:
            raise PlanError(f"bad function {expression}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    tree = parse_or()
    if position != len(tokens):
        raise PlanError(f"bad function {expression}")
    return tree


def python_of(tree):
    kind = tree[0]
    if kind == "var":
        return f"v['{tree[1]}']"
    if kind == "const":
        return "ONE" if tree[1] else "ZERO"
    if kind == "not":
        return "(~" + python_of(tree[1]) + ")"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_of(term) for term in tree[1]) + ")"


def smt_of(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not " + smt_of(tree[1], names) + ")"
    return "(" + kind + " " + " ".join(smt_of(term, names) for term in tree[1]) + ")"


def compile_function(expression):
    return python_of(parse_function(expression))


# netlist

NET = r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-Fx]+"


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        match = re.match(r"\\(\S+)(?:\s*(\[\d+\]))?$", token)
        body = match.group(1).replace("[", "\\[").replace("]", "\\]")
        return body + (match.group(2) or "")
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise PlanError(f"{path}: no module")
    body = module.group(3)
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = net_name(name)
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (inputs if kind == "input" else outputs).update(bits)
    if re.search(r"\bassign\b", body):
        raise PlanError(f"{path}: assign statements are not handled")
    instances = {}
    statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [part for part in re.findall(NET, expression[1:-1])]
                for bit, part in enumerate(reversed(parts)):
                    connections[f"{pin}[{bit}]"] = net_name(part)
            else:
                connections[pin] = net_name(expression)
        instances[net_name(name)] = (master, connections)
    return inputs, outputs, instances


class Netlist:
    def __init__(self, path, liberty):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise PlanError(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, master):
        return self.liberty.get(master)

    def is_output(self, master, pin):
        cell = self.cell(master)
        if cell is None:
            return self.macro_directions[master].get(pin.split("[")[0]) == "output"
        return cell[1].get(pin, ("", None))[0] == "output"

    def is_combinational(self, name):
        cell = self.cell(self.instances[name][0])
        return cell is not None and not cell[0]

    def boundary_key(self, net):
        """the name of a boundary value, or None for a net driven by combinational logic"""
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_combinational(name):
                return None
            return f"{name}/{pin}"
        if net in self.inputs:
            return net
        if re.match(r"\d+'", net):
            return net
        return f"undriven:{net}"

    def endpoints(self):
        """data pins of registers, latches, clock gates and macros, and the output ports"""
        points = {}
        for name, (master, connections) in self.instances.items():
            if self.is_combinational(name):
                continue
            for pin, net in connections.items():
                if self.is_output(master, pin) or pin in ("CLK", "clk", "SI", "VDD", "VSS"):
                    continue
                if pin == "SE" and not master.startswith("ICG"):
                    continue
                points[f"{name}/{pin}"] = net
        for port in self.outputs:
            points[port] = port
        return points

    def order(self):
        """combinational cells, each after the cells that drive its inputs"""
        done = set()
        order = []
        for start in self.instances:
            if start in done or not self.is_combinational(start):
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    order.append(name)
                    continue
                stack.append((name, True))
                master, connections = self.instances[name]
                for pin, net in connections.items():
                    if self.is_output(master, pin):
                        continue
                    driver = self.driver.get(net)
                    if driver and driver[0] not in done and self.is_combinational(driver[0]):
                        stack.append((driver[0], False))
        return order


def random_words(key, chunk):
    seed = zlib.crc32(f"{key}#{chunk}".encode())
    return np.random.default_rng(seed).integers(0, 2**64 - 1, WORDS, dtype=np.uint64, endpoint=True)


def simulate(netlist, compiled):
    """a hash and a count of ones for every net, over all chunks of random patterns"""
    order = netlist.order()
    hashes = defaultdict(hashlib.blake2b)
    ones = defaultdict(int)
    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    for chunk in range(CHUNKS):
        values = {}

        def value(net):
            if net not in values:
                key = netlist.boundary_key(net)
                if key is None:
                    raise PlanError(f"{net} is read before its driver is evaluated")
                if key in ("1'b0", "1'h0"):
                    values[net] = zero
                elif key in ("1'b1", "1'h1"):
                    values[net] = one
                else:
                    values[net] = random_words(key, chunk)
            return values[net]

        for name in order:
            master, connections = netlist.instances[name]
            inputs = {pin: value(net) for pin, net in connections.items() if not netlist.is_output(master, pin)}
            for pin, net in connections.items():
                if netlist.is_output(master, pin):
                    code = compiled.get((master, pin))
                    if code is None:
                        raise PlanError(f"{master}/{pin} has no function")
                    values[net] = eval(code, {"ZERO": zero, "ONE": one}, {"v": inputs})
        for net in set(netlist.driver) | set(netlist.loads) | netlist.inputs:
            words = value(net) if net in values or netlist.boundary_key(net) is not None else None
            if words is None:
                continue
            hashes[net].update(words.tobytes())
            ones[net] += int(np.unpackbits(words.view(np.uint8)).sum())
    total = WORDS * 64 * CHUNKS
    return {net: (hashes[net].hexdigest(), ones[net] / total) for net in hashes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="MACRO:LEF, for pin directions")
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoints that layout rewires, as patterns")
    parser.add_argument("--solver", default="z3", help="an SMT-LIB solver that reads a file after -smt2")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    macro_directions = {}
    for item in arguments.macro:
        macro, lef = item.split(":", 1)
        with open(lef) as handle:
            text = handle.read()
        directions = {}
        for pin, direction in re.findall(r"\bPIN\s+(\S+)(?:(?!\bEND\b).)*?\bDIRECTION\s+(\w+)", text, re.S):
            directions[re.sub(r"\[\d+\]$", "", pin)] = direction.lower()
        macro_directions[macro] = directions
    Netlist.macro_directions = macro_directions

    compiled = {}
    for master, (sequential, pins) in liberty.items():
        for pin, (direction, function) in pins.items():
            if direction == "output" and function and not sequential:
                compiled[(master, pin)] = compile(compile_function(function), master, "eval")

    routed = Netlist(arguments.routed, liberty)
    new = Netlist(arguments.new, liberty)
    for netlist, label in ((routed, "routed"), (new, "new")):
        unknown = {master for master, _ in netlist.instances.values()
                   if master not in liberty and master not in macro_directions}
        if unknown:
            raise PlanError(f"{label} netlist: cells with no Liberty or LEF: {sorted(unknown)[:5]}")

    routed_values = simulate(routed, compiled)
    new_values = simulate(new, compiled)

    # endpoints
    routed_points = routed.endpoints()
    new_points = new.endpoints()
    changed = []
    added = []
    for point, net in sorted(new_points.items()):
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore):
            continue
        if point not in routed_points:
            added.append(point)
        elif new_values[net][0] != routed_values[routed_points[point]][0]:
            changed.append(point)
    missing = sorted(set(point for point in routed_points if point.split("/")[0] in new.instances
                         or "/" not in point) - set(new_points))
    gone = sorted({point.split("/")[0] for point in routed_points if "/" in point} -
                  {point.split("/")[0] for point in new_points}
                  - {name for name in routed.instances if name.startswith("scan_lockup_")})
    for point in changed:
        if "/" not in point or new.instances[point.split("/")[0]][0] not in liberty:
            raise PlanError(f"{point}: a changed output port or macro input is not handled")

    # nets of the routed netlist by their values, the driver's side of a buffer chain first
    reusable = {}
    for net in sorted(routed_values):
        signature, share = routed_values[net]
        if not MIN_SHARE <= share <= 1 - MIN_SHARE:
            continue
        driver = routed.driver.get(net)
        rank = 1
        if driver and routed.instances[driver[0]][0].startswith(("BUF", "HB")):
            rank = 2
        if driver is None and net not in routed.inputs:
            continue
        if signature not in reusable or rank < reusable[signature][0]:
            reusable[signature] = (rank, net)

    # new cells: the cones behind the changed and added endpoints
    # A net is taken from the layout only once its equality is proved, since random
    # values can miss a difference that needs many inputs at once. A net whose proof
    # fails is copied, and the plan is made again.
    targets = changed + [point for point in added if not point.endswith("/SE")]
    rejected = set()
    rounds = 0
    while True:
        rounds += 1
        copied, boundary, pairs = copy_cones(new, routed, new_values, reusable, targets, rejected)
        failed = prove_pairs(routed, new, liberty, pairs, arguments.solver, arguments.plan + ".smt2")
        print(f"eco plan: round {rounds}, {len(pairs)} nets of the layout proved {len(pairs) - len(failed)} equal")
        if not failed:
            break
        rejected |= failed
    reused = set(pairs.values())

    # routed cells that nothing reads once the changed endpoints are rewired
    live = set()

    def mark(net):
        stack = [net]
        while stack:
            net = stack.pop()
            driver = routed.driver.get(net)
            if not driver or driver[0] in live or not routed.is_combinational(driver[0]):
                continue
            live.add(driver[0])
            master, connections = routed.instances[driver[0]]
            stack.extend(input_net for pin, input_net in connections.items() if not routed.is_output(master, pin))

    changed_set = set(changed)
    for name, (master, connections) in routed.instances.items():
        if routed.is_combinational(name):
            continue
        for pin, net in connections.items():
            if not routed.is_output(master, pin) and f"{name}/{pin}" not in changed_set:
                mark(net)
    for port in routed.outputs:
        mark(port)
    for net in reused:
        mark(net)
    removed = set()
    for point in changed:
        stack = [routed_points[point]]
        while stack:
            net = stack.pop()
            driver = routed.driver.get(net)
            if not driver or driver[0] in live or driver[0] in removed or not routed.is_combinational(driver[0]):
                continue
            removed.add(driver[0])
            master, connections = routed.instances[driver[0]]
            stack.extend(input_net for pin, input_net in connections.items() if not routed.is_output(master, pin))

    # plan for the layout script, one tab-separated record a line
    def fields(kind):
        return "\t".join(kind)

    new_sequential = sorted({point.split("/")[0] for point in added})
    lines = []
    for name in new_sequential:
        master, connections = new.instances[name]
        lines.append(f"register\t{name}\t{master}")
        for pin, net in sorted(connections.items()):
            if new.is_output(master, pin):
                lines.append(f"output\t{name}\t{pin}\t{name}/{pin}")
            elif pin in ("CLK", "SE", "clk"):
                driver = new.driver.get(net)
                if driver and driver[0] not in routed.instances:
                    gate = driver[0]
                    twin = gate_twin(gate, clock_sibling(new, routed, gate, "CLK", new.instances[gate][1]["CLK"]), name)
                    if twin not in routed.instances:
                        raise PlanError(f"{name}: its twin {twin} behind the sibling gate is not in the layout")
                    lines.append(f"gated\t{name}\t{pin}\t{gate}\t{twin}")
                else:
                    lines.append(f"sibling\t{name}\t{pin}\t{clock_sibling(new, routed, name, pin, net)}")
    for index, (name, (master, connections)) in enumerate(sorted(copied.items())):
        lines.append(f"cell\t{name}\t{master}")
        for pin, net in sorted(connections.items()):
            if new.is_output(master, pin):
                lines.append(f"output\t{name}\t{pin}\t{name}/{pin}")
            else:
                lines.append(f"input\t{name}\t{pin}\t{fields(boundary[net])}")
    for point in targets:
        name, pin = point.split("/")
        net = new.instances[name][1][pin]
        lines.append(f"endpoint\t{name}\t{pin}\t{fields(boundary[net])}")
    for name in sorted(removed):
        lines.append(f"remove\t{name}\t{routed.instances[name][0]}")
    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for master, _ in copied.values():
        masters[master] += 1
    with open(arguments.summary, "w") as handle:
        handle.write(f"patterns {WORDS * 64 * CHUNKS}\n")
        handle.write(f"endpoints_routed {len(routed_points)}\nendpoints_new {len(new_points)}\n")
        handle.write(f"endpoints_changed {len(changed)}\nendpoints_added {len(added)}\n")
        handle.write(f"registers_added {len(new_sequential)}\n")
        handle.write(f"cells_copied {len(copied)}\nnets_reused {len(reused)}\ncells_removed {len(removed)}\n")
        handle.write(f"endpoints_missing {len(missing)}\nregisters_missing {len(gone)}\n")
        for point in changed:
            handle.write(f"changed {point}\n")
        for point in added:
            handle.write(f"added {point}\n")
        for point in missing[:50]:
            handle.write(f"missing {point}\n")
        for name in gone[:50]:
            handle.write(f"gone {name}\n")
        for master in sorted(masters):
            handle.write(f"master {master} {masters[master]}\n")
    if gone:
        raise PlanError(f"{len(gone)} registers of the routed netlist are not in the new one, the first {gone[0]}")
    print(f"eco plan: {len(changed)} endpoints changed, {len(added)} added, {len(copied)} cells copied, "
          f"{len(reused)} nets reused, {len(removed)} cells removed")


def copy_cones(new, routed, new_values, reusable, targets, rejected):
    copied = {}
    boundary = {}
    pairs = {}

    def reference(net):
        driver = new.driver.get(net)
        if driver and not new.is_combinational(driver[0]):
            name, pin = driver
            if name in routed.instances:
                return ("pin", name, pin)
            return ("new", f"{name}/{pin}")
        if net in new.inputs:
            return ("port", net)
        signature, share = new_values[net]
        if net not in rejected and signature in reusable and MIN_SHARE <= share <= 1 - MIN_SHARE:
            pairs[net] = reusable[signature][1]
            return ("net", reusable[signature][1])
        if driver is None:
            raise PlanError(f"new netlist: {net} has no driver")
        return ("new", f"{driver[0]}/{driver[1]}")

    stack = [new.instances[point.split("/")[0]][1][point.split("/")[1]] for point in targets]
    while stack:
        net = stack.pop()
        if net in boundary:
            continue
        kind = reference(net)
        boundary[net] = kind
        if kind[0] != "new":
            continue
        name = kind[1].split("/")[0]
        if name in copied or not new.is_combinational(name):
            continue
        copied[name] = new.instances[name]
        master, connections = copied[name]
        for pin, input_net in connections.items():
            if not new.is_output(master, pin) and input_net not in boundary:
                stack.append(input_net)
    return copied, boundary, pairs


def prove_pairs(routed, new, liberty, pairs, solver, path):
    """the nets of the new netlist whose layout stand-in differs from them, by an SMT
    solver on both cones back to the common boundary; an unproved pair counts as
    different"""
    names = {}
    lines = ["(set-logic QF_UF)", "(set-option :timeout 20000)"]
    trees = {}

    def tree_of(master, pin):
        if (master, pin) not in trees:
            trees[(master, pin)] = parse_function(liberty[master][1][pin][1])
        return trees[(master, pin)]

    def symbol(netlist, tag, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (tag, current) in names:
                continue
            driver = netlist.driver.get(current)
            combinational = driver is not None and netlist.is_combinational(driver[0])
            if combinational:
                master, connections = netlist.instances[driver[0]]
                inputs = {pin: input_net for pin, input_net in connections.items() if not netlist.is_output(master, pin)}
                if not expanded:
                    stack.append((current, True))
                    stack.extend((input_net, False) for input_net in inputs.values() if (tag, input_net) not in names)
                    continue
                pins = {pin: names[(tag, input_net)] for pin, input_net in inputs.items()}
                name = f"{tag}{len(names)}"
                lines.append(f"(define-fun {name} () Bool {smt_of(tree_of(master, driver[1]), pins)})")
            else:
                key = netlist.boundary_key(current)
                if ("boundary", key) not in names:
                    names[("boundary", key)] = f"b{len(names)}"
                    if key in ("1'b0", "1'h0"):
                        lines.append(f"(define-fun {names[('boundary', key)]} () Bool false)")
                    elif key in ("1'b1", "1'h1"):
                        lines.append(f"(define-fun {names[('boundary', key)]} () Bool true)")
                    else:
                        lines.append(f"(declare-const {names[('boundary', key)]} Bool)")
                name = names[("boundary", key)]
            names[(tag, current)] = name
        return names[(tag, net)]

    order = sorted(pairs)
    for net in order:
        first = symbol(new, "n", net)
        second = symbol(routed, "r", pairs[net])
        lines += ["(push)", f"(assert (not (= {first} {second})))", "(check-sat)", "(pop)"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PlanError(f"the solver did not run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(order) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise PlanError(f"the solver gave {len(answers)} answers for {len(order)} checks: {result.stdout[:200]} {result.stderr[:200]}")
    return {net for net, answer in zip(order, answers) if answer != "unsat"}


def clock_sibling(new, routed, name, pin, net):
    """a routed cell on the same clock or enable net in the new netlist, with the longest
    name in common, whose net in the layout takes the new cell too"""
    best = None
    for load, load_pin in new.loads.get(net, []):
        if load == name or load not in routed.instances or load_pin != pin:
            continue
        common = len(longest_prefix(load, name))
        if best is None or common > best[0] or (common == best[0] and load < best[1]):
            best = (common, load)
    if best is None:
        driver = new.driver.get(net)
        if driver and driver[0] not in routed.instances:
            return "-"
        raise PlanError(f"{name}/{pin}: no routed cell shares its net {net}")
    return best[1]


def gate_twin(gate, sibling_gate, name):
    """the register behind a sibling clock gate whose name differs from NAME as the gates' do"""
    start = len(longest_prefix(gate, sibling_gate))
    end = len(longest_prefix(gate[::-1], sibling_gate[::-1]))
    old, new = gate[start:len(gate) - end], sibling_gate[start:len(sibling_gate) - end]
    if name[:start] != gate[:start] or name[start:start + len(old)] != old:
        raise PlanError(f"{name} does not share the name of its gate {gate}")
    return name[:start] + new + name[start + len(old):]


def longest_prefix(first, second):
    index = 0
    while index < min(len(first), len(second)) and first[index] == second[index]:
        index += 1
    return first[:index]


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"eco plan: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
