#!/usr/bin/env python3
# Cone comparison and patch list

import argparse
import collections
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB)")
DRIVE = re.compile(r"^([A-Za-z0-9]+?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_[A-Z]+$")
CLOCK_PINS = {"CLK", "rclk", "wclk"}
PREFIX = "eco_"


def fail(message):
    print(f"cones: FAIL, {message}", flush=True)
    sys.exit(1)


# Read the output functions of the kit's cells from Liberty
def read_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                cell = pin = None
                for line in file:
                    match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# Parse a Liberty function into a postfix program, with Liberty's precedence: ! then ^ then * then +
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return primary() + [("not",)]
        if token == "(":
            program = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            program = [("const", int(token))]
        else:
            program = [("pin", token)]
        while peek() == "'":
            take()
            program += [("not",)]
        return program

    def exclusive():
        program = primary()
        while peek() == "^":
            take()
            program += primary() + [("xor",)]
        return program

    def conjunction():
        program = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            program += exclusive() + [("and",)]
        return program

    def disjunction():
        program = conjunction()
        while peek() in ("+", "|"):
            take()
            program += conjunction() + [("or",)]
        return program

    program = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return program


def evaluate(program, values, mask):
    stack = []
    for step in program:
        if step[0] == "pin":
            stack.append(values[step[1]])
        elif step[0] == "const":
            stack.append(mask if step[1] else 0)
        elif step[0] == "not":
            stack.append(~stack.pop() & mask)
        else:
            right = stack.pop()
            left = stack.pop()
            stack.append(left & right if step[0] == "and" else left | right if step[0] == "or" else left ^ right)
    return stack.pop()


def function_of(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


# Patterns of a start point: a third uniform, a third mostly low and a third mostly high
def start_pattern(name, width):
    generator = random.Random(hashlib.sha1(name.encode()).hexdigest())
    third = width // 3
    uniform = generator.getrandbits(third)
    low = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
    high = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
    return uniform | (low << third) | (high << (2 * third))


def leaf_prefixed(name):
    head, slash, leaf = name.rpartition("/")
    return f"{head}{slash}{PREFIX}{leaf}"


class Netlist:
    def __init__(self, path):
        if not os.path.exists(path):
            fail(f"missing {path}")
        with open(path) as file:
            data = json.load(file)
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name in sorted(self.cells):
            for pin, (direction, net) in sorted(self.cells[name]["pins"].items()):
                if net is None:
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        for port, (direction, net, _) in sorted(self.ports.items()):
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = (None, port)
            elif direction == "OUTPUT":
                self.loads[net].append((None, port))
        self.memo = {}
        self.values = {}
        self.supports = {}

    def kind(self, name):
        cell = self.cells[name]
        if cell["block"]:
            return "macro"
        if CLOCK_GATE.match(cell["master"]):
            return "gate"
        if cell["sequential"]:
            return "flop"
        return "logic"

    def signature(self, net):
        """Structural hash of a net's fan-in cone up to registers, clock gates, macros and ports."""
        if net is None:
            return "open"
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = "undriven"
                stack.pop()
                continue
            cell, pin = source
            if cell is None:
                self.memo[current] = f"port {pin}"
                stack.pop()
                continue
            kind = self.kind(cell)
            if kind != "logic":
                self.memo[current] = f"{kind} {cell} {pin}"
                stack.pop()
                continue
            inputs = sorted((name, value) for name, (direction, value) in self.cells[cell]["pins"].items()
                            if direction == "INPUT")
            missing = [value for _, value in inputs if value is not None and value not in self.memo]
            if missing:
                if current in active:
                    fail(f"combinational loop through {current}")
                active.add(current)
                stack.extend(missing)
                continue
            text = self.cells[cell]["master"] + " " + pin + " " + " ".join(
                f"{name}={self.memo[value] if value is not None else 'open'}" for name, value in inputs)
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:24]
            active.discard(current)
            stack.pop()
        return self.memo[net]

    def value(self, net, functions, width):
        """Simulated value of a net over random patterns, every start point drawn from its own name."""
        if net is None:
            return 0
        mask = (1 << width) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell, pin = source
            if cell is None or self.kind(cell) != "logic":
                self.values[current] = start_pattern(f"{cell} {pin}", width)
                stack.pop()
                continue
            pins = self.cells[cell]["pins"]
            missing = [value for direction, value in pins.values()
                       if direction == "INPUT" and value is not None and value not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.cells[cell]["master"]
            if master not in functions or pin not in functions[master]:
                fail(f"no Liberty function for {master}/{pin}")
            inputs = {name: self.values[value] if value is not None else 0 for name, (direction, value) in pins.items()
                      if direction == "INPUT"}
            self.values[current] = evaluate(functions[master][pin], inputs, mask)
            stack.pop()
        return self.values[net]

    def support(self, net, index):
        """Start points of a net's cone, as a bit set over names shared by both netlists."""
        if net is None:
            return 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.supports[current] = 0
                stack.pop()
                continue
            cell, pin = source
            if cell is None or self.kind(cell) != "logic":
                self.supports[current] = 1 << index.setdefault(f"{cell} {pin}", len(index))
                stack.pop()
                continue
            inputs = [value for direction, value in self.cells[cell]["pins"].values()
                      if direction == "INPUT" and value is not None]
            missing = [value for value in inputs if value not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            bits = 0
            for value in inputs:
                bits |= self.supports[value]
            self.supports[current] = bits
            stack.pop()
        return self.supports[net]

    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            if self.kind(name) == "logic":
                continue
            for pin, (direction, net) in cell["pins"].items():
                if direction == "INPUT":
                    points[(name, pin)] = net
        for port, (direction, net, _) in self.ports.items():
            if direction == "OUTPUT":
                points[("", port)] = net
        return points


def main():
    parser = argparse.ArgumentParser(description="Compare the fan-in cones of two synthesized netlists and list "
                                     "the edits that bring the new cones into the start database.")
    parser.add_argument("old", help="netlist dump of the release's synthesis")
    parser.add_argument("new", help="netlist dump of the patched synthesis")
    parser.add_argument("start", help="dump of the start database")
    parser.add_argument("edits", help="edit list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=200)
    parser.add_argument("--patterns", type=int, default=3072)
    parser.add_argument("--liberty", nargs="+", default=[
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM",
                     f"asap7sc7p5t_{group}_LVT_SS_nldm_2*.lib*") for group in ("AO", "INVBUF", "OA", "SIMPLE")])
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    # Read the three netlists
    print("cones: reading the netlists", flush=True)
    old = Netlist(args.old)
    new = Netlist(args.new)
    start = Netlist(args.start)
    for name in sorted(old.cells):
        if old.kind(name) != "logic" and name not in start.cells:
            fail(f"register {name} of the release's netlist is not in the start database")

    # Compile the cell functions
    functions = {}
    for cell, pins in read_functions(args.liberty).items():
        try:
            functions[cell] = {pin: compile_function(text) for pin, text in pins.items()}
        except (ValueError, IndexError):
            fail(f"cannot parse the Liberty function of {cell}")
    print(f"cones: {len(functions)} cell functions read from Liberty", flush=True)

    # Compare every endpoint of the new netlist with the release's, first by structure, then by
    # start points and simulation, because resynthesis restructures logic of untouched modules too
    print(f"cones: comparing endpoints over {args.patterns} random patterns", flush=True)
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    restructured = []
    index = {}

    def same_function(new_net, old_net):
        return new.support(new_net, index) == old.support(old_net, index) and \
            new.value(new_net, functions, args.patterns) == old.value(old_net, functions, args.patterns)

    for key in sorted(new_points):
        if key not in old_points:
            changed.append(key)
        elif new.signature(new_points[key]) != old.signature(old_points[key]):
            if key[1] in CLOCK_PINS or not same_function(new_points[key], old_points[key]):
                changed.append(key)
            else:
                restructured.append(key)
    removed = sorted(name for name in old.cells if old.kind(name) != "logic" and name not in new.cells)
    added = sorted(name for name in new.cells if new.kind(name) != "logic" and name not in old.cells)
    print(f"cones: {len(new_points)} endpoints, {len(changed)} changed or new, {len(restructured)} restructured "
          f"but equal in simulation, "
          f"{len(added)} new registers, clock gates and macros, {len(removed)} removed", flush=True)
    for name in removed:
        if old.kind(name) != "flop":
            fail(f"{old.kind(name)} {name} is removed, which the patch cannot do")
    for name in added:
        if new.kind(name) == "macro":
            fail(f"macro {name} is new, which the patch cannot do")

    # Old nets by signature, for reuse of unchanged logic that the start database still has
    by_signature = collections.defaultdict(list)
    for net in sorted(old.driver):
        by_signature[old.signature(net)].append(net)

    # Old nets by simulated value, for logic that was restructured; nearly constant nets are left out,
    # because random patterns cannot tell such functions apart
    by_value = collections.defaultdict(list)
    low_count = args.patterns // 50
    for net in sorted(old.driver):
        value = old.value(net, functions, args.patterns)
        if low_count < bin(value).count("1") < args.patterns - low_count:
            by_value[value].append(net)

    # The start database's net at the output of an old net's driver, which keeps its name through
    # the flow where the net itself may be renamed, as at the output ports
    def available(candidate):
        cell, pin = old.driver[candidate]
        if cell is None or old.kind(cell) != "logic" or cell not in start.cells:
            return None
        if function_of(start.cells[cell]["master"]) != function_of(old.cells[cell]["master"]):
            return None
        return start.cells[cell]["pins"].get(pin, [None, None])[1]

    def reusable(net):
        for candidate in by_signature.get(new.signature(net), []):
            if available(candidate):
                return available(candidate)
        for candidate in by_value.get(new.value(net, functions, args.patterns), []):
            if available(candidate) and new.support(net, index) == old.support(candidate, index):
                reused_by_value.add(candidate)
                return available(candidate)
        return None

    # Names of new nets, kept clear of the start database's
    taken = set(start.driver) | set(start.loads)
    created_nets = []

    def new_net(name):
        candidate = leaf_prefixed(name)
        suffix = 0
        while candidate in taken:
            suffix += 1
            candidate = f"{leaf_prefixed(name)}_{suffix}"
        taken.add(candidate)
        created_nets.append(candidate)
        return candidate

    # Map a net of the new netlist to a net of the start database, copying logic where needed
    mapping = {}
    copied = {}
    reused = set()
    reused_by_value = set()
    enables = []
    clocks = []

    def copy_cell(cell):
        name = cell if new.kind(cell) != "logic" else leaf_prefixed(cell)
        if name in start.cells:
            fail(f"cell {name} exists in the start database")
        copied[cell] = {"name": name, "master": new.cells[cell]["master"], "pins": {}}
        for pin, (direction, net) in sorted(new.cells[cell]["pins"].items()):
            if direction == "OUTPUT" and net is not None and net not in mapping:
                mapping[net] = new_net(net)
        for pin, (direction, net) in sorted(new.cells[cell]["pins"].items()):
            if net is None:
                continue
            if direction == "OUTPUT":
                copied[cell]["pins"][pin] = mapping[net]
            elif pin in CLOCK_PINS and new.kind(cell) in ("flop", "gate"):
                clocks.append((name, pin, new.signature(net)))
            elif new.signature(net) == "port scan_en" and new.kind(cell) in ("flop", "gate"):
                enables.append((name, pin))
            else:
                copied[cell]["pins"][pin] = map_net(net)

    def map_net(net):
        if net in mapping:
            return mapping[net]
        cell, pin = new.driver.get(net, (None, None))
        if cell is None and pin is None:
            fail(f"net {net} of the new netlist has no driver")
        if cell is None:
            mapped = start.ports[pin][1]
            buffers = start.loads.get(mapped, [])
            # Take an input port's buffer when it is the port's only load
            if len(buffers) == 1 and buffers[0][0] and REPEATER.match(start.cells[buffers[0][0]]["master"]):
                mapped = start.cells[buffers[0][0]]["pins"]["Y"][1]
        elif new.kind(cell) != "logic":
            if cell in start.cells:
                mapped = start.cells[cell]["pins"][pin][1]
                if mapped is None:
                    fail(f"{cell}/{pin} drives no net in the start database")
            else:
                if cell not in copied:
                    copy_cell(cell)
                mapped = mapping[net]
        else:
            mapped = reusable(net)
            if mapped is not None:
                reused.add(mapped)
            else:
                copy_cell(cell)
                mapped = mapping[net]
        mapping[net] = mapped
        return mapped

    # Copy the new registers and clock gates, then the cones of every changed endpoint
    print("cones: copying cones", flush=True)
    for name in added:
        if name not in copied:
            copy_cell(name)
    reconnects = []
    for cell, pin in changed:
        if cell in added:
            continue
        net = new_points[(cell, pin)]
        if cell and pin in CLOCK_PINS:
            fail(f"the clock of {cell}/{pin} changes, which the patch cannot do")
        if net is None:
            fail(f"{cell}/{pin} is left open in the new netlist")
        mapped = map_net(net)
        if cell == "":
            # Rewire the buffer that drives an output port
            port_net = start.ports[pin][1]
            source = start.driver.get(port_net)
            if source is None or source[0] is None or not REPEATER.match(start.cells[source[0]]["master"]):
                fail(f"output {pin} is not driven by a buffer in the start database")
            targets = [(source[0], "A")]
        else:
            targets = [(cell, pin)]
            # Rewire the clock gate's copies in other bands as well
            if new.kind(cell) == "gate":
                targets += [(other, pin) for other in sorted(start.cells) if other.startswith(cell + "_band")]
        for target, target_pin in targets:
            if start.cells[target]["pins"][target_pin][1] != mapped:
                reconnects.append((target, target_pin, mapped))

    # Place the new cells at the weighted centre of their nets, the start cells held
    print(f"cones: placing {len(copied)} cells", flush=True)
    net_cells = collections.defaultdict(list)
    for cell, entry in copied.items():
        for pin, net in entry["pins"].items():
            net_cells[net].append(entry["name"])
    fixed = collections.defaultdict(list)
    moved_off = {(target, pin) for target, pin, _ in reconnects}
    for net in net_cells:
        for cell, pin in ([start.driver[net]] if net in start.driver else []) + start.loads.get(net, []):
            if cell is None:
                if start.ports[pin][2]:
                    fixed[net].append(start.ports[pin][2])
            elif (cell, pin) not in moved_off and start.cells[cell]["centre"]:
                fixed[net].append(start.cells[cell]["centre"])
    for target, pin, net in reconnects:
        if start.cells[target]["centre"]:
            fixed[net].append(start.cells[target]["centre"])
    anchors = [point for points in fixed.values() for point in points]
    if copied and not anchors:
        fail("the new cells connect to no placed cell")
    middle = [sum(point[0] for point in anchors) / max(len(anchors), 1), sum(point[1] for point in anchors) / max(len(anchors), 1)]
    position = {entry["name"]: list(middle) for entry in copied.values()}
    for _ in range(args.rounds):
        for entry in copied.values():
            name = entry["name"]
            total_x = total_y = total_weight = 0.0
            for net in set(entry["pins"].values()):
                others = [position[other] for other in net_cells[net] if other != name] + fixed.get(net, [])
                if not others:
                    continue
                weight = 1.0 / len(others)
                total_x += weight * sum(point[0] for point in others) / len(others)
                total_y += weight * sum(point[1] for point in others) / len(others)
                total_weight += weight
            if total_weight:
                position[name] = [total_x / total_weight, total_y / total_weight]

    # Write the edit list
    with open(args.edits, "w") as file:
        file.write(f"# Generated by eco/cones.py from {args.old}, {args.new} and {args.start}\n")
        for net in created_nets:
            file.write(f"net\t{net}\n")
        for cell in sorted(copied, key=lambda key: copied[key]["name"]):
            entry = copied[cell]
            x, y = position[entry["name"]]
            file.write(f"cell\t{entry['name']}\t{entry['master']}\t{round(x)}\t{round(y)}\n")
            for pin, net in sorted(entry["pins"].items()):
                file.write(f"connect\t{entry['name']}\t{pin}\t{net}\n")
        for target, pin, net in reconnects:
            file.write(f"reconnect\t{target}\t{pin}\t{net}\n")
        for name in removed:
            file.write(f"remove\t{name}\n")
        for name, pin in enables:
            file.write(f"enable\t{name}\t{pin}\n")
        for name, pin, source in clocks:
            kind, source_name = source.split(" ")[0], source.split(" ")[1]
            if kind not in ("port", "gate"):
                fail(f"{name}/{pin} is clocked from {source}")
            file.write(f"clock\t{name}\t{pin}\t{kind}\t{source_name}\n")

    # Report the patch by unit
    units = collections.Counter()
    for entry in copied.values():
        unit = entry["name"].split("/")[0] if "/" in entry["name"] else "cre_top"
        units[re.sub(r"^gen_lane\[[0-9]+\]", "gen_lane[*]", unit)] += 1
    flops = sum(1 for cell in copied if new.kind(cell) == "flop")
    gates = sum(1 for cell in copied if new.kind(cell) == "gate")
    lines = [f"# Generated by eco/cones.py from {args.old}, {args.new} and {args.start}",
             f"endpoints compared      {len(new_points)}",
             f"endpoints changed       {len(changed)}",
             f"endpoints restructured  {len(restructured)}",
             f"registers added         {flops}",
             f"clock gates added       {gates}",
             f"logic cells copied      {len(copied) - flops - gates}",
             f"start nets reused       {len(reused)}",
             f"  of them by simulation {len(reused_by_value)}",
             f"pins reconnected        {len(reconnects)}",
             f"registers removed       {len(removed)}",
             "", "cells added by unit"]
    lines += [f"  {unit:24} {count}" for unit, count in sorted(units.items())]
    lines += ["", "changed endpoints"]
    lines += [f"  {cell or 'port'} {pin}" for cell, pin in changed]
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:13]), flush=True)
    print(f"cones: edit list in {args.edits}, report in {args.report}", flush=True)


if __name__ == "__main__":
    main()
